release-1.0: sign-off of the released databases
===============================================

Release 1.0 hands off the routed top of top-route-5 before its ECO (build/flow/amx_top_preeco) and
the routed slice of slice-route-6. The top's ECO did not finish its detailed routing
(top-route-6), so the release is made from the best routed database, and the design is not signed
off.

Runs, from a clean clone of 255bd4c at /work/release-1.0 whose build/ was linked to the machine's
build folder, so that every stage whose inputs' content matched its stamp was kept (the clone's
own log shows each stage of both levels as "inputs unchanged, kept", and
"amx_top_preeco final: inputs unchanged"):

* ``make -j2 -O signoff SIGNOFF_FLAGS="--record -j 5"``: both levels' whole sign-off, side by side;
* beside it, with folders of their own, ``signoff run signoff/amx_slice.toml --release -j 2 --out
  build/signoff/amx_slice-release`` and ``signoff run signoff/amx_top.toml -D top_run=amx_top_preeco
  --release -j 4 --out build/signoff/amx_top-release``. The tool refuses ``--release`` together with
  ``--record`` ("CI and releases compare figures with the record; write it in a run of your own"),
  so a first try with both flags stopped after 16 s and the record is written by the first run.

The commits after 255bd4c up to the release change records, docs, the wording of the pending list
and, in the Makefile, only the order of the two sign-off runs (the top after the slice, for the
levels failure below); the figures of the README's table come from these runs.

amx_slice, ``make signoff`` (slice-route-6)
-------------------------------------------

SIGNOFF PASS, 28 checks passed. The tool's lines, notes cut off::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  lvs          7 of 7 items passed, 263 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  macros       7 of 7 items passed, 491 s
   PASS  parasitics   3 of 3 items passed, 530 s
   PASS  electrical   13 of 13 items passed, 531 s
   PASS  slack        36 of 36 items passed, 534 s
   PASS  corners      11 of 11 items passed, 534 s
   PASS  crossings    6 of 6 items passed, 541 s
   PASS  exceptions   3 of 3 items passed, 1037 s
   PASS  clocks       13 of 13 items passed, 1038 s
   PASS  constrained  19 of 19 items passed, 1038 s
   PASS  sdc          23 of 23 items passed, 1039 s
   PASS  routing      6 of 6 items passed, 1752 s
   PASS  bench        16 of 16 items passed, 2141 s
   PASS  coverage     3 of 3 items passed, 2154 s
   PASS  power        4 of 4 items passed, 2222 s
   PASS  rtl          6 of 6 items passed, 2535 s
   PASS  ir           2 of 2 items passed, 2598 s
   PASS  drc          3 of 3 items passed, 2694 s
   PASS  gatesim      24 of 24 items passed, 2842 s
   PASS  mutants      2 of 2 items passed, 3036 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_commands_per_cycle=6.394 bench_ack_latency_cycles=12 bench_random_commands_per_cycle=5.4633 synth_cells=20935 die_area_um2=8463.2 core_area_um2=8247.3 cell_area_um2=3919.4 wire_length_um=1.5514e+05 power_mw=38.282 period_ns=1 setup_slack_ns=0.006135 hold_slack_ns=0.005203 timed_endpoints=20600 exceptions=12 excepted_endpoints=254 max_delays_ns=1.4
   SIGNOFF PASS amx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

amx_slice, ``signoff run signoff/amx_slice.toml --release`` (beside the first, -j 2)
------------------------------------------------------------------------------------

SIGNOFF PASS, 29 checks passed (the record item compares the figures with runs/signoff.csv and
passes), 5,236 s::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  lvs          7 of 7 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  crossings    6 of 6 items passed, 197 s
   PASS  routing      6 of 6 items passed, 1542 s
   PASS  parasitics   3 of 3 items passed, 3120 s
   PASS  electrical   13 of 13 items passed, 3120 s
   PASS  slack        36 of 36 items passed, 3121 s
   PASS  corners      11 of 11 items passed, 3121 s
   PASS  macros       7 of 7 items passed, 3171 s
   PASS  power        4 of 4 items passed, 3272 s
   PASS  ir           2 of 2 items passed, 3368 s
   PASS  coverage     3 of 3 items passed, 3375 s
   PASS  bench        16 of 16 items passed, 3764 s
   PASS  exceptions   3 of 3 items passed, 3766 s
   PASS  constrained  19 of 19 items passed, 3766 s
   PASS  clocks       13 of 13 items passed, 3766 s
   PASS  sdc          23 of 23 items passed, 3767 s
   PASS  rtl          6 of 6 items passed, 4335 s
   PASS  drc          3 of 3 items passed, 4462 s
   PASS  gatesim      24 of 24 items passed, 4762 s
   PASS  mutants      2 of 2 items passed, 5228 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_commands_per_cycle=6.394 bench_ack_latency_cycles=12 bench_random_commands_per_cycle=5.4633 synth_cells=20935 die_area_um2=8463.2 core_area_um2=8247.3 cell_area_um2=3919.4 wire_length_um=1.5514e+05 power_mw=38.282 period_ns=1 setup_slack_ns=0.006135 hold_slack_ns=0.005203 timed_endpoints=20600 exceptions=12 excepted_endpoints=254 max_delays_ns=1.4
   SIGNOFF PASS amx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rc 0 elapsed 5236 s

