top-route-7: the top rebuilt with its shift constraints by domain, the rows clear of the starved rails and the chains in leaf order
====================================================================================================================================

Flow: ``python3 flow/run_stages.py amx_top detail_route`` from synthesis, in a worktree of 2bc7a41
whose build/ links to the machine's build folder, eight threads to global route and fourteen for
detailed routing (restarted at that stage boundary). Stage times: synthesis 268 s, floorplan 24 s,
grid 408 s, scan swap 27 s, global placement 1,660 s, stitch 146 s, detailed placement 645 s, tree
2,404 s, global route 1,268 s. Against top-route-5 (same RTL and slice views) three things changed:

* the constraints (0a1f042, 97ceb9d): the flow mode gives test_se no budget, and shift mode times
  each domain on its own scan clock (shift-domains-1);
* the rows stop three rows from a macro's north and south edges (6cb2a85, ir-band-1), which takes
  39,712 sites (1.2%) from placement;
* the tree stage stitches the top's chains again leaf by leaf and then repairs slew and
  capacitance (2bc7a41), as top-cts-9 tried without the repair.

Tree stage::

   [INFO FLW-0092] 11618 scan flops re-stitched leaf by leaf, leaf changes along the chains 9286 to 3411
   [INFO RSZ-0038] Inserted 57 buffers in 29 nets.
   hold round 0: 2856 endpoints under 10.0 ps, 2856 given 8676 buffers of BUFx2_ASAP7_75t_R, 0 limited by setup, 0 ports left
   hold round 1: 59 endpoints under 10.0 ps, 59 given 59 buffers of BUFx2_ASAP7_75t_R, 0 limited by setup, 0 ports left

The repair after the re-stitch resized 17 cells and put 57 buffers on 29 nets, and the tree stage's
setup came out where it was without the re-stitch (-62.8 ps against -63.6 ps), where top-cts-9 lost
66 ps to one long hop. The scan hops grew from 22.7 to 49.3 mm of Manhattan length.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5
     - top-route-7
   * - hold buffers after the tree stage
     - 16,741, 1,220.4 um2, 9.73% (counted by name)
     - 8,735, 636.8 um2, 5.33%
   * - setup after the tree's repair, SS
     - -63.6 ps (163)
     - -62.8 ps (187)
   * - fab_clk across the hierarchy at the tree stage, SS
     - 561.8 to 652.7 ps (90.8 ps)
     - 562.1 to 650.7 ps (88.6 ps)
   * - global-route overflow
     - 0
     - 0
   * - top registers on global routes, SS
     - 603.0 to 724.5 ps (121.5 ps)
     - 606.6 to 704.2 ps (97.6 ps)
   * - slices' fab_clk pins on global routes, SS
     - 391.8 to 407.5 ps
     - 395.2 to 414.0 ps
   * - setup on global routes, SS
     - -144.2 ps (421)
     - -144.5 ps (413)
   * - hold on global routes, SS / FF
     - +2.4 / -32.1 ps (9)
     - +4.6 / -18.3 ps (30)
   * - hold buffers on global routes
     - 10.03% of 12,171.4 um2
     - 5.51% of 11,547.4 um2

The hold buffers fall by 48% and stay under the 8% limit through global route, with setup where it
was. The worst setup path still starts in the hub's window registers
(u_hub/g_window[7].u_window/g_entry[3].pc_stored[1], -144.5 ps), the spread of the class 1 item.

Picture: runs/top-route-7.png, the tree stage's database (cells in green, the slices hatched),
made by flow/layout_image.py from 4_cts.def.

Detailed routing (fourteen threads, 7,104 s) converged to zero violations at its ninth iteration,
against top-route-5's 41,530 / 10,645 / 9,363 / 461 / 46 / 2 / 2 / 0::

   iteration    0       1       2      3     4    5    6    7    8
   violations   44,603  12,255  11,026 862   165  15   11   11   0

