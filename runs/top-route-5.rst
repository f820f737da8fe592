top-route-5: port FIFOs upright with a routing channel, to detailed routing
==========================================================================

Flow: ``python3 flow/run_stages.py amx_top <stage>`` from the floorplan at 30fa76c (synthesis kept,
the same RTL and slice as top-cts-8), twelve threads to placement, ten for the tree stage, eight for
global route, twelve for detailed routing.

In top-route-4 detailed routing stayed near 4,870 violations, all on M4 at the port FIFOs' pins,
because on their side (R90) the FIFOs' M4 pin stubs lay 0.096 um apart along the south edge. The
FIFOs stand upright again (MY for ports 0 to 3, R0 for ports 4 to 7, on the row that puts the pins
on M4 tracks), with the pin edge facing the column logic as in top-route-3, which routed to zero
violations. Upright, the fourth FIFO had taken 329 of the 332 overflows of top-cts-6, so each FIFO
now has a channel of at least twelve rows between its north edge and the core's, kept free of cells
by a hard placement blockage (5.34 um after the row alignment). Taps that the tap stage had put
in a channel failed the placement check of the first try (DPL-0033 on 30 taps) and are now removed
there. The FIFO grid is again M5 straps every 1.08 um across the FIFO's M4 bars.

::

   placement, global route of ten rounds: 42 overflows (top-cts-6, upright without channel: 54),
   all around the fourth FIFO's pin edge and in its channel
   tree stage: fab_clk across the hierarchy 561.8 to 652.7 ps at SS (90.8 ps), top registers 587.6
   to 652.7 ps, setup -63.6 ps (163 endpoints), hold buffers 16,741 (9.73%, counted by own name)

Global route, first try. Thirty rounds left 147 overflows (M4 72, M6 56, M2 11), 120 of 121
boxes over and beside the fourth FIFO (x 223 to 229 um), most with 7 tracks used of 6. The channel
does not add capacity to the cut the hub's nets cross there: the FIFO blocks M2 and M4 over 16.8 um
of the strip wherever it stands, and over it only M6 runs east to west, at 6 tracks a box after the
platform holds a quarter back. That reserve is for vias and pin access, and over a FIFO M6 carries
straight wires alone, so the top's global route keeps M6 at its whole capacity (8 tracks a box,
flow/scripts/top_global_route.tcl). The stage was stopped and run again.

Global route, second try (7c85b51's global-route script on the same tree database): no overflow
after the first pass, without extra rounds (3 min 22 s), 880 s for the stage.

.. list-table::
   :header-rows: 1

   * - Figure, global routes
     - top-cts-8 (R90 FIFOs)
     - top-route-5
   * - overflow
     - 0 after thirty rounds
     - 0 after the first pass
   * - top registers, SS
     - 620.0 to 788.9 ps (168.9)
     - 603.0 to 724.5 ps (121.5)
   * - slice pins, SS
     - 409.2 to 478.6 ps
     - 391.8 to 407.5 ps
   * - top registers, FF
     - not kept
     - 414.9 to 494.0 ps (79.1)
   * - setup, SS
     - -269.0 ps (1,194)
     - -144.2 ps (421)
   * - hold, SS / FF
     - -46.3 / -60.2 ps
     - +2.4 / -32.1 ps (9 endpoints)

The worst setup path has the same shape as in top-cts-8: an ungated hub window register
(``u_hub/g_window[0].u_window/launch_entry[5]``, clocked at 680.0 ps) into slice 7, whose pin the
capture clock reaches at 365.8 ps with the early derate. Less detour in the hub shortened its trees
as well: slice 3's pin is no longer late, and the spread at the top's registers fell by 47 ps.

Detailed routing of these global routes (twelve threads, 7,434 s for the stage) reached zero
violations at its eighth iteration. Violations by iteration, against top-route-4 with the FIFOs on
their side:

.. list-table::
   :header-rows: 1

   * - Iteration
     - top-route-4
     - top-route-5
     - minutes, top-route-5
   * - 0
     - 58,261
     - 41,530
     - 29
   * - 1
     - 18,109
     - 10,645
     - 28
   * - 2
     - 16,077
     - 9,363
     - 26
   * - 3
     - 5,590
     - 461
     - 13
   * - 4 to 7
     - 4,978 to 4,864
     - 46, 2, 2, 0
     - 7 in all

After the third iteration M4 carries 62 violations (top-route-4: over 4,800, all at the FIFOs'
pins), so the pins are reached again::

   [INFO DRT-0199]   Number of violations = 461.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0     29      0      6      0      4      0      0
   Metal Spacing        1     15      0     66      0     14      0      0
   Short                0     58      1     13      0     17      0      0
   eolKeepOut           0    144      0     22      0     24      0      3

The stage's own timing on its extraction, before any ECO (5_2_route_slack.rpt)::

   slow    setup wns   -211.8 ps  tns   -41896.4 ps  failing endpoints 771
   slow    hold  wns      0.0 ps  tns        0.0 ps  failing endpoints 0
   fast    hold  wns    -31.5 ps  tns     -166.1 ps  failing endpoints 40
   hold buffers   16741, 1220.4 um2, 10.03% of standard-cell area (limit 8%)

The routed database carries the tree stage of 30fa76c, so the re-stitched chains of top-cts-9 are
not in it. The tree stage of 7c85b51 to c22488e re-stitched them; 1874790 takes the tree stage of
30fa76c back, so this database is the flow's again (every stage's input digest matched the kept
stamps) and the ECO started from it.

