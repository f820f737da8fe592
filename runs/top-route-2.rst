top-route-2: the top's detailed route, ECO, final stage and GDS
===============================================================

Flow: ``make route-top TOP_CORES=8`` at commits 374a804 to b09a0cd, eight threads, on the kept
databases of top-cts-3 (tree) and top-route-1 (global route: their inputs were unchanged, so
flow/run_stages.py kept them). Stages ``detail_route`` (flow/scripts/top_detail_route.tcl around
detail_route.tcl), ``eco`` (flow/scripts/top_eco.tcl around eco.tcl), ``final`` and the GDS merge with
the slice's GDS of slice-route-3.

Detailed routing
----------------

top-route-1 had sat at one violation from the 16th to the 42nd iteration. The top's routing now stops
after twenty iterations (flow/scripts/top_route_limit.tcl), in its own stage and in the ECO. The
router repeated top-route-1 iteration for iteration::

   iteration 0   52,291   (20 min)
   iteration 1   12,579   (24 min)
   iteration 2   10,990   (18 min)
   iteration 3      694   (9 min)
   iteration 4       90
   iteration 5-7     58 at the lowest, about 4 min each
   iteration 9       16
   iteration 12       9
   iteration 14       6
   iteration 17-20    1

The router took 2 h 00 min (the stage, with pin access, antenna check, fill and extraction, 7,756 s).
The violation left is one short on M6 over the fourth port FIFO::

   violation type: Short
     srcs: net:u_column\[3\].u_port/read_addr\[2\] net:net39141
     bbox = (228.6130, 198.3360) - (228.8510, 198.3680) on Layer M6

No net broke an antenna rule (check_antennas, FLW-0071), so no repair round ran.

Timing after routing, extracted parasitics (5_2_route_slack.rpt, before the ECO)::

   slow    setup wns   -283.0 ps  tns  -164187.7 ps  failing endpoints 2078
   slow    hold  wns   -202.4 ps  tns    -7112.3 ps  failing endpoints 314
   fast    setup wns    164.5 ps  tns        0.0 ps  failing endpoints 0
   fast    hold  wns   -159.5 ps  tns   -36157.8 ps  failing endpoints 1177

After the tree (top-cts-3, placement parasitics, clock wires on M5) setup was -68.7 ps and hold
+13.7 / +9.8 ps. The worst setup path, read from the routed database with its SPEF at SS in a
session of its own (report_checks)::

   clock fab_clk network delay at u_hub/g_window[3].u_window/launch_entry[3]$_DFF_P_/CLK   727.6 ps
   ...
   u_hub/u_crossbar/_3090_/Y (OR4x1_ASAP7_75t_SL)   47.2 fF  slew 532.6 ps  139.0 ps
   u_slice5/slc_in_cmd[38] (amx_slice)                        wire    187.6 ps  arrival 1761.8 ps
   clock fab_clk network delay at u_slice5/fab_clk                                421.3 ps
   slack -283.0 ps

Two causes stand out. The hub's windows are clocked 306 ps after the slices' fab_clk pins: the
routed clock nets take whatever layer the router gives them, where the tree stage timed them on M5,
and the gated branch that was 129 ps late after the tree is now later still. And one crossbar OR4
drives a 47 fF wire to a slice pin with a slew of 532.6 ps: repair_design ran at global route, on route
estimates, and the ECO swaps threshold but does not buffer.