and no net breaks the antenna rule. The stage's own extraction and report (5_2_route_slack.rpt and
5_2_route_cells.rpt, flow mode), against top-route-5's routed database::

   top-route-7   slow setup -222.0 ps (966)   slow hold -15.2 ps (5)   fast hold -22.5 ps (63)   hold buffers 8,735, 5.51%
   top-route-5   slow setup -211.8 ps (771)   slow hold   0.0 ps (0)   fast hold -31.5 ps (40)   hold buffers 16,741, 10.03%

Setup on the extracted routes reads 10.2 ps worse than top-route-5's, on more endpoints. The
picture runs/top-route-7-routed.png shows the routed database, wires on M2 to M7 (from a DEF
written out of 5_2_route.odb).

The ECO (``make route-top TOP_CORES=14``, the files of d73f4d2) ran its repairs on the extraction
and was stopped in its detailed routing. Its own report before the edits, one mode for each corner's
shift scene::

   slow        setup wns -222.0 ps  failing endpoints 966     hold wns -15.2 ps  failing endpoints 5
   slow_shift  setup wns   61.0 ps  failing endpoints 0       hold wns  -9.6 ps  failing endpoints 1
   fast        setup wns  195.5 ps  failing endpoints 0       hold wns -22.2 ps  failing endpoints 77
   fast_shift  setup wns  205.5 ps  failing endpoints 0       hold wns -22.2 ps  failing endpoints 18

Shift hold, which missed by -152.2 ps (85 endpoints) in top-route-5's ECO, is down to -9.6 ps on one
endpoint at SS. The repairs: ``repair_design`` with margins put 384 buffers on 343 nets (356 slew and
4 capacitance violations), threshold swaps took 2,345 cells to SLVT and the worst setup on the edited
nets' global routes from -200.1 to -155.0 ps (476 endpoints under 10 ps after eight rounds), and hold
repair in both modes added 414 buffers. The second ``repair_design`` found 78 slew and 4 capacitance
violations and changed nothing. 81,983 nets kept their wires and 729 were routed again::

   [ERROR DRT-1231] Pin u_hub/g_window\[2\].u_window/g_entry\[4\].cmd_stored\[48\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0103] detailed routing stopped with DRT-1231 on ..., routing again (attempt 1)
   [INFO DRT-0199]   Number of violations = 34002.

The router stopped at 80% of its first iteration (15,154 violations) on a pin that pin access had
given a preferred access point, and the script's second attempt started from that partly routed
state and ended its first iteration at 34,002 violations. A full detailed route of this top (above)
had 44,603 after its first iteration and needed nine, about 13 minutes each; the ECO's took about
20 minutes each. The second iteration stood at 27,621 at its half when the ECO was stopped
(09:28), since its routing could not end early enough for a sign-off run in the session. Its
unrouted database was kept outside the repository. Whether the router's first pass gains anything
from the kept wires, when every net still carries a guide from the incremental global route, was not
read.

The routed database before the ECO was then finished (``make route-top-preeco TOP_CORES=12``,
build/flow/amx_top_preeco, 15 minutes for the final stage and GDS) and judged by sign-off (below).
make scan-shift must read this top from the tree stage on (SCAN_STAGE=6_final with that database),
since the placed database holds the chains in their first order.

