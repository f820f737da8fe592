top-route-3: the top's ECO after routing, final stage, GDS and sign-off
======================================================================

Flow: ``make -o views-slice route-top TOP_CORES=8`` at commit 65f8cec, eight threads, on the routed
database of top-route-2 (its stages up to ``detail_route`` were kept, their inputs unchanged). Stages
``eco`` (flow/scripts/top_eco.tcl), ``final`` and the GDS merge with the slice's GDS of slice-route-3.
The slice's own ECO stamp was stale (eco.tcl had gained its useful-skew switch), so ``-o views-slice``
kept the slice as it was.

ECO
---

The ECO now runs in this order (5_3_eco.rpt, eco.log):

1. Tie fan-out (flow/scripts/top_eco_design.tcl). The routed top's worst slews (1.58 ns) were the data
   inputs of window registers that store a constant, 96 on each of the hub's two tie cells. Every load
   got a tie of its own: 133 TIELO and 96 TIEHI cells. The eight ties on port FIFO pins were held.
2. repair_design on the extracted parasitics: 137 slew and 4 capacitance violations, 87 buffers in 141
   nets, 2 cells resized.
3. Setup repair by threshold swap (flow/scripts/top_repair.tcl): 157 cells back to LVT, then eight
   rounds from -272.1 to -242.3 ps at SS, 4,093 cells to SLVT (19.8% of cells).
4. Hold repair in batches: 6,987 BUFx2_R for 2,569, 650, 150 and 90 endpoints under 10 ps, 40 of them
   limited by their setup slack.
5. Detailed placement of the 11,543 new and resized cells (others held), at most 9.2 um away.
6. Pin access before the end of the incremental global route (flow/scripts/top_eco_route.tcl), so that
   the guides meet each pin where the router will enter it. In top-route-2 the global route had placed
   the pins by the access points left in the database by the first routing, and the detailed route
   stopped on DRT-1231. This time no standard-cell pin lacked a preferred access point
   (5_3_eco_access.rpt), no DRT-1231 came, and the retry that the wrapper holds for it was not used.
7. Detailed routing of 19,465 nets (cells added 7,312, resized 4,231, removed 4)::

      iteration     0       1       2      3    4    5-6   7-8   9-10  11-12  13-15  16
      violations  58,307  14,190  12,375  882   88   66    13-12  7     2      1      0
      minutes       22      29      21     10    2    7 each  8, 1  4, 1   2, 0   2, 0, 0  1

   The router reached no violations at its 16th iteration, about 117 minutes in; the stage took
   7,907 s.

Final stage
-----------

flow/scripts/final.tcl (470 s), extracted parasitics at every corner, against the routed top before
the ECO (top-route-2)::

                            before the ECO               after the ECO
   slow    setup wns        -283.0 ps (2078 endpoints)   -252.6 ps (1152 endpoints)
   slow    hold  wns        -202.4 ps (314)               +22.1 ps
   typical setup wns         +15.5 ps                     +29.0 ps
   typical hold  wns        -170.3 ps (684)               +14.7 ps
   fast    setup wns        +164.5 ps                    +169.3 ps
   fast    hold  wns        -159.5 ps (1177)               +1.8 ps
   router markers            1                             0
   antenna nets              0                             0
   standard cells           93,325                       100,633
   hold buffers             12.89% of cell area          16.33% (limit 8%)
   SLVT cells               15.5%                        18.3% (limit 32%)

fab_clk at the top's own registers (6_final_clocks.rpt)::

   fab_clk  slow    sinks 11530  insertion min  646.1  max  868.6  mean  717.4 ps  skew 222.6 ps
   fab_clk  typical sinks 11530  insertion min  512.6  max  703.7  mean  573.2 ps  skew 191.2 ps
   fab_clk  fast    sinks 11530  insertion min  441.5  max  614.2  mean  495.2 ps  skew 172.7 ps

The ECO leaves the clock tree alone, so the spread of top-route-2 stays, and with it the SS setup miss.

Why the routed clock is slower than the tree stage timed it
-----------------------------------------------------------

Read from the routed database, 91% of the clock nets' 22,455 um of wire lies on M1 to M4 (M3 36%, M4
22%, M2 13%, M1 20% in pin access) and 7.5% on M5, while the tree stage timed every clock wire on M5
(``set_wire_rc -clock -layer M5``). The platform asks the global router for M4 to M7 on clock nets, but
the router applies a clock layer range only to clock nets with no register sink; every net that
reaches a register or clock gate (the leaves, and the hub's gated branch, whose nets run up to 320 um)
takes the signal layers. The global route's guides show the same split. A global route of the tree
stage's database with the clock range raised to M5-M7 moved only the non-leaf nets (M4 guides 25.4 to
10.4 mm, M6 2.1 to 15.9 mm, M2 and M3 unchanged) and doubled the overflow (572 to 1,124), so that is no
fix. The tree must be timed on the layers its leaves get, or its long leaf nets split.

