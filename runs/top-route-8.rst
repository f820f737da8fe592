top-route-8: both levels rebuilt from the committed files, the top's global-route repair with margins
=====================================================================================================

The build machine was replaced and its build folder lost, so both levels were built again from the
committed files of 5948496, with one change at the top (5c75da3): the repair of slew and
capacitance at global route takes the ECO's margins (25 ps of slew, 10% of capacitance), because the
routed top of top-route-7 read 206 pins over the slew limit at SS that this repair had passed on
global routes, and the ECO that repairs them on the extraction does not route.

Slice
-----

``make place-slice`` and ``make views-slice`` at eight threads (synthesis 36 s, placement 67 s, tree
327 s, global route 206 s, detailed routing 1,301 s, ECO 1,327 s, extracted swap 74 s, final 112 s,
views 25 to 27 s each). Detailed routing went 9,873 / 1,835 / 1,463 / 130 / 10 / 10 / 0 violations
and the ECO's 9,985 / 1,899 / 1,556 / 128 / 3 / 0, the same as slice-route-7.
``make signoff-amx_slice SIGNOFF_FLAGS="-j 4 --record"``::

   PASS  mutants      2 of 2 items passed, 1223 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv came out unchanged, so every figure of slice-route-7 repeats on the new machine.

Top
---

``make place-top TOP_CORES=6`` (synthesis 145 s, grid 162 s, global placement 880 s, stitch 79 s,
detailed placement 369 s), the tree and global route at eight threads (``python3 flow/run_stages.py
amx_top global_route``, 1,184 s and 638 s), then ``make route-top-preeco TOP_CORES=10`` (detailed
routing 5,307 s, final stage and GDS about 9 minutes). The top was built against the slice above,
whose views are those of slice-route-7.

Global route::

   [INFO FLW-0125] repair_design at the top's global route with margins
   [INFO RSZ-0034] Found 117 slew violations.
   [INFO RSZ-0039] Resized 25 instances.
   [INFO RSZ-0038] Inserted 184 buffers in 104 nets.

with no overflow on any layer after thirty rounds. Detailed routing went 44,462 / 11,989 / 11,099 /
982 / 149 / 26 / 23 / 15 / 15 / 0 violations, zero at the tenth iteration, with no antenna
violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7
     - top-route-8
   * - hold buffers after the tree stage
     - 8,735, 5.33%
     - 8,769, 5.35%
   * - setup after the tree's repair, SS
     - -62.8 ps (187)
     - -62.5 ps (194)
   * - top registers on global routes, SS
     - 606.6 to 704.2 ps (97.6 ps)
     - 606.1 to 689.7 ps (83.6 ps)
   * - slices' fab_clk pins on global routes, SS
     - 395.2 to 414.0 ps
     - 381.6 to 406.0 ps
   * - setup on global routes, SS
     - -144.5 ps (413)
     - -155.4 ps (410)
   * - hold on global routes, SS / FF
     - +4.6 / -18.3 ps (30)
     - +20.3 / -12.5 ps (16)
   * - hold buffers on global routes
     - 5.51%
     - 5.52%
   * - routed, flow extraction: setup SS
     - -222.0 ps (966)
     - -231.8 ps (849)
   * - routed, flow extraction: hold SS / TT / FF
     - -15.2 / not read / -22.5 ps
     - -24.0 (5) / -21.8 (10) / -24.1 ps (44)
   * - routed, top registers' fab_clk at SS
     - not read
     - 557.8 to 675.7 ps (117.9 ps)

The worst setup path on the routed top now runs from a hub window's launch register through the
crossbar into slice 7's command input (u_hub/g_window[3].u_window/launch_entry[0] to
u_slice7/slc_in_cmd[37], -231.8 ps), launched at 668.1 ps of clock and captured at the slice's pin
at 323.9 ps, the spread of the class 1 item.