amx_top, ``make signoff`` (top-route-5 before its ECO, ``-D top_run=amx_top_preeco``)
-------------------------------------------------------------------------------------

SIGNOFF FAIL, 11,526 s for the whole target (both levels). The tool's lines, with the pending rows
that it echoes and its notes cut off::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 113 s
   PASS  size         2 of 2 items passed, 133 s
   PASS  placement    4 of 4 items passed, 204 s
   PASS  structure    6 of 6 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 442 s
   PASS  grid         7 of 7 items passed, 497 s
   PASS  crossings    8 of 8 items passed, 572 s
   PASS  coverage     3 of 3 items passed, 1649 s
   OPEN  electrical   1 of 13 items passed, 2372 s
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
   PASS  parasitics   3 of 3 items passed, 2377 s
   OPEN  slack        30 of 36 items passed, 2384 s
           fail setup/func/SS: -0.21183 ns (at least 0), u_hub/g_window[7].u_window/launch_entry[5]$_DFF_P_/QN to u_slice7/slc_in_cmd[32]; 771 of 24834 endpoints miss, by 41.9 ns in all
           fail hold/func/TT: -0.007509 ns (at least 0), u_cfg_bridge/acc_wdata[9]$_DFFE_PP_/QN to u_hub/u_regfile/masks[154]$_SDFFE_PP0P_/SI; 2 of 24744 endpoints miss, by 0.008726 ns in all
           fail hold/func/FF: -0.031454 ns (at least 0), u_column[7].u_port/in_cmd[14]$_DFF_P_/QN to u_column[7].u_port/u_fifo/u_macro/wdata_in[14]; 40 of 24744 endpoints miss, by 0.1661 ns in all
           fail hold/shift/SS: -0.13342 ns (at least 0), reg_addr[3] to u_cfg_bridge/request_addr[3]$_DFFE_PP_/D; 85 of 24816 endpoints miss, by 9.298 ns in all
           fail hold/shift/TT: -0.073882 ns (at least 0), reg_addr[3] to u_cfg_bridge/request_addr[3]$_DFFE_PP_/D; 87 of 24816 endpoints miss, by 4.749 ns in all
           fail hold/shift/FF: -0.031696 ns (at least 0), reg_addr[3] to u_cfg_bridge/request_addr[3]$_DFFE_PP_/D; 128 of 24816 endpoints miss, by 1.732 ns in all
   PASS  corners      11 of 11 items passed, 2386 s
   PASS  macros       11 of 11 items passed, 2518 s
   PASS  bench        25 of 25 items passed, 2527 s
   PASS  lvs          7 of 7 items passed, 2550 s
   PASS  power        12 of 12 items passed, 2623 s
   OPEN  ir           0 of 2 items passed, 4291 s
           fail drop/VDD: 3.9563 % (at most 2.4), 27.7 mV at place11901 (244.458, 149.31)
           fail drop/VSS: 7.5601 % (at most 2.4), 52.9 mV at clk_leaf_3 (253.854, 149.58)
   FAIL  rtl          4 of 6 items passed, 5177 s
           fail outputs: 8 of 730 outputs differ from the RTL: cl_ack_valid[0], cl_ack_valid[1], cl_ack_valid[2], cl_ack_valid[3], cl_ack_valid[4] and 3 more
           error registers: 72 of 11618 registers' next states are undecided, with differences elsewhere: u_hub.g_lane[0].hashed_bucket[0], u_hub.g_lane[0].hashed_bucket[1], u_hub.g_lane[0].hashed_bucket[2], u_hub.g_lane[0].hashed_bucket[3], u_hub.g_lane[0].hashed_bucket[4] and 67 more
   PASS  gatesim      24 of 24 items passed, 6861 s
   PASS  exceptions   3 of 3 items passed, 7267 s
   OPEN  clocks       10 of 13 items passed, 7268 s
           fail port_skew/func/SS/fab_clk: 0.06109 ns (at most 0.05), u_column[6].u_port/in_valid$_SDFF_PP0_/CLK at 0.581, mean 0.6421; 2 of 480 port registers over
           fail slew/func/TT: 175.78 ps (at most 60), u_column[1].u_port/wr_ptr[0]$_SDFF_PP0_/CLK; 28 of 11618 pins over
           fail slew/shift/TT: 175.78 ps (at most 60), u_column[1].u_port/wr_ptr[0]$_SDFF_PP0_/CLK; 28 of 11618 pins over
   PASS  constrained  19 of 19 items passed, 7270 s
   PASS  sdc          32 of 32 items passed, 7272 s
   PASS  routing      6 of 6 items passed, 7357 s
   PASS  mutants      2 of 2 items passed, 9419 s
   PASS  drc          3 of 3 items passed, 11485 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail amx_slice: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_commands_per_cycle: 6.394 (at least 6.4)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_commands_per_cycle=6.394 bench_ack_latency_cycles=12 bench_random_commands_per_cycle=5.4633 synth_cells=62894 die_area_um2=1.2039e+05 core_area_um2=1.1954e+05 cell_area_um2=12171 wire_length_um=8.9299e+05 power_mw=87.764 period_ns=1 setup_slack_ns=-0.21183 hold_slack_ns=-0.13342 timed_endpoints=51272 exceptions=14 excepted_endpoints=528 max_delays_ns=1.6
   SIGNOFF FAIL amx_top (not signed off): 22 passed; failed: rtl, levels; open: ir, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

