top-cts-7: port FIFOs on their side and a buffered trunk, to global route
=========================================================================

Flow: ``python3 flow/run_stages.py amx_top global_route`` from synthesis of the changed RTL, against
the slice of slice-route-6 (placed views for placement, routed views from the tree stage on), six
threads to placement and eight for the tree stage and the first global route. Three changes against
top-cts-6, each at a cause read there:

- Congestion. In top-cts-6, 329 of the 332 overflowed boxes lay over the fourth port FIFO, where
  the macro blocks M2 and M4 over 16.8 um of the strip's height and the hub's nets cross it with M6
  alone (capacity 6 per box against 21 to 23 beside it). Each port FIFO now lies on its side (R90) at
  the north edge, with its pins on the south edge facing the column logic, reached on M5 tracks, and
  its keep-out strip in front of them (flow/scripts/top_floorplan.tcl). Its M4 supply bars then run
  north to south, so the FIFO's own straps are on M6 every 1.08 um, stacked down to the bars and
  tied to M7 (flow/scripts/top_pdn.tcl). With the macros' currents alone (6.5 mW each, bumps 50 um
  apart) the static drop of this grid is 1.58% on VDD and 1.19% on VSS, against 2.28% and 1.65% for
  the upright FIFOs with the same script.
- Trunk. The fab_clk mux's AO21x2 drove the first 75 um of trunk and reached the first buffer with
  140 ps of slew (62 and 68 ps for the first two stages on global routes). A trunk buffer now stands
  beside the mux: 25.8 and 21.7 ps.
