Runs
====

Every run that decided something, in order. Timing is at SS (0.63 V, 100 C) with the project's SDC
in flow mode, 5% OCV, 30 ps setup uncertainty and 10% on the SRAMs. Placed runs use ideal clocks and
placement parasitics, and routed runs extracted parasitics. Hold is judged only after the clock tree,
at SS and FF, and at TT too once routed. The DRC column counts the router's own markers.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - fab_clk WNS (ps)
     - fab_clk TNS (ns)
     - pc_clk WNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - synth-count-1
     - 73494b8 to d0ef163
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - slice 20,926 cells, top 64,246 cells
   * - slice-place-1
     - 73494b8
     - detailed placement
     - -102.1
     - -152.7
     - +382.2
     - not run
     - not read
     - not run
     - 5,344 um2, 53%
   * - slice-place-2
     - c168ec3
     - detailed placement
     - +5.9
     - 0
     - +468.4
     - not run
     - none
     - not run
     - 52%
   * - slice-place-3
     - d0ef163
     - detailed placement
     - +14.0
     - 0
     - +497.4
     - not run
     - none
     - not run
     - 4,293 um2, 52%
   * - top-place-1
     - 73494b8
     - detailed placement
     - -530.3
     - -598.1
     - +580.0
     - not run
     - not run
     - not run
     - 90,560 um2 with the slices
   * - top-place-2
     - 0813a78
     - detailed placement
     - -247.7
     - -95.7
     - +597.7
     - not run
     - 18,013 (global route, 10 rounds)
     - not run
     - 83,678 um2 with the slices
   * - top-place-3
     - 3a531ff
     - detailed placement
     - +3.2
     - 0
     - +604.9
     - not run
     - 160 (global route, 10 rounds)
     - not run
     - 78,850 um2 with the slices, 66%
   * - slice-cts-1
     - 9114a06 and the clock-tree stage
     - clock tree, setup and hold repair
     - +13.2 (SS, all clocks)
     - 0
     - (in the SS figure)
     - +24.3 SS, +8.3 FF
     - not run
     - not run
     - 3,918 um2 cells, 59%, hold buffers 6.04%
   * - top-cts-1
     - 9114a06 and the clock-tree stage
     - clock tree, stopped in setup repair
     - -1,682.8 (first repair line)
     - -5,373.2
     - not read
     - not run
     - not run
     - not run
     - not read
   * - slice-route-1
     - 1b70a44 and the routing stages
     - routed, ECO, GDS and views
     - -15.2 (SS, extracted)
     - -0.015
     - +417.7
     - +23.3 SS, +12.6 TT, +4.7 FF
     - 0
     - 0 router markers
     - 3,895 um2 cells, 59%, hold buffers 6.52%
   * - top-cts-2
     - 1b70a44 and the top's tree stage
     - clock tree built, repair stopped
     - -92.7 (before repair)
     - -13.4
     - not read
     - -450.5 SS, -324.6 FF (before repair)
     - not run
     - not run
     - SLVT 25.7%
   * - slice-route-2
     - 4f82ca6
     - routed, ECO, GDS and views
     - -18.5 (SS, extracted)
     - -0.119
     - +417.6
     - +29.3 SS, +11.2 TT, +0.1 FF
     - 0
     - 0 router markers
     - 3,905 um2 cells, hold buffers 7.13%
   * - slice-route-3
     - dcf75a1
     - rebuilt from synthesis: routed, ECO with SLVT swap, GDS and views
     - +2.8 (SS, extracted)
     - 0
     - +417.9
     - +29.1 SS, +11.4 TT, +0.2 FF
     - 0
     - 0 router markers
     - 3,905 um2 cells, hold buffers 7.12%, SLVT 20.5%
   * - top-cts-3
     - 72c1d2d
     - clock tree, threshold swap and batched hold repair
     - -68.7 (SS)
     - -4.825
     - not read
     - +13.7 SS, +9.8 FF (placement parasitics)
     - not run
     - not run
     - 12,264 um2 standard cells without taps, hold buffers 12.92%, SLVT 15.5% (make metrics)
   * - top-route-1
     - 3d4c954
     - global route; detailed routing at 1 violation, unfinished
     - -324.1 (SS, route estimates)
     - -167.978
     - not read
     - -137.5 SS, -150.8 FF (route estimates, before the ECO)
     - 532 (M4 283, M6 165, M2 77)
     - 1 after iteration 42, unfinished
     - hold buffers 12.89%, SLVT 15.5%
   * - top-route-2
     - 374a804 to 1590c95
     - detailed route, final stage and GDS before the ECO; ECO stopped (DRT-1231)
     - -283.0 (SS, extracted)
     - -164.188
     - +308.0 (SS, to the link outputs)
     - -202.4 SS, -170.3 TT, -159.5 FF (no hold repair after routing)
     - 532, as top-route-1 (global route kept)
     - 1 short on M6 after 20 iterations
     - 12,290 um2 standard cells, hold buffers 12.89%, SLVT 15.5% (metrics-2)
   * - top-route-3
     - 65f8cec
     - ECO on the routed top, final stage, GDS and sign-off
     - -252.6 (SS, extracted)
     - -69.540
     - not read
     - +22.1 SS, +14.7 TT, +1.8 FF (func); shift misses, see the record
     - 532, as top-route-1 (global route kept)
     - 0 after 16 iterations of the ECO's route
     - 12,817 um2 standard cells, hold buffers 16.33%, SLVT 18.3% (metrics-3)
   * - slice-route-4
     - 3bce471
     - slice rebuilt from its power grid to GDS and views, sign-off
     - +2.8 (SS, extracted)
     - 0
     - not read
     - +29.1 SS, +11.4 TT, +0.2 FF
     - 0
     - 0 router markers
     - 3,905 um2 cells, hold buffers 7.12%, SLVT 20.5%; static drop 0.45% VDD, 0.43% VSS
   * - power-grid-1
     - abd3f27
     - top to detailed placement, slice to global route, new power grids (second work folder)
     - not timed
     - not timed
     - not timed
     - not run
     - top 291 after placement (160 before); slice none
     - not run
     - static drop of the macros alone: top 1.91% / 1.42%, slice 0.40% / 0.40%
   * - slice-route-5
     - 5e89f50
     - slice from the changed RTL to GDS and views (a work folder of its own)
     - -3.6 (SS, extracted)
     - -0.014
     - not read
     - +28.2 SS, +15.4 TT, +0.3 FF
     - not read
     - 0 router markers
     - 3,908 um2 cells, hold buffers 6.91%, SLVT 20.1%
   * - slice-route-6
     - 5e89f50 (slice RTL)
     - slice on its frozen outline to GDS, views and a whole sign-off run (SIGNOFF PASS)
     - +6.1 (SS, extracted)
     - 0.000
     - not read
     - +29.1 SS, +16.2 TT, +5.2 FF
     - not read
     - 0 router markers
     - 3,919 um2 cells, hold buffers 7.29%, SLVT 19.8%; static drop 0.558% VDD, 0.535% VSS
   * - top-cts-4
     - 41b6be6, 47f273d
     - top redesigned clock tree, stopped in the tree stage
     - -96.7 (SS, placement)
     - -15.959
     - not read
     - -113.0 SS, -88.2 FF before repair
     - not read
     - not run
     - fab_clk 604.8 to 668.0 ps at the top (placement), 771.1 to 964.3 ps after balancing on global routes
   * - top-cts-5
     - 07d4482
     - top tree stage and global route with the redesigned tree
     - -302.4 (SS, global routes)
     - -112.970
     - not read
     - -37.9 SS, -104.9 FF on global routes before the ECO
     - 820 (M4 500, M2 244, M6 64), over the fourth port FIFO
     - not run
     - 12,808 um2 standard cells, tree-stage hold buffers 9.66%
   * - top-cts-6
     - b86c95c
     - top on the changed RTL to global route, against slice-route-5
     - -390.3 (SS, global routes)
     - -89.368
     - not read
     - -67.7 SS, -81.7 FF on global routes before the ECO
     - 521 (M4 219, M2 210, M6 78), over the fourth port FIFO
     - not run
     - 12,707 um2 standard cells, tree-stage hold buffers 9.12%
   * - top-cts-7
     - 5b5241c
     - top with the port FIFOs on their side and a buffered trunk, to global route, against slice-route-6
     - -365.5 (SS, global routes, flow stage, thirty rounds); -179.7 to -253.7 in sessions of their own
     - -161.992
     - not read
     - -116.4 SS, -134.2 FF on global routes, before the ECO
     - 0 after placement; 31 after ten rounds of global route, 0 after thirty
     - not run
     - tree-stage hold buffers 9.25%; fab_clk 641.7 to 850.1 ps at the top's registers on global routes (619.6 to 740.3 ps in a session of its own)
   * - top-cts-8
     - 2fb1ea7
     - top with a bounded tree over its clock gates, to global route, against the slice rebuilt from slice-route-6's commit
     - -269.0 (SS, global routes, flow stage, thirty rounds)
     - -89.962
     - not read
     - -46.3 SS, -60.2 FF on global routes, before the ECO
     - 0 after thirty rounds of global route
     - not run
     - tree-stage hold buffers 9.11%; fab_clk 620.0 to 788.9 ps at the top's registers on global routes
   * - top-route-4
     - 2fb1ea7
     - detailed routing of top-cts-8, stopped by the session's end at iteration 9
     - not timed
     - not timed
     - not timed
     - not run
     - 0 after global route
     - 4,856 violations after the tenth iteration, all on M4 at the port FIFOs' pins
     - 
   * - top-route-5
     - 30fa76c (floorplan to tree), 7c85b51 (global route)
     - top with the port FIFOs upright under a routing channel, to detailed routing
     - -144.2 (SS, global routes)
     - -16.943
     - not read
     - +2.4 SS, -32.1 FF on global routes, before the ECO
     - 147 after thirty rounds with the platform's M6 reserve, 0 with M6 at its whole capacity
     - 0 violations at the eighth iteration; SS setup -211.8 ps on extraction before the ECO; the ECO's routing stopped at 3,604 violations after six iterations
     - tree-stage hold buffers 9.73%; fab_clk 603.0 to 724.5 ps at the top's registers on global routes; sign-off before the ECO SIGNOFF FAIL (SS setup -211.8 ps, the timing audit timed out)
   * - top-cts-9
     - 7c85b51
     - top-route-5's placement with the scan chains stitched again in clock-leaf order, to global route
     - -157.6 (SS, global routes)
     - -34.685
     - not read
     - -5.4 SS, -29.2 FF on global routes, before the ECO
     - 0 after global route
     - not run
     - tree-stage hold buffers 5.56%; fab_clk 594.1 to 700.6 ps at the top's registers on global routes
   * - throughput-2
     - 4e4c94c, 0943563 (not on main, lost with the build machine)
     - slice with displaced writes to GDS and views (a work folder of its own)
     - -6.1 (SS, extracted)
     - -0.006
     - not read
     - +28.3 SS, +16.5 TT, +4.7 FF
     - not read
     - 0 router markers
     - 4,007 um2 cells; workload 6.4000 in twelve draws with the bench of f194490
   * - views-1
     - 067ed45
     - hand-off views of top-route-3 and slice-route-4
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - every view written, see the record
   * - flat-timing-4
     - 05aef84 (the check), 1874790 (flow)
     - the routed hierarchy of top-route-5 before its ECO, timed flat at SS
     - -263.5 (SS, flat)
     - -65.188
     - not read
     - -2.1 SS func (1); shift -168.7 SS (587)
     - not run
     - not run
     - fab_clk 561.6 to 697.3 ps over the registers, skew 135.8 ps
   * - views-2
     - 1874790 (flow), 4ffd7c2 (the slice's integrator SDC)
     - hand-off views of top-route-5 before its ECO and slice-route-6
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - every view written; fab_clk 536.4 to 703.6 ps to every sink at SS
   * - hold-buffers
     - 1874790
     - hold-buffer report of top-route-5 before its ECO and slice-route-6
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - top 10.03% (missed), slice 7.29%
   * - metrics-4
     - 1874790
     - metrics of top-route-5 before its ECO and slice-route-6
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - top 12,171 um2 standard cells, hold buffers 10.03%, SLVT 17.9%; slice utilization 59.4%
   * - top-route-6
     - b2b6060
     - the top's ECO from top-route-5's routed database with its wires kept, stopped in detailed routing
     - -171.3 (SS, global routes of the edited nets, after threshold swaps)
     - not read
     - not read
     - 1,708 hold buffers for func and shift at SS and FF, not timed after routing
     - not read
     - 17,158 / 5,074 / 4,476 / 3,239 violations after four iterations; stopped
     - 2,036 cells added; 933 of them in a 40 x 20 um box at the register bridge
   * - flat-timing-5
     - 255bd4c (flow and check)
     - the routed hierarchy of top-route-5 before its ECO, timed flat at TT and FF
     - +74.8 (TT), +247.6 (FF), not judged
     - 0.000
     - not read
     - func -9.3 TT (3), -31.9 FF (44); shift -93.0 TT (274), -40.3 FF (226)
     - not run
     - not run
     - fab_clk 453.9 to 555.9 ps at TT (102.0 ps), 396.9 to 478.8 ps at FF (81.8 ps)
   * - release-1.0
     - 255bd4c
     - sign-off of the released databases (slice-route-6, top-route-5 before its ECO) from a clean checkout
     - -211.8 (SS, extracted)
     - -41.896
     - not read
     - func -7.5 TT, -31.5 FF; shift -133.4 SS
     - not run
     - 0 router markers; drc passed on 244 windows
     - slice SIGNOFF PASS (and with --release); top SIGNOFF FAIL (open: slack, electrical, ir, clocks, goals; failed: rtl, levels)
   * - bench-workload
     - 0813a78 to d0ef163
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - commands_per_cycle 5.19 to 6.40 by seed
   * - shift-domains-1
     - 0a1f042 to 6cb2a85 (constraints, ECO opening)
     - shift mode by domain on top-route-5's routed database, own STA sessions
     - not changed
     - not read
     - not read
     - shift +0.04 SS (sign-off's view); 0.0 SS, -13.2 FF (24) in the ECO's view
     - not run
     - not run
     - not run
   * - top-route-7
     - 2bc7a41
     - the top rebuilt from synthesis (shift by domain, rows clear of the starved rails, chains in leaf order), routed before its ECO
     - -144.5 (SS, global routes), -222.0 (SS, extracted)
     - -53.983 (extracted)
     - not read
     - -15.2 SS (5), -22.5 FF (63) extracted, flow mode; 8,735 hold buffers, 5.51%
     - 0
     - 44,603 / 12,255 / 11,026 / 862 / 165 / 15 / 11 / 11 / 0
     - 11,547.4 um2 of standard cells; the ECO's routing stopped (34,002 violations after its first
       iteration); sign-off of the routed database before the ECO (d73f4d2's files): SIGNOFF FAIL,
       24 checks passed, ir and record pass now (2.05% / 1.71%), open slack (-222.0 SS setup; hold
       -15.2 / -13.3 / -22.5 in both modes), electrical (206 slew pins at SS), clocks (69.2 ps port
       spread, 133.4 ps clock slew at TT), goals
   * - slice-cts-2
     - d73f4d2 with the change in the record (not on main)
     - the slice's tree stage with its chains stitched again leaf by leaf, to global route
     - -1.0 (SS, global routes)
     - -0.001
     - not read
     - +31.4 SS, +10.0 FF; 1,522 hold buffers, 2.97% (slice-route-6: 3,728, 6.97%)
     - 0
     - not run
     - utilization 57% on global routes (59% before)
   * - hold-buffers
     - d73f4d2
     - hold-buffer report of top-route-7 before its ECO and slice-route-6
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - top 5.51%, slice 7.29%: both pass
   * - metrics-5
     - d73f4d2
     - metrics of top-route-7 before its ECO and slice-route-6
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - top 11,547 um2 standard cells, hold buffers 5.51%, SLVT 19.8%; slice utilization 59.4%
   * - scan-shift-7
     - d73f4d2
     - scan shift of top-route-7 before its ECO (chains in leaf order) and slice-route-6
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 72 of 72 top chains, 8 of 8 slice chains
   * - slice-route-7
     - the flow change of slice-cts-2
     - the slice with its chains in leaf order, routed and signed off
     - +11.4 (SS, extracted)
     - 0.000
     - not read
     - +31.2 SS, +16.6 TT, +8.3 FF
     - 0
     - 0 router markers (9,873 to 0 in seven iterations; ECO 9,985 to 0 in six)
     - SIGNOFF PASS (28 checks); 3,751 um2 cells, hold buffers 3.14%, SLVT 22.0%, utilization
       57.3%; static drop 0.56% VDD, 0.53% VSS
   * - views-3
     - d73f4d2
     - hand-off views of top-route-7 before its ECO and slice-route-6
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - every view written; fab_clk 530.2 to 688.2 ps to every sink at SS
   * - flat-timing-6
     - cd09c4e (constraints; the check unchanged)
     - the routed hierarchy of top-route-7 before its ECO, timed flat at SS, TT and FF
     - -291.9 (SS, flat)
     - -78.389
     - not read
     - func -17.9 SS (5), -15.9 TT (18), -22.5 FF (64); shift -88.8 SS (545), -39.1 TT (208), -22.5 FF (182)
     - not run
     - not run
     - fab_clk 555.1 to 690.8 ps at SS (135.6 ps), 447.7 to 548.5 at TT, 390.9 to 475.2 at FF
   * - workload-1
     - 5948496 (the bench's workload test with plusargs)
     - RTL simulation, make workload
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - commands_per_cycle 6.2059, the lowest of 1,024 draws at 30% writes (run seeds 33 to 64: 6.2064);
       5.9355 in 256 draws at 50% writes
   * - slice-cts-3
     - 5948496 (trials in worktrees, not on main)
     - three changes to the slice's register tree, to global route; the third routed and signed off
     - +5.0 (SS, extracted, third trial)
     - 0.000
     - not read
     - +20.7 SS, +12.7 TT, +5.1 FF
     - 0
     - 0 router markers
     - third trial: utilization 54.9% (passes), fab_clk 212.8 to 281.2 ps at SS; SIGNOFF FAIL on clock slew
       (113.75 ps at TT on 1,958 pins); not kept
   * - top-route-8
     - 5c75da3 (both levels rebuilt on a new machine; the top's global route repairs with margins)
     - the slice to its views and sign-off, the top routed before any ECO and signed off
     - -231.8 (SS, extracted)
     - -51.950
     - not read
     - -24.0 SS (5), -21.8 TT (10), -24.1 FF (41), both modes
     - 0
     - 0 router markers (44,462 to 0 in ten iterations)
     - slice SIGNOFF PASS with slice-route-7's figures; top SIGNOFF FAIL (failed: routing and drc on one
       M4 spacing spot; open: slack, clocks, electrical, goals): slew 55 / 32 / 31 pins, capacitance
       passes, hold buffers 5.52%, static drop 2.05% / 1.71%
   * - metrics-6
     - 5c75da3
     - make metrics on the routed levels of top-route-8
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - top hold buffers 5.52%, SLVT 19.9%, channels 8.10 to 10.80 um; slice utilization 57.3% (missed)
   * - scan-shift-8
     - 5c75da3
     - make scan-shift on the routed levels of top-route-8
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 8 of 8 slice chains, 72 of 72 top chains
   * - flat-timing-7
     - b73bdd6 (constraints unchanged since cd09c4e; the check unchanged)
     - the routed hierarchy of top-route-8 before its ECO, timed flat at SS, TT and FF
     - -289.3 (SS, flat)
     - -77.170
     - not read
     - func -26.9 SS (5), -24.6 TT (11), -26.3 FF (42); shift -90.9 SS (595), -42.1 TT (324), -26.3 FF (133)
     - not run
     - not run
     - fab_clk 536.2 to 674.3 ps at SS (138.2 ps), 430.2 to 540.2 at TT, 374.0 to 466.1 at FF
   * - route-fix-1
     - 7ecbed7 (top-route-8's stages kept; 185 nets of flow/amx_top/reroute.txt routed again)
     - the top's routed database before its ECO, rerouted, finished and signed off
     - -231.1 (SS, extracted)
     - -51.810
     - not read
     - -24.0 SS (5), -21.8 TT (10), -24.1 FF (41), both modes
     - not run
     - 0 router markers (3,705 to 0 in five iterations)
     - routing and drc pass (their pending rows removed); SIGNOFF FAIL only on those two rows (open: slack,
       clocks, electrical, goals); slew 55 / 32 / 31 pins, worst 445.3 ps at SS
   * - views-4
     - 7ecbed7
     - make views on slice-route-7 and route-fix-1
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - every view written; fab_clk 511.8 to 680.0 ps to every sink at SS
   * - slice-cts-4
     - b73bdd6 (trials in a worktree, not on main)
     - generation gates swapped to ICGx3 or ICGx5 without trees, to global route; ICGx5 routed and signed off,
       then again with slew repaired on the extraction in the ECO
     - +10.8 (SS, extracted, last trial)
     - 0.000
     - not read
     - +31.6 SS, +18.1 TT, +4.3 FF
     - 0
     - 0 router markers
     - utilization 54.83% (passes), clock slew 30.96 ps at TT, fab_clk 208.6 to 277.2 ps at SS; sign-off fails only
       record (cell area and wire length moved); not on main
   * - scan-ports-1
     - 32b2528
     - RTL simulation: a bench of the scan outputs, with coverage and mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - scan outputs at 0 in 18,262 samples; fails with test_so_top or the slice's test_so tied to 1; mutants
       30 of 30 and 20 of 20

Records: synth-count-1.rst, slice-place.rst, top-place.rst, slice-cts-1.rst, top-cts-1.rst,
top-cts-2.rst, slice-route-1.rst, slice-route-2.rst, slice-route-3.rst, top-cts-3.rst,
top-route-1.rst, top-route-2.rst, top-route-3.rst, power-grid-1.rst, slice-route-4.rst,
slice-route-5.rst, slice-route-6.rst, top-cts-4.rst, top-cts-5.rst, top-cts-6.rst, top-cts-7.rst, top-cts-8.rst, top-route-4.rst, top-route-5.rst, top-cts-9.rst, top-route-6.rst, release-1.0.rst, throughput-2.rst, bench-workload.rst, shift-domains-1.rst (shift mode by domain on
top-route-5's routed database), ir-band-1.rst (the cause of the static-drop band above the slice row), top-route-7.rst (the top rebuilt
with those fixes and its chains in leaf order, routed before its ECO, and its sign-off), slice-cts-2.rst
(the slice's chains in leaf order, to global route), slice-route-7.rst (that slice routed and signed off), workload-1.rst (the throughput over 1,024 draws), slice-cts-3.rst (trials on the slice's register tree), top-route-8.rst (both levels rebuilt on a new machine, the top routed and signed off before its ECO), route-fix-1.rst (185 nets of that routed top routed again, and its sign-off), slice-cts-4.rst (stronger generation gates without trees), scan-ports-1.rst (a bench of the RTL's scan outputs). The
project's own checks have records of their own: scan-shift-1.rst to scan-shift-8.rst, fourstate-1.rst,
flat-timing-1.rst to flat-timing-7.rst, metrics-1.rst to metrics-6.rst, views-1.rst to views-4.rst and
hold-buffers.rst (the views and hold-buffers records generated by their make targets).
Pictures: slice-place-3.png, top-place.png, top-cts-2.png, slice-route-1.png, slice-route-2.png,
slice-route-3.png (with wires), top-grt-congestion.png (global-route overflow in red), top-route-2.png
(the routed top before its ECO, wires on M2 to M7), top-route-3.png (the top after its ECO, the same
layers), slice-route-4.png (the slice on its new power grid), slice-route-5.png (the slice from the
changed RTL), slice-route-6.png (the slice on its frozen outline), top-cts-7.png (the placed top with its
port FIFOs on their side), top-cts-8.png (the top's tree database), top-route-5.png (the tree
database with the port FIFOs upright under their routing channels), top-route-5-routed.png (the
routed top of top-route-5 before its ECO, wires on M2 to M7), top-route-7.png (the tree database of
the rebuilt top), top-route-7-routed.png (its routed database before the ECO, wires on M2 to M7), slice-route-7.png
(the slice with its chains in leaf order), top-route-8.png (the tree database of the top rebuilt on a
new machine), top-route-8-routed.png (its routed database before the ECO, wires on M2 to M7).