ECO with both modes (stopped)
-----------------------------

``python3 flow/run_stages.py amx_top eco`` at 1874790, ten threads, the first whole run of the
top's ECO with the func and shift scenes at both corners (flow/scripts/top_modes.tcl). Its timing
on the routed database's own extraction, before any edit (5_3_eco_before.rpt)::

   slow    setup wns   -211.8 ps  tns   -41896.4 ps  failing endpoints 771
   slow    hold  wns      0.0 ps  tns        0.0 ps  failing endpoints 0
   slow_shift setup wns    116.5 ps  tns        0.0 ps  failing endpoints 0
   slow_shift hold  wns   -152.2 ps  tns   -10253.7 ps  failing endpoints 85
   fast    setup wns    252.8 ps  tns        0.0 ps  failing endpoints 0
   fast    hold  wns    -34.5 ps  tns     -308.1 ps  failing endpoints 66
   fast_shift setup wns    252.8 ps  tns        0.0 ps  failing endpoints 0
   fast_shift hold  wns   -47.9 ps  tns    -2631.8 ps  failing endpoints 109

So shift mode misses hold at 85 endpoints at SS and 109 at FF on the routed top, which the flow
mode alone did not show. The edits, from the stage's log:

- repair_design with margins before setup repair: 299 slew and 4 capacitance violations, 33 cells
  resized, 320 buffers on 287 nets
- threshold swap to 10 ps: 190 cells with 250 ps of slack back to LVT, then eight rounds that
  swapped 2,284 cells to SLVT (1,423 / 361 / 213 / 153 / 90 / 23 / 14 / 7); endpoints under 10 ps
  870 to 377, worst -218.0 to -171.3 ps. The hub window paths into slice 7 are clock-limited
  (class 1), so swapping stops helping after the third round.
- hold repair in both modes at both corners to 10 ps: 1,708 buffers in four rounds (1,686 / 19 /
  3 / 0), one endpoint left because setup limits it
- repair_design after hold repair: 57 slew and 3 capacitance violations
- pin access: no standard-cell pin of a signal net without a preferred access point

Detailed routing of the edited nets (``-droute_end_iter 20``) did not converge::

   iteration     0       1       2      3      4      5
   violations    48,778  16,478  14,870 4,671  3,860  3,604
   minutes       29      33      33     29     23     20

   [INFO DRT-0199]   Number of violations = 3604.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0     86      0     48      0     10      0      1
   EOL                187      0     74      0     79      0      8      0      3      0
   Metal Spacing      131      0    113      0     68      0     13      0      3      0
   Short              919     28    129      2    248      2     11      2     29      0
   eolKeepOut         699      0    261      0    383      0     40      0     27      0

