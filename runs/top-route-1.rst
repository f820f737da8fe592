top-route-1: the top's global route and detailed routing
========================================================

Flow: top-cts-3's database (``4_cts.odb``), then ``make route-top TOP_CORES=8`` at commit 3d4c954:
the stage ``global_route`` (flow/scripts/top_global_route.tcl around global_route.tcl), then
``detail_route``. Eight threads. The run was still in detailed routing when this record was written;
the ECO, final and GDS stages had not started.

Global route
------------

Fifty rounds of rip-up took about 35 s each at the top, and placement's ten rounds had left 160
overflows, so the top's stage keeps ten rounds and passes ``-allow_congestion``; the detailed router
takes what remains. Overflow after ten rounds::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1388966        392901           28.29%             3 /  0 / 77
   M3             1815641        409041           22.53%             0 /  2 /  3
   M4             1406199        403526           28.70%             4 /  0 / 283
   M5             1348945        132485            9.82%             0 /  2 /  2
   M6              876126        221916           25.33%             4 /  0 / 165
   M7              873205          6699            0.77%             0 /  2 /  2
   Total          7709082       1566568           20.32%            11 /  6 / 532

Review 11, the congestion map (runs/top-grt-congestion.png, drawn by flow/layout_image.py --markers
from 5_1_grt_congestion.rpt over the tree stage's DEF): the 356 reported boxes lie in one vertical
strip about 8 um wide at x 222 to 230 um, from the north edge down to the slice row, between the
fourth port FIFO's column and the hub's centre, with a few boxes beside it in the hub. The rest of the
die has none. The strip was already the only congested place after placement (top-place-3, 160
overflows). Its cause was not found in this run: the layers that overflow are the horizontal ones
(M2, M4, M6), so something there crosses the strip east to west in bulk or takes its horizontal
tracks; the clock trunk's root and the hub's column of clock-gate branches stand near it.

Repair at this stage
--------------------

The first run of the stage swapped cells to SLVT for setup (-324.1 ps at SS on route estimates,
-164.6 ps after eight rounds, 3,499 cells) and then met EST-0104 in insert_buffer: after the swap,
``estimate_parasitics -global_routing`` left the swapped cells' nets waiting. A placement estimate
cleared that, and the hold batches put in 6,433 more buffers, but the detailed placement inside the
incremental global route then crashed in ``GlobalRouter::addDirtyNet`` on their nets. The stage now
repairs nothing (``FLW-0099``) and leaves setup and hold to the ECO on extracted parasitics, where the
incremental global route is opened before any edit. repair_design still runs (90 buffers on 68 nets
for slew).

Timing on route estimates, before the ECO::

   slow    setup wns   -324.1 ps  tns  -167978.2 ps  failing endpoints 1699
   slow    hold  wns   -137.5 ps  tns   -18193.9 ps  failing endpoints 444
   fast    setup wns    135.4 ps  tns        0.0 ps  failing endpoints 0
   fast    hold  wns   -150.8 ps  tns   -52138.1 ps  failing endpoints 1199
   standard cells 93325, 12289.8 um2
   hold buffers   21728, 1584.0 um2, 12.89% of standard-cell area (limit 8%)
   SLVT cells     14495, 15.5% of cells (limit 32%)

Against top-cts-3 (setup -68.7 ps, hold +13.7 and +9.8 ps on placement parasitics) the route
estimates move both setup and hold by more than 100 ps. The tree stage times clock wires on M5
(``set_wire_rc -clock -layer M5``), while the routed clock nets here take the layers the router gives
them, so the clock arrivals themselves are likely to have moved; that was not measured in this run.

Detailed routing
----------------

Violations after each of the router's iterations (detail_route.log), the stage started at 17:55::

   iteration 0   52,291   (19 min; M2 end-of-line keep-out 15,111, shorts on M2 5,048)
   iteration 1   12,579
   iteration 2   10,990
   iteration 3      694
   iteration 4       90
   iteration 5       59
   iteration 6       58   (about 19:15; later iterations took 3 to 4 minutes each, mostly on one thread)
   iterations 7-14   16 at its lowest
   iteration 15       6   (about 19:38)
   iterations 31-42   1   (19:54, when this record was written; the router went on towards its limit of 64)

Where the last violations lie was not read before this record was written.