Sign-off of the routed database before the ECO, with the files of d73f4d2 (``signoff run
signoff/amx_top.toml -D top_run=amx_top_preeco -j 12 --record``, 6,272 s, beside the side runs
below and the slice experiment slice-cts-2)::

   FAIL  ir           2 of 3 items passed, 1986 s
         fail pending/*: nothing fails under the pending row amx_top:ir: remove the row
   OPEN  slack        29 of 36 items passed, 1312 s
         fail setup/func/SS: -0.22196 ns (at least 0), u_hub/g_lane[3].hashed_pc[2]$_DFF_P_/QN to u_hub/u_rejoin/mark_valid[0]$_SDFF_PP0_/D; 965 of 24803 endpoints miss
         fail hold/func/FF: -0.022498 ns (at least 0), u_hub/g_window[1].u_window/entry_older[30]$_SDFFCE_PN0P_/QN to u_hub/g_window[1].u_window/entry_older[29]$_SDFFCE_PN0P_/SI; 62 of 24713 endpoints miss
         fail hold/shift/SS: -0.01523 ns (at least 0), u_column[6].u_port/in_cmd[40]$_DFF_P_/QN to u_hub/u_rejoin/g_port[4].g_slot[28].tag[5]$_DFF_P_/SI; 6 of 24785 endpoints miss
   OPEN  electrical   0 of 13 items passed, 1297 s
         fail slew/func/SS: 206 pins over; worst u_hub/u_crossbar/_5541_/Y 0.427 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst u_hub/u_crossbar/_5198_/Y 46.68 fF (at most 46.08)
   OPEN  clocks       13 of 16 items passed, 6268 s
         fail port_skew/func/SS/fab_clk: 0.06919 ns (at most 0.05), u_column[6].u_port/in_valid$_SDFF_PP0_/CLK at 0.5763, mean 0.6455; 9 of 480 port registers over
         fail slew/func/TT: 133.42 ps (at most 60), u_column[7].u_port/wr_ptr[4]$_SDFF_PP0_/CLK; 58 of 11618 pins over
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row amx_top:record: remove the row
   SIGNOFF FAIL amx_top (not signed off): 24 passed; failed: ir, record; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

The static drop now meets the top's 2.4% budget, at 2.05% on VDD and 1.71% on VSS (the tool's
VDD.log and VSS.log), the figures that ir-band-1 read on its edited copy, so the rows' new end three
rows from each macro edge fixed the band beside the slice row. The record item passes too: the
slice's run folder was whole this time, each slice counted with its 38.28 mW, and the top reads
393.28 mW. Both items failed only because their pending rows were still listed, and both rows are
removed. Every other check passed (routing, lvs, drc on 244 of 1,218 windows, equivalence, rtl,
gate-level simulation, power, sdc, constrained, exceptions, levels).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5 (release-1.0)
     - top-route-7
   * - setup SS
     - -211.8 ps (771)
     - -222.0 ps (965)
   * - func hold SS / TT / FF
     - met / -7.5 / -31.5 ps
     - -15.2 / -13.3 / -22.5 ps (5 / 17 / 62)
   * - shift hold SS / TT / FF
     - -133.4 / -73.9 / -31.7 ps (85 / 87 / 128)
     - -15.2 / -13.3 / -22.5 ps (6 / 17 / 67)
   * - slew over 320 ps, SS / TT / FF
     - 144 / 1 / 1 pins
     - 206 / 34 / 29 pins
   * - capacitance
     - 1 output at 48.0 fF
     - 1 output at 46.68 fF
   * - port-register fab_clk spread, SS
     - 61.1 ps (2 of 480 over)
     - 69.2 ps (9 of 480 over)
   * - clock slew at TT
     - 175.8 ps (28 pins)
     - 133.4 ps (58 pins)
   * - static drop VDD / VSS
     - 4.07% / 7.67%
     - 2.05% / 1.71%
   * - hold buffers
     - 10.03%
     - 5.51%
   * - power
     - 394.02 mW
     - 393.28 mW

Shift hold falls from -133.4 ps to the functional mode's own figures, since its worst paths are now
the same scan hops as in func (a port FIFO's register into a rejoin tag's scan input, and
neighbouring hub window entries). Of the 206 slew pins at SS, 60 are clock-gate enable and
scan-enable pins of the hub's window entries (up to 423.1 ps, and the only ones over at TT and FF);
the rest sit in the hub's crossbar, rejoin and window logic. The flow repairs slew on estimates and
the routed nets come out slower; the ECO, which repairs on the extraction with a margin, found 356
slew and 4 capacitance violations on this database but did not finish routing.

Side runs on the same database: hold-buffers (top 5.51%, slice 7.29%, both pass), metrics-5,
scan-shift-7 (72 of 72 chains), views-3 and flat-timing-6.

The shift constraints were changed afterwards so that flat timing can trace a register's clock pin
inside a slice back to its scan clock (constraints/amx_top_scan.sdc: where a net has no driver, the
walk goes on out of the slice through the block pin of its port). The sign-off's own timing is
hierarchical and never takes that step. ``signoff run signoff/amx_top.toml -D
top_run=amx_top_preeco --only slack -j 4`` with the changed file, on the same database, gave the
same seven misses with the same worst paths and endpoint counts (997 s).