- H-tree row. The H-tree runs 50 um above the slices, just under the FIFOs, in place of 42 um
  (CLOCK_TREE_LIFT), which a trial on top-route-3 had favoured (pins 413 to 441 ps at 55 um against
  422 to 464 ps at 40 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-6
     - top-cts-7
   * - Overflow after placement (ten rounds)
     - 54
     - 0
   * - fab_clk at the top's registers, SS, placement
     - 597.6 to 667.4 ps, skew 69.8
     - 591.9 to 638.1 ps, skew 46.2
   * - slice pins, SS, placement
     - not kept
     - 386.7 to 391.4 ps
   * - across the hierarchy, SS, placement
     - 560.7 to 669.1 ps, skew 108.4
     - 565.4 to 647.8 ps, skew 82.4
   * - setup after the tree's repair, SS
     - -80.4 ps, 181 endpoints
     - -48.8 ps, 147 endpoints
   * - hold buffers from the tree stage
     - 15,891 (9.12%)
     - 15,992 (9.25%)
   * - overflow after global route, ten rounds
     - 521
     - 31 (26 boxes of 1, M4 15, M6 9), in the hub west of the fourth column
   * - overflow after global route, thirty rounds
     - not run
     - 0
   * - fab_clk at the top's registers, SS, global routes (thirty rounds)
     - 678.5 to 821.7 ps, skew 143.2 (ten rounds)
     - 619.6 to 740.3 ps, skew 120.7
   * - slice pins, SS, global routes (thirty rounds)
     - 455.0 to 525.8 ps (ten rounds)
     - 410.4 to 446.7 ps
   * - setup / hold on global routes, SS (thirty rounds)
     - -390.3 ps (1,212) / -67.7 ps (ten rounds)
     - -179.7 ps (544) / -26.9 ps
   * - hold on global routes, FF (ten rounds)
     - -81.7 ps
     - -51.7 ps

The figures for thirty rounds in the table come from a session of their own on this tree database
(scratch script, the flow's layer settings, slow corner only, four threads), without the stage's
electrical repair. The flow's global route stage keeps thirty rounds from here on
(flow/scripts/top_global_route.tcl), and run on the same tree database (four threads, 1,219 s) it
ended far worse than that session:

.. list-table::
   :header-rows: 1

   * - Session
     - top's registers, SS
     - slice pins, SS
     - setup, SS
     - hold, SS / FF
   * - flow stage, ten rounds (eight threads)
     - 616.9 to 740.8 ps
     - 408.0 to 431.3 ps
     - -208.1 ps (981)
     - -23.8 / -51.7 ps
   * - scratch, thirty rounds
     - 619.6 to 740.3 ps
     - 410.4 to 446.7 ps
     - -179.7 ps (544)
     - -26.9 ps / not run
   * - scratch, thirty rounds, then the stage's repair_design, incremental routes and detailed
       placement
     - 632.6 to 746.5 ps
     - 422.3 to 459.4 ps
     - -253.7 ps (1,323)
     - -23.9 ps / not run
   * - flow stage, thirty rounds (four threads, slow and fast corners)
     - 641.7 to 850.1 ps
     - 433.0 to 486.1 ps
     - -365.5 ps (1,903)
     - -116.4 / -134.2 ps

All four routed without overflow after their rounds, bar the first (31). A fifth session, the
scratch script with the slow and fast corners loaded as in the flow, repeated the flow stage to the
digit (641.7 to 850.1 ps, -365.5 ps, 1,903 endpoints), so the difference is the corners loaded, not
the thread count or the stage's script. Its first global route already differed (616.3 to 754.1 ps,
pins 408.5 to 464.4 ps, setup -243.4 ps, against 619.6 to 740.3 ps and -179.7 ps with the slow
corner alone), and the repair with its incremental routes then cost 122 ps of setup and moved the
slices' pins 20 to 40 ps later. The SDC has no generated clock, so this is a change of routes and
repairs, not of latency arithmetic. The clock's arrival on global routes is therefore not stable
from one routing to the next, which is itself a cause to take up: the trunk, H-tree and gate-tree
nets should be routed first and kept, or placed where their routes cannot detour. A second session that also gave clock nets without
register sinks the layers M5 to M7 alone routed clean too, but put the top's registers at 612.0 to
781.5 ps and setup at -245.8 ps, so the clock layers stay as they are.

The worst setup path on global routes still starts at a gated hub register. Its clock path::

   clk_trunk_4/Y (BUFx16f_ASAP7_75t_SL)                    2   22.1   24.1   52.1  226.2
   clk_hub_gates/Y (BUFx12_ASAP7_75t_SL)                   1    0.9   14.6   50.9  277.0
   clk_delay_hub_gates* (four BUFx4)                                               368.9
   clkbuf_0_fab_clk_hub_gates/Y (BUFx12_ASAP7_75t_SL)      2   20.8   29.8   28.1  397.0
   clkbuf_2_1__f_fab_clk_hub_gates/Y (BUFx12_ASAP7_75t_SL) 9   46.4   46.0   32.9  507.5
   clkbuf_leaf_4_fab_clk_hub_gates/Y (BUFx12_ASAP7_75t_SL) 16  26.6   39.1   79.2  586.7
   clk_gate_delay_270 to 272 (three BUFx4)                                         674.5
   u_hub/g_window[1].u_window/g_entry[0].u_gate/u_icg_9/GCLK                 17.7  692.2
   u_hub/g_window[1].u_window/g_entry[0].pc_stored[1]$_DFF_P_/CLK                  740.2

against 605 ps at the ungated allocator register it feeds. The tree stage balances the gated branch
with delay buffers at its root (four) and ahead of each gate copy (three here) on placement
parasitics, which time every clock wire on M5. The tree that the builder grows over the hub's 100 or
so gate copies has leaf nets of up to 336 um of global route for 9 to 17 gates
(``clknet_leaf_40_fab_clk_hub_gates``), which the router puts on M2 to M4 at about twice M5's
resistance, so the gated branch arrives about 100 ps later than balanced. Bounding the spread of
the gates' own tree, and balancing on the layers the nets take, is what remains of the clock
redesign. The trunk and H-tree now reach the slices' pins at 410 to 447 ps on global routes against
386 to 391 ps at the tree stage.

Detailed routing was not started: with setup at -180 ps on global routes the ECO could not close it,
and the session's time did not allow the four hours of detailed routing and ECO.
