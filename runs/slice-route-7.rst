slice-route-7: the slice with its chains in clock-leaf order, routed
====================================================================

Flow: ``python3 flow/run_stages.py amx_slice view_fast`` at eight threads, from the tree stage on,
with the change of slice-cts-2 (the slice's tree stage stitches its chains again leaf by leaf after
setup repair and repairs slew and capacitance before hold, and the re-stitch keeps a hop whose scan
input already traces back through buffers to the right flop). It ran in a worktree of d73f4d2 with
its own build folder, niced beside the top's sign-off; the results and their content stamps were then
copied into the build folder of the commit that carries the change, where every stage reads
"inputs unchanged", and ``make views-slice`` wrote the GDS and the picture. Stage times: tree 789 s,
global route (four threads, slice-cts-2) 448 s, detailed routing 2,940 s, ECO 3,276 s, extracted
swap 127 s, final 223 s, views 41 to 49 s each.

Detailed routing went 9,873 / 1,835 / 1,463 / 130 / 10 / 10 / 0 violations, and the ECO's 9,985 /
1,899 / 1,556 / 128 / 3 / 0. The ECO swapped 202 cells to SLVT (350 endpoints under 30 ps before it,
worst 10.4 ps) and added 94 cells; the extracted swap took 15 more (worst -6.2 ps on its own
extraction before it).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-6
     - slice-route-7
   * - standard cells after routing
     - 26,205, 3,919.4 um2
     - 23,900, 3,751.4 um2
   * - hold buffers
     - 3,913, 285.5 um2, 7.29%
     - 1,611, 117.7 um2, 3.14%
   * - utilization (cells, taps and SRAMs over the core)
     - 59.4%
     - 57.3%
   * - standard cells over the free core
     - 53.6%
     - 51.3%
   * - SLVT share
     - 19.8%
     - 22.0%
   * - setup SS / TT / FF
     - +6.1 / +173.1 / +221.3 ps
     - +11.4 / +172.1 / +212.5 ps
   * - hold SS / TT / FF
     - +29.1 / +16.2 / +5.2 ps
     - +31.2 / +16.6 / +8.3 ps
   * - fab_clk at SS
     - 212.4 to 252.0 ps (39.6 ps)
     - 218.4 to 255.5 ps (37.2 ps)
   * - pc_clk at SS
     - 141.3 to 159.6 ps (18.3 ps)
     - 142.6 to 158.5 ps (15.8 ps)
   * - router markers, antenna nets
     - 0, 0
     - 0, 0

The slice's hold buffers fall by 59%, and its routed utilization by 2.1 points, but it still misses
the floorplan's 53% (at most 55%): cells, taps and SRAMs need 4,729.7 um2 of the 8,247.3 um2 core,
193 um2 over 55%. The largest remaining addition is the register clock tree, 1,199 BUFx12 of its
1,320 buffers (298.8 um2), then timing repair (126.7 um2 at slice-route-6) and the hold buffers.
The SLVT share rises by 2.2 points, from the ECO's swaps on the paths whose hops changed.

Picture: runs/slice-route-7.png (cells and wires of 6_final.def, made by flow/layout_image.py).

The slice's timing views change with it. The new hops slow three output-port flops at SS, which
still meet at the slice (slice-cts-2), and the top of top-route-7 was built and signed off against
slice-route-6's views, so the top must be built again against these (its shift constraints changed
too, at cd09c4e). Its sign-off is below.

Sign-off: ``signoff run signoff/amx_slice.toml -j 8 --record`` on this database (1,155 s, beside
the top's scan shift and CI)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  macros       7 of 7 items passed, 44 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  parasitics   3 of 3 items passed, 112 s
   PASS  electrical   13 of 13 items passed, 113 s
   PASS  slack        36 of 36 items passed, 116 s
   PASS  corners      11 of 11 items passed, 120 s
   PASS  lvs          7 of 7 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  crossings    6 of 6 items passed, 191 s
   PASS  routing      6 of 6 items passed, 379 s
   PASS  exceptions   3 of 3 items passed, 398 s
   PASS  constrained  19 of 19 items passed, 399 s
   PASS  clocks       13 of 13 items passed, 399 s
   PASS  sdc          23 of 23 items passed, 400 s
   PASS  coverage     3 of 3 items passed, 813 s
   PASS  bench        16 of 16 items passed, 835 s
   PASS  power        4 of 4 items passed, 875 s
   PASS  drc          3 of 3 items passed, 991 s
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  rtl          6 of 6 items passed, 1009 s
   PASS  gatesim      24 of 24 items passed, 1024 s
   PASS  mutants      2 of 2 items passed, 1155 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop reads 0.56% on VDD and 0.53% on VSS against the slice's 0.6%, and runs/signoff.csv
holds the run's figures (power 38.29 mW, cell area 3,751.4 um2). The top's hold-buffer report and
scan shift were run again with this slice (hold-buffers, scan-shift-7): slice 3.14%, 8 of 8 slice
chains and 72 of 72 through the top.