The first iteration of the ECO found more violations than the whole detailed routing's (41,530),
so it ripped up far more than the new cells' nets. The ECO takes the wires off every net on a cell
whose master changed, and the 2,284 threshold swaps keep their footprint and pins, so most of the
rerouted nets are likely those of swapped cells, rerouted between wires that are now fixed. This
was not read from the database: the stage was stopped at 15:55 UTC in its sixth iteration, since at
about 20 minutes an iteration and 7% fewer violations each it could not finish in the session, and
an unfinished stage leaves no database. The next attempt keeps the wires of cells that only change
threshold (same pin shapes) and reroutes only the nets of new, moved or resized cells.

Sign-off of the routed database before its ECO
----------------------------------------------

``make final-top-preeco`` (final stage and GDS in build/flow/amx_top_preeco, 20 minutes) and
``signoff run signoff/amx_top.toml -D top_run=amx_top_preeco -j 12 --record`` with 1874790's files
(4,892 s, beside CI, views, the hold-buffer report, scan shift and flat timing on the same machine).
The tool's lines, with the pending rows it echoes cut off::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 72 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  placement    4 of 4 items passed, 118 s
   PASS  structure    6 of 6 items passed, 182 s
   PASS  bench        25 of 25 items passed, 206 s
   PASS  grid         7 of 7 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  crossings    8 of 8 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 320 s
   PASS  parasitics   3 of 3 items passed, 1129 s
   OPEN  electrical   1 of 13 items passed, 1131 s
           fail slew/func/SS: 144 pins over; worst u_hub/u_crossbar/_5541_/Y 0.4231 ns (at most 0.32), u_hub/u_crossbar/_5562_/Y 0.4039 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_hub/u_crossbar/_5193_/Y 48.04 fF (at most 46.08)
           fail slew/func/TT: 1 pins over; worst u_hub/u_rejoin/place17032/A 0.3708 ns (at most 0.32)
           fail capacitance/func/TT: 1 pins over; worst u_hub/u_crossbar/_5193_/Y 48.07 fF (at most 46.08)
           fail slew/func/FF: 1 pins over; worst u_hub/u_rejoin/place17032/A 0.3548 ns (at most 0.32)
           fail capacitance/func/FF: 1 pins over; worst u_hub/u_crossbar/_5193_/Y 48.11 fF (at most 46.08)
           fail slew/shift/SS: 144 pins over; worst u_hub/u_crossbar/_5541_/Y 0.4231 ns (at most 0.32), u_hub/u_crossbar/_5562_/Y 0.4039 ns (at most 0.32)
           fail capacitance/shift/SS: 1 pins over; worst u_hub/u_crossbar/_5193_/Y 48.04 fF (at most 46.08)
           fail slew/shift/TT: 1 pins over; worst u_hub/u_rejoin/place17032/A 0.3708 ns (at most 0.32)
           fail capacitance/shift/TT: 1 pins over; worst u_hub/u_crossbar/_5193_/Y 48.07 fF (at most 46.08)
           fail slew/shift/FF: 1 pins over; worst u_hub/u_rejoin/place17032/A 0.3548 ns (at most 0.32)
           fail capacitance/shift/FF: 1 pins over; worst u_hub/u_crossbar/_5193_/Y 48.11 fF (at most 46.08)
   OPEN  slack        30 of 36 items passed, 1149 s
           fail setup/func/SS: -0.21183 ns (at least 0), u_hub/g_window[7].u_window/launch_entry[5]$_DFF_P_/QN to u_slice7/slc_in_cmd[32]; 771 of 24834 endpoints miss, by 41.9 ns in all
           fail hold/func/TT: -0.007509 ns (at least 0), u_cfg_bridge/acc_wdata[9]$_DFFE_PP_/QN to u_hub/u_regfile/masks[154]$_SDFFE_PP0P_/SI; 2 of 24744 endpoints miss, by 0.008726 ns in all
           fail hold/func/FF: -0.031454 ns (at least 0), u_column[7].u_port/in_cmd[14]$_DFF_P_/QN to u_column[7].u_port/u_fifo/u_macro/wdata_in[14]; 40 of 24744 endpoints miss, by 0.1661 ns in all
           fail hold/shift/SS: -0.13342 ns (at least 0), reg_addr[3] to u_cfg_bridge/request_addr[3]$_DFFE_PP_/D; 85 of 24816 endpoints miss, by 9.298 ns in all
           fail hold/shift/TT: -0.073882 ns (at least 0), reg_addr[3] to u_cfg_bridge/request_addr[3]$_DFFE_PP_/D; 87 of 24816 endpoints miss, by 4.749 ns in all
           fail hold/shift/FF: -0.031696 ns (at least 0), reg_addr[3] to u_cfg_bridge/request_addr[3]$_DFFE_PP_/D; 128 of 24816 endpoints miss, by 1.732 ns in all
   PASS  corners      11 of 11 items passed, 1154 s
   PASS  macros       11 of 11 items passed, 1156 s
   PASS  gatesim      24 of 24 items passed, 1214 s
   PASS  rtl          7 of 7 items passed, 1273 s
   PASS  power        12 of 12 items passed, 1360 s
   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  lvs          7 of 7 items passed, 1633 s
   OPEN  ir           0 of 2 items passed, 2027 s
           fail drop/VDD: 4.0681 % (at most 2.4), 28.5 mV at place11901 (244.458, 149.31)
           fail drop/VSS: 7.6741 % (at most 2.4), 53.7 mV at clk_leaf_3 (253.854, 149.58)
   PASS  routing      6 of 6 items passed, 3656 s
   ERROR sdc          0 of 1 items passed, 4735 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/amx-build/signoff/amx_top/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 4735 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/amx-build/signoff/amx_top/timing/func/SS/audit.log
   OPEN  clocks       0 of 1 items passed, 4735 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/amx-build/signoff/amx_top/timing/func/SS/audit.log
   ERROR constrained  0 of 1 items passed, 4735 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/amx-build/signoff/amx_top/timing/func/SS/audit.log
   PASS  drc          3 of 3 items passed, 4874 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row amx_top:levels: remove the row
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_commands_per_cycle: 6.394 (at least 6.4)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: bench_commands_per_cycle=6.394 bench_ack_latency_cycles=12 bench_random_commands_per_cycle=5.4633 synth_cells=62894 die_area_um2=1.2039e+05 core_area_um2=1.1954e+05 cell_area_um2=12171 wire_length_um=8.9299e+05 power_mw=394.02 period_ns=1 setup_slack_ns=-0.21183 hold_slack_ns=-0.13342
   SIGNOFF FAIL amx_top (not signed off): 20 passed; failed: sdc, constrained, exceptions, levels; open: ir, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

