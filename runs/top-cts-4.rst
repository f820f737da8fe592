top-cts-4: the top's clock tree redesigned, judged at the tree stage and on global routes
=======================================================================================

Flow: ``python3 flow/run_stages.py amx_top global_route`` at commits 41b6be6 and 47f273d (eight threads),
from synthesis, against the slice of slice-route-4. It was stopped in the tree stage both times, so
no database of this run went on.

Cause taken up
--------------

In top-route-3 the tree stage timed every clock wire on M5 and read fab_clk at the top's registers at
567.5 to 656.3 ps (SS), and routing made it 646.1 to 868.6 ps. A scratch study on the tree database of
top-route-3 (global route, ten rounds, parasitics from the global routes) showed where the time goes:

- Global routes read the routed clock within about 5%: the path to u_slice3/fab_clk is 389.3 ps late
  arrival on placement parasitics, 557.6 ps on global routes and 600.6 ps extracted.
- The trunk and H-tree nets stay on M4 to M7 but are routed 1.5 to 2.7 times their length (for
  example fab_clk_h2_1, 193 um of wire for 71 um between its sinks), because they run in the rows just
  above the slices, where the hub's nets come down to the slices' pins. Horizontal layers are the
  scarce ones there: M4 at 28.7% and M6 at 25.2% of capacity, M5 at 9.9% and M7 at 0.7%.
- Lifting the H-tree 40 um into the strip took the slices' pin arrivals on global routes from 447 to
  525 ps to 422 to 464 ps, and 55 um to 414 to 441 ps. BUFx24 buffers in the trunk and the H-tree
  made it slower (493 to 627 ps). A double-width rule on the tree's nets was dropped by the router
  (GRT-0273).
- The hub's gated branch has gates whose registers spread over up to 324 um (the lane hash gates)
  and 112 um (the window entry gates).

Changes
-------

- Clock gates are copied per group of their registers within 40 um (flow/scripts/top_gate_split.tcl):
  104 gates, 358 copies.
- The H-tree runs 42 um above the slices (CLOCK_TREE_LIFT), and the tree builder's sink clusters are
  bounded (30 um, 16 sinks).
- scan_clk gets a buffer at its port and a spine down the west channel and along the link strip, with
  delay buffers at each pc_clk and cfg_clk mux's test input, so that in shift those registers meet the
  fab_clk ones.
- The tree was balanced again on global routes: each round routed the top, measured at SS, and added
  delay buffers ahead of early slice pins, branches and clock gates.

Results
-------

.. list-table::
   :header-rows: 1

   * - fab_clk at SS
     - top-cts-3 (placement)
     - this run, placement estimate
     - this run, global routes after two rounds
   * - top registers
     - 567.5 to 656.3 ps, skew 88.8
     - 604.8 to 668.0 ps, skew 63.2
     - 771.1 to 964.3 ps, skew 193.1
   * - hub's gated registers
     - 572.1 to 656.3 ps
     - 619.9 to 668.0 ps
     - 852.5 to 964.3 ps
   * - slice pins
     - 363.4 to 367.0 ps
     - 390.0 to 392.3 ps
     - 551.0 to 632.8 ps
   * - across the hierarchy (slice view's spread)
     - 538.6 to 656.3 ps, skew 117.7
     - 565.3 to 671.7 ps, skew 106.5
     - 726.3 to 964.3 ps, skew 238.0

On placement parasitics the gate copies took the top's skew from 88.8 to 63.2 ps and the gated
branch's spread from 84 to 48 ps. On global routes the first round found the slices' pins at 441.0 to
549.9 ps (the west half later) and the gated branch at 803.2 ps; the rounds added 3,290 and then
2,394 delay buffers (beside 3,060 ahead of the gate copies from the placement rounds), the routes
moved with the added cells, and the second round's gated branch came out at 865.1 ps against a
target of 809.1 ps. Adding delay only could not converge. The setup repair that followed, on the
incremental global route, stopped with signal 11 in the threshold swap.

Outcome
-------

Not a fix: balancing on global routes that move with every round diverged, and the tree came out
later and wider than before. The gate copies, the lifted H-tree, the bounded clusters and the
scan_clk spine stay in the flow; the balancing rounds on global routes are taken out, the tree
stage balances on placement parasitics again, and the global route stage now writes fab_clk's
arrivals on global routes (5_1_grt_clocks.rpt) beside the tree stage's (run: top-cts-5). The
fab_clk targets of 600 ps and 100 ps across the hierarchy stay open: the trunk and the H-tree alone
take 414 to 464 ps to the slices' pins on global routes, against 340 ps that the slices' own 200 to
250 ps leave.