What it says:

- Open as listed in signoff/pending: slack (SS setup -211.8 ps; func hold -7.5 / -31.5 ps at TT /
  FF; shift hold -133.4 / -73.9 / -31.7 ps), electrical (144 slew pins at SS, one crossbar output at
  48.0 fF), ir (3.96% / 7.56%, in the hub), clocks (now measured: the port registers' fab_clk spread
  61.1 ps at SS against 50, clock slew 175.78 ps at TT on 28 pins against 60), goals (throughput
  6.394).
- sdc, constrained and exceptions, which had timed out in the run at 1874790's files, passed: the
  timing audits finished inside patience 6 (both started at 22:36 and finished by 00:02 UTC;
  the func SS one had checked 92 of its ports after 40 minutes while a second top run went beside
  it, and the rest once that run was stopped).
- rtl failed: 8 of 730 outputs (cl_ack_valid) differ and 72 registers' next states are undecided;
  the tool finds 8 RTL registers cl_ack_valid without a partner in the netlist and says every
  difference comes through them. Neither the RTL nor the top's synthesized netlist changed since
  the run at 1874790's files, where rtl passed (7 of 7 items), so what differs between the two runs
  was not read.
- levels failed: "no run of its own has judged this GDS". The slice's own run, started beside the
  top's by ``make -j2``, had emptied its folder when the top's run looked for it. The Makefile now
  starts the top after the slice's run; the top was not run again.
- power reads 87.76 mW on the workload at TT, against 394.0 mW in the run at 1874790's files on the
  same database and bench; the static drop follows it (3.96% / 7.56% against 4.07% / 7.67%). The
  difference is eight times the slice's own 38.28 mW: the top counts each slice with its own run's
  power, and the slice's run, started beside it, had emptied its folder when the top's power item
  read it (the cause of the levels failure below), so each slice counted 0 W in power and drop
  (runs/ir-band-1.rst). The top's release run below, which started after the slice's run had
  finished, reads 394.02 mW and 4.07% / 7.67% again. The recorded power_mw of 87.764 in
  runs/signoff.csv is therefore the top without its slices.
- --record wrote 16 figures of each level to runs/signoff.csv (copied from the clone).

amx_top, ``signoff run signoff/amx_top.toml -D top_run=amx_top_preeco --release``
---------------------------------------------------------------------------------

