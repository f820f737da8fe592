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

``make final-top-preeco`` (final stage and GDS in build/flow/amx_top_preeco) and
``signoff run signoff/amx_top.toml -D top_run=amx_top_preeco -j 12 --record`` at 1874790's flow
files; see the section below for its verdict.

top-route-5.png shows the tree database: the FIFOs upright at the north edge, each with its
channel (cross-hatched) above and its soft keep-out beside the pin edge. Not run on this database:
flat timing, scan shift, the metrics and the static drop of the grid with the FIFOs' M5 straps.
