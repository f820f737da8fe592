slice-route-1: the slice routed, with a timing ECO
==================================================

Flow: the slice as built by ``make cts-slice`` at commit 1b70a44 (slice-cts-1's stages, with the
constraint and sign-off changes then in the checkout), then the new stages of ``make route-slice``
and ``make views-slice``: global route with repair at SS and FF (flow/scripts/global_route.tcl),
detailed route and fill (detail_route.tcl), extraction and a scripted ECO (eco.tcl), the final
database, netlists, SPEF and reports (final.tcl), the GDS by ORFS's own merge, and one Liberty view
per corner (slice_view.tcl). Eight threads. Timing is the project's SDC in flow mode with 5% OCV,
10% on the SRAMs and OpenRCX parasitics from the platform's rules, unless a line says global route.

Global route
------------

The first global route did not converge. Fifty rounds of rip-up left an overflow, and the router then
dropped the clock nets' spacing rules in batches and started fifty rounds again::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_lookup\/u_state\/g_table_way\[3\].g_bucket\[2\].generation_clk

The tree builder gives the root net of every gated branch a double-spacing rule, 604 nets in this
slice. With the rules taken off before routing, the same placement routed in 9 seconds with no
overflow, so the stage now routes clock nets at the default rule::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              174143         73965           42.47%             0 /  0 /  0
   M3              258013        116041           44.97%             0 /  0 /  0
   M4              197471         45622           23.10%             0 /  0 /  0
   M5              191127         22237           11.63%             0 /  0 /  0
   Total           820754        257865           31.42%             0 /  0 /  0

On global-route parasitics 897 endpoints missed setup by up to 44.2 ps, and repair_timing closed them
with 53 resized cells (46 Vt swaps). Hold repair to 10 ps added 90 buffers. The stage ended at
+0.1 ps setup (SS) and +10.0 ps hold (FF), with no antenna violation. The kit's technology LEF has no
antenna rules and no diode cell, so every antenna check here and in sign-off has nothing to judge.

Detailed route and extraction
-----------------------------

The router reached zero violations in eight iterations (10,517, 1,781, 1,400, 91, 16, 15, 15, 0) and
took 23.5 minutes. Extraction then read much worse setup than global route had::

   slow    setup wns    -42.2 ps  tns     -520.0 ps  failing endpoints 131
   fast    hold  wns      4.8 ps  tns        0.0 ps  failing endpoints 0

The worst path runs from the retire FIFO through the retire match, where two placement buffers drive
24 and 43 loads. Global-route parasitics had read the slice about 40 ps optimistic at SS.

ECO
---

The ECO reads the routed database and the SPEF that the detailed-route stage wrote after saving it,
since extraction rewrites the wires it reads. Round one repaired setup to 0 and hold to 10 ps at both
corners, on SPEF parasitics for untouched nets and global routes for changed ones, then locked every
unchanged cell, legalized, destroyed the wires of the 436 changed nets and routed again::

   cells added 152, resized 54, removed 0; nets rerouted 436

It came out at -5.4 ps (SS, 11 endpoints) after extraction, because the rerouted nets were again
read optimistic. A setup margin of 20 ps then stopped repair five times on one net of 57 loads,
with and without rebuffering, cloning, a fresh global route and the net under dont_touch::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_lookup/u_state/place2180/Y' and net 'u_lookup/u_state/net2180' at grid (36195, 27645): found route to 1 pins, expected 57

A margin of 10 ps did not reach that net and is the one kept.

Round two (setup margin 10 ps) repaired 486 endpoints with 93 resized cells (79 Vt swaps) and two
clones, added 151 hold buffers, and rerouted to zero violations::

   cells added 154, resized 84, removed 0; nets rerouted 581

Extraction then left one endpoint, the retire match, 15.2 ps short at SS. All eleven endpoints of
round one were closed::

   slow    setup wns    -15.2 ps  tns      -15.2 ps  failing endpoints 1
   slow    hold  wns     23.3 ps  tns        0.0 ps  failing endpoints 0
   typical setup wns    184.6 ps  tns        0.0 ps  failing endpoints 0
   typical hold  wns     12.6 ps  tns        0.0 ps  failing endpoints 0
   fast    setup wns    220.2 ps  tns        0.0 ps  failing endpoints 0
   fast    hold  wns      4.7 ps  tns        0.0 ps  failing endpoints 0

The worst setup path at SS is the same logic that was worst after the tree. The retire FIFO's read
address selects the head word, and its generation is compared and decoded into the match register
in the cycle of the pop, through two placement buffers that fan out to 67 loads::

   Startpoint: u_retire_fifo/rd_addr[1]$_SDFFE_PP0P_
   Endpoint: u_lookup/u_state/retire_match$_SDFF_PP0_
     u_lookup/u_state/place1672/Y (BUFx5_ASAP7_75t_SL)        784.0
                                 -15.2   slack (VIOLATED)