In shift mode the same spread gives a hold miss at SS on the slice scan outputs: test_so_slc[1] leaves
u_slice0 at 538.6 ps, and its output budget is set against the register at the mean scan_clk arrival
(sign-off's rule for port budgets), a hub window register at 730.3 ps, so hold misses by 199.7 ps.

ECO
---

The ECO stage did not finish in this run; three attempts stopped:

1. Signal 11 in ``sta::Properties::getProperty`` on a path pin, right after the repair's threshold
   swap (eight rounds at SS, -283.0 to -242.3 ps, 4,164 cells, SLVT 15.4% to 19.8%) and inside
   eco.tcl's second swap at a 30 ps margin. This was first taken for the swap walking paths through
   cells that it had already swapped (replace_cell renews their pins), and for the second attempt the
   top's swap walked a round's paths before it swapped; on a copy of the slice's routed database that
   version swapped the same 119 cells as vt_swap.tcl.
2. The same crash at the same place with the same figures, so the walk was not its cause. At the top
   the second swap is now left out: the repair's swap had not moved the worst slack in its last five
   rounds. Afterwards the crash was reproduced on the routed database with no swap at all: a session
   that only reads 5_2_route.odb with its SPEF at both corners, finds the 2,182 endpoints under 10 ps at
   SS and calls ``get_property $pin is_clock`` on each pin of their paths crashed the same way before
   its 200th path. The fault lies in reading path pins in a session of this size, not in the swap;
   which path or pin triggers it was not found. The rewritten walk was therefore dropped again, and
   flow/scripts/top_vt_swap.tcl now only leaves eco.tcl's second swap out at the top.
3. The hold batches then put in 6,970 BUFx2_R (rounds of 2,561, 648, 150 and 90 endpoints under
   10 ps; 40 limited by setup), and eco.tcl's useful-skew step stopped on ``invalid command name
   "NULL"``: it looks each register up in the database by its timing name, which fails for the top's
   names with brackets. The top now leaves that step out (``::eco_useful_skew``). In the fourth
   attempt the detailed placement and incremental global route passed, and the ECO's detailed route
   stopped 13 minutes in, at 38,514 violations in its first iteration, with
   ``[ERROR DRT-1231] Pin u_hub/u_rejoin/g_port[1].g_slot[21].tag[3]$_DFF_P_/D does not have access
   point``: a register beside the moved and added cells lost its pin access.

That leaves the ECO's detailed route, which the first iteration shows to be about as long as the
first routing, and its DRT-1231 stop, open. Because the ECO could not finish within this run's time,
the routed database before the ECO was taken on to the final stage and GDS in a work folder of its own
(``make final-top-preeco``, build/flow/amx_top_preeco), and sign-off judged that. It has the tree
stage's hold buffers (21,728) but no hold repair after routing.

Final stage on the routed database before the ECO
--------------------------------------------------

flow/scripts/final.tcl, extracted parasitics at every corner (6_final_slack.rpt)::

   slow    setup wns   -283.0 ps  tns  -164187.7 ps  failing endpoints 2078
   slow    hold  wns   -202.4 ps  tns    -7112.3 ps  failing endpoints 314
   typical setup wns     15.5 ps  tns        0.0 ps  failing endpoints 0
   typical hold  wns   -170.3 ps  tns   -20068.7 ps  failing endpoints 684
   fast    setup wns    164.5 ps  tns        0.0 ps  failing endpoints 0
   fast    hold  wns   -159.5 ps  tns   -36157.8 ps  failing endpoints 1177
   router markers 1 (from 5_2_route_drc.rpt), antenna nets 0
   standard cells 93325, 12289.8 um2
   hold buffers   21728, 1584.0 um2, 12.89% of standard-cell area (limit 8%)
   SLVT cells     14495, 15.5% of cells (limit 32%)

fab_clk at the top's own registers (6_final_clocks.rpt, mean of early and late arrival)::

   fab_clk  slow    sinks 11530  insertion min  646.8  max  869.8  mean  718.5 ps  skew 223.0 ps
   fab_clk  typical sinks 11530  insertion min  512.9  max  710.1  mean  574.1 ps  skew 197.2 ps
   fab_clk  fast    sinks 11530  insertion min  441.7  max  625.5  mean  495.9 ps  skew 183.8 ps

After the tree the same registers had 567.5 to 656.3 ps at SS (top-cts-3, clock wires timed on M5).
Routing added 80 to 210 ps and doubled the skew: the tree stage times clock wires on M5, and the
router gives the clock nets no layer of their own.

Sign-off of the routed top before its ECO
-----------------------------------------

``signoff run signoff/amx_top.toml -D top_run=amx_top_preeco -j 6 --out build/signoff/amx_top_preeco``
(no ``--record``, since these are not the figures of the top's final database). Results by check are in
the README's table and in signoff/pending. Worst path of each mode, corner and check
(runs/top-route-2-paths.txt, written by flow/path_excerpts.py from the run's timing reports)::

   func  SS setup    -283.0  fab_clk   u_hub/g_window[3].u_window/launch_entry[3]$_DFF_P_ -> u_slice5
   func  SS hold      -73.0  fab_clk   u_hub/g_window[6].u_window/g_entry[7].cmd_stored[25]$_DFF_P_ -> u_hub/g_window[6].u_window/g_entry[1].cmd_stored[20]$_DFF_P_
   func  TT setup     +15.5  fab_clk   u_hub/g_window[0].u_window/launch_entry[0]$_DFF_P_ -> u_slice5
   func  TT hold      -86.6  fab_clk   u_hub/g_lane[4].hashed_pc[0]$_DFF_P_ -> u_column[2].u_port/window_credits[2]$_SDFF_PP0_
   func  FF setup    +164.5  fab_clk   u_hub/g_window[0].u_window/launch_entry[0]$_DFF_P_ -> u_slice5
   func  FF hold     -102.9  fab_clk   cl_valid[2] -> u_column[2].u_port/in_valid$_SDFF_PP0_
   shift SS setup     +68.7  path      fab_rst_n -> u_fab_reset_sync/meta$_DFF_P_
   shift SS hold     -619.7  scan_clk  u_cfg_bridge/request_wdata[16]$_DFFE_PP_ -> u_cfg_bridge/acc_wdata[16]$_DFFE_PP_
   shift TT setup    +171.3  path      fab_rst_n -> u_fab_reset_sync/meta$_DFF_P_
   shift TT hold     -528.9  scan_clk  u_cfg_bridge/request_addr[13]$_DFFE_PP_ -> u_cfg_bridge/acc_addr[13]$_DFFE_PP_
   shift FF setup    +231.9  path      fab_rst_n -> u_fab_reset_sync/meta$_DFF_P_
   shift FF hold     -485.5  scan_clk  u_cfg_bridge/request_addr[13]$_DFFE_PP_ -> u_cfg_bridge/acc_addr[13]$_DFFE_PP_

The run took 74 minutes on six cores (drc 4,188 s on 244 of the die's 1,218 windows, mutants 3,823 s).
Its verdict::

   SIGNOFF FAIL amx_top (not signed off): 5 passed; failed: gatesim, equiv, rtl, structure, crossings,
   placement, macros, grid, antenna, power, drc, corners, parasitics, sdc, constrained, exceptions;
   open: size, routing, ir, lvs, slack, clocks, electrical, levels, goals, record

Every check under "failed" failed on one item only, the stale signoff/pending row that this run showed
to be no longer needed ("nothing fails under the pending row ...: remove the row"); all their other
items passed, and the rows were removed afterwards. The run was not repeated without them. The open
checks, each with its figure in signoff/pending:

   size         57,478 cells against 48,000
   routing      1 short on M6 (net39141 to u_column[3].u_port/read_addr[2], 228.732 198.352 um)
   lvs          the same short
   ir           8.49% on VDD, 6.14% on VSS against 2%
   slack        setup -283.0 ps at SS; hold func -73.0 / -86.6 / -102.9 ps, shift -619.7 ps
   clocks       port-register fab_clk spread 151.3 ps at SS against 50; clock slew 221.4 ps at TT
   electrical   622 pins over the 320 ps slew limit at SS, 3 over 46.08 fF
   levels       the slice's own run is open on ir
   goals        bench commands per cycle 6.3415 against 6.4
   record       no amx_top row in runs/signoff.csv (this run was not recorded)

Mutants at the top: 2 of 2 items passed; the survivors it lists are the cfg bridge's ``!answer_seen``
stuck at 1 (reg_ack) and a slice's ``retire_frees`` stuck at 0, both already listed in the README.

Static drop at the port FIFOs
-----------------------------

Sign-off's drop analysis puts the worst VDD drop (8.49%, 59.4 mV) inside the first port FIFO and the
worst VSS drop (6.14%) inside the third. Read from the routed database, the supply shapes over the
first FIFO (6.08 um wide) are, for VDD, one M5 strap with 11 V4 cuts to the FIFO's M4 pins, four
M5-M6 via arrays and M6, and no M7, M8 or M9; for VSS an M7, M8 and M9 stack as well. The top's grid
(flow/scripts/top_pdn.tcl) gives the FIFOs only an M4-M5 connection, and the M5 straps' 5.4 um pitch
puts one VDD strap over a FIFO. A macro grid with straps of its own over the FIFOs is the likely fix;
it was not tried.

Review 11: the congestion strip
-------------------------------

top-route-1 found 532 global-route overflows in a strip at x 222 to 230 um and did not find their
cause. Read again against the floorplan (5_1_grt.odb, 5_1_grt_congestion.rpt), this run finds:

* 282 of the 356 congestion boxes lie on the fourth port FIFO itself (u_column[3], x 223.45 to
  229.53 um, y 190.08 to 206.88 um), the rest just below it down to the slice row. All but four are
  horizontal.
* The FIFO's abstract obstructs M1 to M4, so over 16.8 um of the 59.4 um north strip only M6 (and
  M5, M7 vertical) crosses it; the signal layers stop at M7 (the specification's routing limit).
* 1,506 nets with pins in the north strip cross x = 226 um, against 859 at x = 351 um, where the fifth
  FIFO stands at the mirrored place and nothing overflows. The hub's cells spread over x 90 to 480 um
  at 28 to 48% density, with window 3's clock gates at x 220 um, so the hub's west half and its links
  to the first four columns cross the strip exactly where the FIFO takes the low layers.

The fix is a floorplan one and is not made in this run: keep the FIFO out of the hub's crossing (a
place for it away from the hub, or the hub held east of it by a region), which reruns the top from its
floorplan.

Not done in this run
--------------------

* repair_design after routing, and a tree that is timed on the layers the router gives the clock nets;
  both are what the setup and hold misses above point to.
