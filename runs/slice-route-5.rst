slice-route-5: the slice built from the changed RTL
===================================================

Flow: ``make views-slice`` on the RTL of commit 5e89f50 (a read into a full read bucket goes without a
table entry, the merged acknowledge bit removed), eight threads, in a work folder of its own. The
slice ran from synthesis through its three timing views. The ECO's detailed route stopped on
DRT-1231 once (``u_egress_fifo/g_entry[12].word[60]`` had no access point), as the top's ECO did in
top-route-2, so the slice's ECO now routes through flow/scripts/eco_route.tcl (pin access before the
incremental global route ends, and a retry after making room), sourced by
flow/scripts/slice_eco.tcl. The rerun of the ECO alone routed clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-4 (frozen RTL)
     - slice-route-5
   * - Standard cells
     - 26,098 (3,904.9 um2)
     - 26,033 (3,907.7 um2)
   * - Setup SS / TT / FF
     - +2.8 / +169.0 / +235.5 ps
     - -3.6 (7 endpoints, 13.9 ps total) / +190.0 / +238.9 ps
   * - Hold SS / TT / FF
     - +29.1 / +11.4 / +0.2 ps
     - +28.2 / +15.4 / +0.3 ps
   * - Hold buffers
     - 7.12% of cell area
     - 6.91% (3,702)
   * - SLVT
     - 20.5%
     - 20.1%
   * - fab_clk insertion at SS
     - 209.7 to 248.5 ps
     - 200.8 to 246.8 ps (skew 45.9 ps)
   * - Router markers, antenna nets
     - 0, 0
     - 0, 0

The worst setup path runs from ``u_lookup/u_pipe/l1_cmd[39]`` through the bucket decode (a fan-out
of 80 behind one buffer) to the generation flops of bucket 17, 3.6 ps short at SS. The ECO's
threshold swap stopped with 32 endpoints under its 30 ps margin. The changed L1 decision is not on
the worst paths.

A second ECO with the swap's margin at 45 ps in place of 30 ps (commit 7a0bcd2, in a work folder of
its own) swapped 279 cells in place of 144 and rerouted 1,421 nets. It ended worse, at -9.4 ps at SS
(10 endpoints) and -0.6 ps of hold at FF, because the swap's rounds stop before the worst path and the
new routes moved. The margin went back to 30 ps. The decode's fan-out of 80 behind one buffer is the
cause to take up next, in the netlist rather than by threshold.

Stage times: tree 366 s, global route 146 s, detailed route 899 s, ECO 1,044 s (both attempts),
final 86 s, views 17 to 19 s each.

Not run on this database: the slice's sign-off run, flat timing, scan shift and the metrics. The top
has not been rebuilt against it. The layout picture is slice-route-5.png.
