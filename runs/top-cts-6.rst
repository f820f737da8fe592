top-cts-6: the top on the changed RTL, to global route
======================================================

Flow: ``python3 flow/run_stages.py amx_top global_route`` at commit b86c95c (the floorplan of
top-cts-5), eight threads, from synthesis of the changed RTL, against the slice of slice-route-5.
That slice is one row taller (141.21 um) than the frozen outline, so this top's die is 0.27 um
taller too; the slice floorplan keeps the frozen outline from commit 5f7c25e on. Global placement
597 s, tree stage 787 s, global route 626 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-5 (frozen RTL)
     - top-cts-6 (changed RTL)
   * - Overflow after placement (ten rounds)
     - not read
     - 54
   * - fab_clk at the top's registers, SS, placement
     - 604.8 to 668.0 ps, skew 63.2
     - 597.6 to 667.4 ps, skew 69.8
   * - across the hierarchy, SS, placement
     - 565.3 to 671.7 ps, skew 106.5
     - 560.7 to 669.1 ps, skew 108.4
   * - setup after the tree's repair, SS
     - -71.4 ps, 169 endpoints
     - -80.4 ps, 181 endpoints
   * - hold buffers from the tree stage
     - 16,968 (9.66%)
     - 15,891 (9.12%)
   * - fab_clk at the top's registers, SS, global routes
     - 654.2 to 842.8 ps, skew 188.6
     - 678.5 to 821.7 ps, skew 143.2
   * - slice pins, SS, global routes
     - 439.3 to 556.4 ps
     - 455.0 to 525.8 ps
   * - overflow after global route
     - 820 (391 of 418 boxes over the fourth FIFO)
     - 521 (M4 219, M2 210, M6 78; 329 of 332 boxes over the fourth FIFO)
   * - setup / hold on global routes, SS
     - -302.4 ps (1,605) / -37.9 ps
     - -390.3 ps (1,212) / -67.7 ps
   * - hold on global routes, FF
     - -104.9 ps
     - -81.7 ps

The detailed placement that stopped on GRT-0228 with the FIFOs moved passed here with the floorplan
of top-cts-5, so that stop came with the move. The congestion still sits over the fourth port FIFO,
and the tree on global routes is 60 to 150 ps later than the tree stage's estimate, with the west
slices' pins 30 to 70 ps after the east ones. Detailed routing was not started: the overflow and a
setup of -390 ps on global routes rule it out.