What it says:

- SIGNOFF FAIL. Failed: sdc, constrained and exceptions, because the func SS timing audit that they
  and the clocks item read had not finished after 60 minutes (patience 3) and was stopped; in
  top-route-3's run the same audit finished within a 48-minute run on ten jobs, also beside
  other runs; why it took longer here was not read. So the clocks item has no figure on this database either. levels failed only on its
  pending row: the top now reads the slice of slice-route-6, so that item passes and the row is
  removed.
- Open as listed: slack (setup -211.8 ps at SS; hold func -7.5 / -31.5 ps at TT / FF; shift hold
  -133.4 / -73.9 / -31.7 ps), electrical (144 slew pins at SS, one crossbar output at 48.0 fF), ir
  (4.07% / 7.67%, in the hub), goals (throughput 6.394).
- Passed: routing (no router markers), drc on 244 of 1,218 windows, lvs, equivalence, gate-level
  simulation, power (394.0 mW), parasitics, corners, macros and the rest.
- --record wrote the twelve figures to runs/signoff.csv.

This is the routed database before any ECO, so its hold is the tree stage's repair on placement
parasitics; the ECO's repairs are in the section above.

top-route-5.png shows the tree database: the FIFOs upright at the north edge, each with its
channel (cross-hatched) above and its soft keep-out beside the pin edge. top-route-5-routed.png
shows the routed top before its ECO (wires on M2 to M7). On the routed database before its ECO:
views-2, hold-buffers, metrics-4, scan-shift-6 and flat-timing-4 (SS only).