The first try (-j 4, beside the whole target and the slice's release run) was stopped at 22:34 UTC
by a memory guard (a loop outside the repository that stops this run when the machine has under
3 GB free) after 15 judged checks, and a second (-j 3) was stopped after 9 so that the whole
target's timing audits could finish. A third try ran to the end in the next session, alone at
first and then beside the top's rebuild and CI, from the same clone of 255bd4c
(``signoff run signoff/amx_top.toml -D top_run=amx_top_preeco --release -j 6 --out
build/signoff/amx_top-release``, 8,308 s, 16.2 GB at most). SIGNOFF FAIL, 24 checks passed, the
open items failing as the release bars require, and record failing on the power figure above. The
tool's lines, notes and the long pending texts cut off::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  placement    4 of 4 items passed, 133 s
   PASS  structure    6 of 6 items passed, 178 s
   PASS  grid         7 of 7 items passed, 271 s
   PASS  crossings    8 of 8 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  bench        25 of 25 items passed, 1017 s
   PASS  coverage     3 of 3 items passed, 1114 s
   PASS  parasitics   3 of 3 items passed, 1358 s
   FAIL  electrical   1 of 13 items passed, 1358 s
           fail slew/func/SS: 144 pins over; worst u_hub/u_crossbar/_5541_/Y 0.4231 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_hub/u_crossbar/_5193_/Y 48.04 fF (at most 46.08)
   FAIL  slack        30 of 36 items passed, 1363 s
           fail setup/func/SS: -0.21183 ns (at least 0), u_hub/g_window[7].u_window/launch_entry[5]$_DFF_P_/QN to u_slice7/slc_in_cmd[32]; 771 of 24834 endpoints miss
           fail hold/func/TT: -0.007509 ns (at least 0); 2 of 24744 endpoints miss
           fail hold/func/FF: -0.031454 ns (at least 0); 40 of 24744 endpoints miss
           fail hold/shift/SS: -0.13342 ns (at least 0), reg_addr[3] to u_cfg_bridge/request_addr[3]$_DFFE_PP_/D; 85 of 24816 endpoints miss
           fail hold/shift/TT: -0.073882 ns (at least 0); 87 of 24816 endpoints miss
           fail hold/shift/FF: -0.031696 ns (at least 0); 128 of 24816 endpoints miss
   PASS  corners      11 of 11 items passed, 1365 s
   PASS  lvs          7 of 7 items passed, 1440 s
   PASS  macros       11 of 11 items passed, 1470 s
   PASS  power        12 of 12 items passed, 1522 s
           note: each amx_slice counts with the 38.28 mW of its own run
   FAIL  ir           0 of 2 items passed, 2282 s
           fail drop/VDD: 4.0681 % (at most 2.4), 28.5 mV at place11901 (244.458, 149.31)
           fail drop/VSS: 7.6741 % (at most 2.4), 53.7 mV at clk_leaf_3 (253.854, 149.58)
   PASS  rtl          7 of 7 items passed, 2571 s
   PASS  gatesim      24 of 24 items passed, 2936 s
   PASS  routing      6 of 6 items passed, 4645 s
   PASS  exceptions   3 of 3 items passed, 5531 s
   FAIL  clocks       10 of 13 items passed, 5532 s
           fail port_skew/func/SS/fab_clk: 0.06109 ns (at most 0.05); 2 of 480 port registers over
           fail slew/func/TT: 175.78 ps (at most 60), u_column[1].u_port/wr_ptr[0]$_SDFF_PP0_/CLK; 28 of 11618 pins over
           fail slew/shift/TT: 175.78 ps (at most 60); 28 of 11618 pins over
   PASS  constrained  19 of 19 items passed, 5533 s
   PASS  sdc          32 of 32 items passed, 5536 s
   PASS  mutants      2 of 2 items passed, 6875 s
   PASS  drc          3 of 3 items passed, 8286 s
           note: the deck ran on 244 of the die's 1218 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail bench_commands_per_cycle: 6.394 (at least 6.4)
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 394.02, recorded as 87.764 (within 1.76)
   SIGNOFF FAIL amx_top (not signed off): 24 passed; failed: ir, slack, clocks, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

Every open item of signoff/pending at release fails here, and rtl and levels pass, as they did when
run again alone (below). The record failure is the release run's own power figure, taken with the
slices at 0 W; it stays until the top's figures are recorded again.

rtl and levels, run again alone
-------------------------------

``signoff run signoff/amx_top.toml -D top_run=amx_top_preeco --only rtl,levels -j 4 --out
build/signoff/amx_top-rtl`` with 8b59902's files, after the release run and beside CI (409 s)::

   PASS  rtl          7 of 7 items passed, 400 s
           note: compared only with test_se = 0
           note: outputs not compared: test_so_slc[0], test_so_slc[1], test_so_slc[2], test_so_slc[3], test_so_slc[4] and 67 more
           note: not a full proof: 376 of 37561 compare points rest on 20000 random cycles (u_hub.g_lane[0].hashed_bucket[0], u_hub.g_lane[0].hashed_bucket[1], u_hub.g_lane[0].hashed_bucket[2] and 373 more)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL amx_top (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebui

Both passed, so the release run's rtl and levels failures did not repeat. levels now found the
slice's finished run. rtl reported 7 items here against 6 in the release run, and rests 376 compare
points on random cycles; what made the release run's comparison miss the cl_ack_valid registers'
partners was not read.