Round two's repair_timing ended with this endpoint the only one short of its 10 ps margin (+6.7 ps
on its estimate), and extraction read it 22 ps worse. The path needs a register stage between the FIFO head and the compare, or the head word registered at
the pop, which is an RTL change. The worst hold path at every corner is a pin register feeding an
ingress queue entry (4.7 ps at FF, 12.6 at TT, 23.3 at SS), inside the 5 to 10 ps that the slice keeps
for flat timing::

   Startpoint: in_cmd[33]$_DFF_P_
   Endpoint: u_lookup/u_queue/g_entry[3].cmd[54]$_DFF_P_
                                   4.7   slack (MET)

The worst pc_clk paths have 417.7 ps of setup (SS) and 10.0 ps of hold (FF).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Global route
     - Routed
     - ECO round one
     - ECO round two (kept)
   * - setup WNS, SS
     - 0
     - +0.1 ps (estimate)
     - -42.2 ps
     - -5.4 ps
     - -15.2 ps
   * - setup TNS, SS
     - 0
     - 0
     - -520.0 ps, 131 endpoints
     - -30.5 ps, 11 endpoints
     - -15.2 ps, 1 endpoint
   * - hold WNS, FF
     - 0, with 5 to 10 ps kept
     - +10.0 ps (estimate)
     - +4.8 ps
     - +4.8 ps
     - +4.7 ps
   * - hold buffers
     - 8% of cell area
     - 6.26%
     - 6.26%
     - 6.52%
     - 6.52% (3,482 cells, 253.8 um2)
   * - SLVT cells
     - 32%
     - 19.5%
     - 19.5%
     - 19.5%
     - 19.7%
   * - overflow
     - 0
     - 0
     -
     -
     -
   * - router markers, antenna nets
     - 0
     -
     - 0, 0
     - 0, 0
     - 0, 0

Standard cells (fill, decap and taps left out) number 25,965 in 3,894.8 um2, and the design area
is 4,873 um2 at 59% utilization. Clock insertion at the register pins after extraction, at SS: fab_clk
209.8 to 248.8 ps with 39.0 ps of skew, pc_clk 145.0 to 163.2 ps with 18.1 ps. Run time on eight
threads: global route 170 s, detailed route 1,653 s, ECO 1,056 s (803 s for round one), final 128 s,
GDS 7 s and the three views 82 s. The routed abstract LEF equals the placed one byte for byte, so the
top needs no new abstract.

Sign-off
--------

``signoff run signoff/amx_slice.toml --out build/signoff/slice-1 -j 8`` on the kept database. Bench,
coverage, gate-level simulation on the synthesized and final netlists, equivalence, crossings,
placement, macros, grid, routing (the router's checker afresh, opens, shorts), DRC, LVS, corners,
parasitics and the SDC checks found nothing. Hold passed in both modes. These items failed::

   fail setup/func/SS: -0.015155 ns (at least 0), u_retire_fifo/rd_addr[1]$_SDFFE_PP0P_/QN to u_lookup/u_state/retire_match$_SDFF_PP0_/D; 1 of 10165 endpoints miss, by 0.01516 ns in all
   fail slew/func/TT: 89.736 ps (at most 60), u_status/idle$_SDFF_PP0_/CLK; 3 of 4834 pins over
   fail slew/shift/TT: 89.736 ps (at most 60), u_status/idle$_SDFF_PP0_/CLK; 3 of 4834 pins over
   fail port_buffers: 1 ports meet logic with no buffer or pad between: test_si[1]
   fail drop/VDD: 1.2096 % (at most 1), 8.47 mV at u_lookup/u_pipe/u_wr_way0/u_macro (55.318, 126.24)
   fail drop/VSS: 1.3264 % (at most 1), 9.29 mV at u_lookup/u_pipe/u_wr_way0/u_macro (55.318, 126.24)
   fail all: 60 % (at least 85), 18 of 30 caught (0 others proved equivalent, 1 set aside)
   error run: runs/signoff.csv has no row for amx_slice: run once with --record, and commit it
   SIGNOFF FAIL amx_slice (not signed off)

Sign-off's setup figure equals the final stage's to 0.1 ps, and it reads hold at +4.7 ps. The
mutant score and the missing record row are the bench's and the integration's. The clock-pin slew comes from the tree
stage and the unbuffered scan input from the placement stages. The drop peaks at the write-table
SRAM u_wr_way0 on the slice's own grid. None of the three is a routing matter. The first run of the
command, on round one's database, also failed max slew on 7 to 29 pins of one net in the retire
match (323 to 339 ps against 320), which round two's resizing removed. Most checks also failed on
pending rows under which nothing fails any more.

Not checked: flat timing with the top, whose tree is not built, and the top's use of the three
views, which were written but not yet read. The routing, ECO and final scripts serve both levels but
have run only on the slice. The
picture (slice-route-1.png) shows the cell outlines, the SRAM keep-outs and the M4 and M5 pins of the
routed DEF; the image script draws no wiring layers.