Pictures: runs/top-route-8.png (the tree stage's database, 4_cts.def) and runs/top-route-8-routed.png
(6_final.def of the routed top before any ECO, wires on M2 to M7), both made by
flow/layout_image.py.

Sign-off
--------

``signoff run signoff/amx_top.toml -D top_run=amx_top_preeco -j 10 --record`` on the routed database
before any ECO (about 3,200 s, beside the slice trial of slice-cts-3, metrics-6, scan-shift-8 and
CI), which wrote runs/signoff.csv::

   OPEN  electrical   7 of 13 items passed, 574 s
           fail slew/func/SS: 55 pins over; worst u_hub/u_regfile/_4315_/B 0.4425 ns (at most 0.32), u_hub/g_window[0].u_window/g_entry[4].cmd_stored[48]$_DFF_P_/D 0.4182 ns (at most 0.32)
           fail slew/func/TT: 32 pins over; worst u_hub/g_window[0].u_window/g_entry[4].cmd_stored[48]$_DFF_P_/D 0.4022 ns (at most 0.32), u_hub/g_window[0].u_window/g_entry[0].cmd_stored[48]$_DFF_P_/D 0.4022 ns (at most 0.32)
           fail slew/func/FF: 31 pins over; worst u_hub/g_window[0].u_window/g_entry[4].cmd_stored[48]$_DFF_P_/D 0.4001 ns (at most 0.32), u_hub/g_window[0].u_window/g_entry[0].cmd_stored[48]$_DFF_P_/D 0.4001 ns (at most 0.32)
           fail slew/shift/SS: 55 pins over; worst u_hub/u_regfile/_4315_/B 0.4425 ns (at most 0.32), u_hub/g_window[0].u_window/g_entry[4].cmd_stored[48]$_DFF_P_/D 0.4182 ns (at most 0.32)
           fail slew/shift/TT: 32 pins over; worst u_hub/g_window[0].u_window/g_entry[4].cmd_stored[48]$_DFF_P_/D 0.4022 ns (at most 0.32), u_hub/g_window[0].u_window/g_entry[0].cmd_stored[48]$_DFF_P_/D 0.4022 ns (at most 0.32)
           fail slew/shift/FF: 31 pins over; worst u_hub/g_window[0].u_window/g_entry[4].cmd_stored[48]$_DFF_P_/D 0.4001 ns (at most 0.32), u_hub/g_window[0].u_window/g_entry[0].cmd_stored[48]$_DFF_P_/D 0.4001 ns (at most 0.32)
   OPEN  slack        28 of 36 items passed, 581 s
           fail setup/func/SS: -0.2318 ns (at least 0), u_hub/g_window[3].u_window/launch_entry[0]$_DFF_P_/QN to u_slice7/slc_in_cmd[37]; 848 of 24803 endpoints miss, by 51.95 ns in all
           fail output_setup/func/SS: -0.025183 ns (at least 0), u_hub/u_rejoin/cl_ack_tag[1]$_DFFE_PP_/QN to cl_ack_tag[1]; 1 of 802 endpoints miss, by 0.02518 ns in all
           fail hold/func/SS: -0.024007 ns (at least 0), u_column[6].u_port/in_cmd[40]$_DFF_P_/QN to u_hub/u_rejoin/g_port[4].g_slot[28].tag[5]$_DFF_P_/SI; 5 of 24713 endpoints miss, by 0.04746 ns in all
           fail hold/func/TT: -0.021832 ns (at least 0), u_column[6].u_port/in_cmd[40]$_DFF_P_/QN to u_hub/u_rejoin/g_port[4].g_slot[28].tag[5]$_DFF_P_/SI; 10 of 24713 endpoints miss, by 0.07099 ns in all
           fail hold/func/FF: -0.024064 ns (at least 0), u_column[6].u_port/in_cmd[40]$_DFF_P_/QN to u_hub/u_rejoin/g_port[4].g_slot[28].tag[5]$_DFF_P_/SI; 41 of 24713 endpoints miss, by 0.2413 ns in all
           fail hold/shift/SS: -0.024007 ns (at least 0), u_column[6].u_port/in_cmd[40]$_DFF_P_/QN to u_hub/u_rejoin/g_port[4].g_slot[28].tag[5]$_DFF_P_/SI; 5 of 24785 endpoints miss, by 0.04746 ns in all
           fail hold/shift/TT: -0.021832 ns (at least 0), u_column[6].u_port/in_cmd[40]$_DFF_P_/QN to u_hub/u_rejoin/g_port[4].g_slot[28].tag[5]$_DFF_P_/SI; 10 of 24785 endpoints miss, by 0.07099 ns in all
           fail hold/shift/FF: -0.024064 ns (at least 0), u_column[6].u_port/in_cmd[40]$_DFF_P_/QN to u_hub/u_rejoin/g_port[4].g_slot[28].tag[5]$_DFF_P_/SI; 42 of 24785 endpoints miss, by 0.2446 ns in all
   OPEN  clocks       13 of 16 items passed, 2554 s
           fail port_skew/func/SS/fab_clk: 0.068032 ns (at most 0.05), u_column[7].u_port/idle$_SDFF_PP1_/CLK at 0.5622, mean 0.6302; 8 of 480 port registers over
           fail slew/func/TT: 135.04 ps (at most 60), u_column[7].u_port/wr_ptr[4]$_SDFF_PP0_/CLK; 50 of 11618 pins over
           fail slew/shift/TT: 135.04 ps (at most 60), u_column[7].u_port/wr_ptr[4]$_SDFF_PP0_/CLK; 50 of 11618 pins over
   FAIL  routing      5 of 7 items passed, 2802 s
           fail rules/Lef58EolKeepOut/M4: 1 in build/signoff/amx_top/routing/violations.txt: VDD and u_hub/u_rejoin/net17101 at 389.884 159.009 um
           fail rules/Metal_Spacing/M4: 1 in build/signoff/amx_top/routing/violations.txt: VDD and u_hub/u_rejoin/net17101 at 389.884 159.009 um
   FAIL  drc          3 of 4 items passed, 3191 s
           fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (389.88, 159.00) in amx_top, (389.88, 159.02) in amx_top; stock blocks have none
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_commands_per_cycle: 6.394 (at least 6.4)
   SIGNOFF FAIL amx_top (not signed off): 23 passed; failed: routing, drc; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed, among them lvs, equivalence, rtl, gate-level simulation, power
(393.61 mW), ir (2.05% on VDD and 1.71% on VSS, as on top-route-7), sdc, constrained, exceptions
and levels. Against top-route-7's sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7
     - top-route-8
   * - setup SS
     - -222.0 ps (965)
     - -231.8 ps (848), and cl_ack_tag[1] -25.2 ps against its output budget
   * - func hold SS / TT / FF
     - -15.2 / -13.3 / -22.5 ps (5 / 17 / 62)
     - -24.0 / -21.8 / -24.1 ps (5 / 10 / 41)
   * - slew over 320 ps, SS / TT / FF
     - 206 / 34 / 29 pins
     - 55 / 32 / 31 pins
   * - capacitance
     - 1 output at 46.68 fF
     - passes
   * - port-register fab_clk spread, SS
     - 69.2 ps (9 of 480 over)
     - 68.0 ps (8 of 480 over)
   * - clock slew at TT
     - 133.4 ps (58 pins)
     - 135.04 ps (50 pins)
   * - routing and drc
     - passed
     - one M4 spacing violation, VDD against u_hub/u_rejoin/net17101 at (389.88, 159.00) um

The margins at global route took the slew pins at SS from 206 to 55, and the one capacitance miss
went with them. The pins over at TT and FF are now the D pins of the hub windows' cmd_stored[48]
(402.2 ps at TT) and were not read further. The routing check and drc both fail on one spot in
the hub's lowest rows, where the router's own count ended at zero. Read from the database, the M4
wire of u_hub/u_rejoin/net17101 at y 158.988 um (x 389.637 to 390.537, 24 nm wide) passes 7 nm below
the M4 landing of VDD's via stack from the M5 strap at x 389.77 to 389.89 um down to the rail at
y 159.03 um, which starts at y 159.007 um. Why the router did not count it was not read, and the ECO
that would reroute it does not converge on this top, so it is listed as open. Setup and hold
move by about 10 ps against top-route-7 with the same structure of paths.