Sign-off
--------

``signoff run signoff/amx_top.toml -j 10 --record`` at commit 2c16c36 (the bench of that commit),
started as the route finished.
It took 48 minutes on ten jobs, beside the flat timing, scan shift and CI runs (drc 2,890 s on 244
of the die's 1,218 windows, mutants 2,258 s). Verdict::

   SIGNOFF FAIL amx_top (not signed off): 20 passed; failed: routing, lvs, record; open: size, ir,
   slack, clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults

routing, lvs and record failed on one item each, the stale signoff/pending row ("nothing fails under
the pending row ...: remove the row"); the rows were removed afterwards, and ``signoff run
signoff/amx_top.toml --only routing,lvs,record --out build/signoff/top-recheck`` then passed all three
(routing 6 of 6, lvs 7 of 7, record 2 of 2). The run wrote the top's row of runs/signoff.csv. Worst path of each mode, corner and check (runs/top-route-3-paths.txt, written by
flow/path_excerpts.py)::

   func  SS setup    -252.6  fab_clk   u_hub/g_window[1].u_window/g_entry[3].pc_stored[3]$_DFF_P_ -> u_hub/u_allocator/credits[1]$_SDFF_PP0_
   func  SS hold      +22.1  fab_clk   u_hub/g_lane[6].hashed_addr[35]$_DFF_P_ -> u_hub/g_window[5].u_window/g_entry[4].cmd_stored[32]$_DFF_P_
   func  TT setup     +29.0
   func  TT hold      +14.7
   func  FF setup    +169.3
   func  FF hold       +1.8  fab_clk   u_column[1].u_port/in_cmd[31]$_DFF_P_ -> u_column[1].u_port/u_fifo/u_macro
   shift SS hold     -619.5  scan_clk  u_cfg_bridge/request_wdata[16]$_DFFE_PP_ -> u_cfg_bridge/acc_wdata[16]$_DFFE_PP_
   shift TT hold     -529.2  scan_clk  u_cfg_bridge/request_addr[13]$_DFFE_PP_ -> u_cfg_bridge/acc_addr[13]$_DFFE_PP_
   shift FF hold     -485.6  scan_clk  u_cfg_bridge/request_addr[13]$_DFFE_PP_ -> u_cfg_bridge/acc_addr[13]$_DFFE_PP_

The worst setup path, from the sign-off report at SS::

   launch  fab_clk via clk_hub_gates, the gated branch's tree (clkbuf_3_4_0 drives 76 fF, the leaf
           clkbuf_leaf_73 49 fF in 144 ps), three clk_gate_delay buffers and the entry's clock gate:
           pc_stored[3]/CLK at 831.7 ps
   data    21 cells, most of them in the allocator, 1,015.9 ps
   capture fab_clk via clk_root, clk_hub and five clk_delay_hub buffers to credits[1]/CLK at 625.8 ps
   slack   -252.6 ps

The tree stage balanced the gated branch against the ungated one with estimates on M5; routed, the
gated branch's long leaf nets sit on M2 to M4 and it arrives 206 ps later.

Open checks, each with its figure in signoff/pending::

   size         57,478 cells against 48,000 (buffers and ties aside)
   ir           8.50% on VDD, 6.17% on VSS against 2% (the grid of top-route-2; power-grid-1 has the fix)
   slack        setup -252.6 ps at SS; func output setup -120.3 ps (test_so_top[1]); shift hold -619.5 ps,
                shift output hold -463.9 ps
   clocks       port-register fab_clk spread 151.2 ps at SS against 50; scan_clk port skew 607.8 ps in
                shift against 500; clock slew 224.2 ps at TT on 201 pins against 60
   electrical   157 pins over 320 ps at SS (622 before the ECO), the worst on the scan_clk net to the
                pc_clk muxes (1.065 ns); 2 over 46.08 fF (48.15 fF)
   levels       the slice's own run is open on ir
   goals        bench commands per cycle 6.3415 against 6.4

Mutants at the top: 30 of 30 and 20 of 20 control caught with the bench of 2c16c36; the two survivors
of the earlier draw (the cfg bridge's ``!answer_seen`` and a slice's ``retire_frees``) are now caught.
