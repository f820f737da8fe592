flat-timing-1: the hierarchy timed flat
=======================================

Check: ``make flat-timing`` (checks/flat_timing.tcl in OpenSTA 3.1.0, ``sta``), one session for each
mode and corner, three at a time. Each session links the top's netlist with the slice's netlist
under all eight ``u_slice<i>``, reads the top's SPEF and the slice's SPEF once for every copy
(``read_spef -path u_slice<i>``), and reads the top's SDC with SIGNOFF_MODE set and propagated
clocks (for shift, constraints/amx_top_scan.sdc as well). The Liberty files are the platform's WC,
TC and BC lists with the two SRAM views. Register clock arrivals are the mean of the early and late
arrival at the active edge, as sign-off takes them, with the SRAM clock pins listed apart.

Inputs
------

Neither level had a routed database with sign-off's extraction when this ran, so the inputs were
made from the flow's databases and are kept in build/checks/flat/:

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Parasitics
   * - amx_slice
     - written from 5_2_route.odb (detailed route, 05:16, the rebuild started at 04:23 on commit 1b70a44 and the working tree)
     - 5_2_route.spef, extracted by the detail-route stage with the platform's rules, read at all three corners
   * - amx_top
     - written from 3_place.odb (top-place-3), which has no clock tree
     - estimated from placement (``estimate_parasitics -placement``, clock wires on M5)

The top's fab_clk is therefore one unbuffered net of 3,931 pins, which reaches the slices' clock pins
6 to 23 ns late. Every fab_clk figure below that involves the top, and every path between the top
and a slice, shows that and nothing else. What the run does show is that the check links, annotates
and constrains the whole hierarchy, and the slices' own figures.

Fixes made on the way
---------------------

In shift mode only 647 of the slice's 4,838 registers received a clock on the first runs. The kit's
clock gates (ICGx1) put the condition ``(ENA) + (!ENA * SE)`` on their falling CLK to GCLK arc. With
test_se held at 1, OpenSTA disables the default arc on that condition, so no edge passes the gate
and every gated flop is unclocked::

   edge combinational .../u_icg/GCLK constant=1 when=
   edge combinational .../u_icg/GCLK constant=0 when=ENA+(!ENA*SE)
   No paths found.

Sign-off reads copies of the flop libraries without that condition. The check now writes the same
copies into its run folder (identical to sign-off's, compared by diff), and then all 4,838 registers
are clocked in shift.

The top's SDC meets each slice through the slice's Liberty view, so it has no bound on the slice's
internal fab_clk to pc_clk crossings. Timed flat, those paths were taken as synchronous between
fab_clk and pc_clk7 and gave the worst slack of the first functional run::

   -26099.8 ps  u_slice7/u_link_tx/sch_cmd_data[7]$_DFF_P_/D to fab_clk  pc_clk7
   -23570.3 ps  u_slice7/u_lookup/u_state/retire_word[11]$_DFF_P_/D to pc_clk7  fab_clk   (hold, FF)

The check now repeats the slice SDC's crossing bounds for every copy (1.0 ns without clock latency,
no hold check) and bounds each reset from the top's port to the slices' synchronizers by the whole
1.0 ns, where the top's 600 ps share would otherwise cover the slice's 400 ps as well.

Sign-off's extraction writes ``*DIVIDER |`` and keeps the ``/`` of flattened names inside them.
Read with the divider switched to ``|``, as sign-off reads its own flat file, ``read_spef -path``
found none of a copy's instances::

   Warning 1648: .../parasitics/SS.spef line 1000015, instance u_lookup/u_state/_14163_:A3 not found.
   FAIL  parasitics annotated: 199888 loaded drivers without parasitics, at most 5, ...

Read with the session's ``/``, the same file annotates every loaded driver of every copy, so the
check no longer switches the divider.

Parasitics
----------

Every loaded driver was annotated. OpenSTA lists about 3,000 drivers without parasitics, all with no
load: the clock-tree dummy loads (``clkload*``), tie cells and unused outputs, eight of the hub's
``pc_busy`` bits among them. These have no wire to extract and are not counted. The check allows five
loaded drivers without parasitics and stops above that.

Results
-------

The results below are from the second set of runs, with the fixes above, the routed slice and the
placed top. The top's missing tree dominates every figure that crosses a level::

   FAIL  setup func SS: wns -22971.4 ps, tns -262465096.2 ps, 51246 failing endpoints
   FAIL  hold func FF: wns -19532.3 ps, tns -232774838.0 ps, 51528 failing endpoints
   FAIL  fab_clk insertion SS: 22869.2 ps over 47914 registers, at most 600
   FAIL  fab_clk skew SS: 21330.0 ps (1539.3 to 22869.2), at most 100
   PASS  pc_clk7 u_slice7 SS: insertion 191.6 ps, skew 18.1 ps over 286 registers, at most 350 and 80

     -22971.4 ps  u_cfg_bridge/answer$_SDFFE_PP0P_/D to fab_clk  fab_clk
     -19532.3 ps  u_hub/u_rejoin/slot_half1[160]$_SDFF_PP0_/D to fab_clk  fab_clk     (hold, FF)

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - fab_clk insertion, skew (ps)
     - pc_clk insertion, skew (ps), worst slice
   * - func SS
     - -22,971
     - -19,649
     - 22,869, 21,330
     - 191.6, 18.1
   * - func TT
     - -20,893 (not judged)
     - -18,191
     - 21,229, 20,068
     - 144.9, 14.0
   * - func FF
     - -20,184 (not judged)
     - -19,532
     - 21,051, 20,033
     - 119.8, 12.0
   * - shift SS
     - -16,044
     - -25,166
     - scan_clk only
     - scan_clk only
   * - shift TT
     - -13,997 (not judged)
     - -23,307
     - scan_clk only
     - scan_clk only
   * - shift FF
     - -13,651 (not judged)
     - -23,071
     - scan_clk only
     - scan_clk only

The pc_clk targets are met in every slice at every corner, since pc_clk enters each slice from its
own pin with no top tree to speak of (191.6 ps and 18.1 ps at SS against 350 and 80). Inside each
copy the fab_clk registers spread over 70.6 ps (u_slice0) to 124.8 ps (u_slice7) at SS, against
43.8 ps for the slice alone in slice-cts-1. The spread grows with the slice's place along the top's
unbuffered clock net, so it follows the edge at the slice's clock pin and will change with the top's
tree.

Shift-mode hold between the two clock domains of a slice is recorded for every copy. The first
version of this search kept only the worst hold path into each endpoint and found nothing from
fab_clk, because the worst path into a synchronizer comes from its own domain's reset gating. It now
takes eight paths per endpoint. Only shift SS was run again with it.
The 11 endpoints from fab_clk are pc_clk synchronizer stages, and the 20 from pc_clk are the fab_clk
synchronizers and the lookup's retire registers, which take the retire FIFO's words::

   note  shift hold u_slice0 fab_clk to pc_clk: 11 endpoints, worst 5020.2 ps at u_slice0/u_link_reset/u_fab_ready_sync/meta$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice0 pc_clk to fab_clk: 20 endpoints, worst -6610.3 ps at u_slice0/u_egress_fifo/u_rd_code_sync/meta[5]$_SDFF_PP0_/D, 20 failing
   note  shift hold u_slice1 pc_clk to fab_clk: 20 endpoints, worst -10916.5 ps at u_slice1/u_lookup/u_state/retire_word[11]$_DFF_P_/D, 20 failing

With the top's clock this late, the pc_clk side of every slice is clocked 5 to 25 ns before its
fab_clk side, so these figures say nothing yet about the routed design. The paths are there to be
read once the top has its tree.

The same functional SS session was also run on sign-off's own extraction of the slice
(``signoff run signoff/amx_slice.toml --only parasitics``, final.v and SS.spef of 6_final.odb as
exported at 05:49)::

   PASS  parasitics annotated: 0 loaded drivers without parasitics, at most 5
   FAIL  setup func SS: wns -22971.1 ps, tns -262479240.7 ps, 51246 failing endpoints
   FAIL  hold func SS: wns -19648.6 ps, tns -260290370.7 ps, 51433 failing endpoints
   PASS  pc_clk7 u_slice7 SS: insertion 191.6 ps, skew 18.0 ps over 286 registers, at most 350 and 80

Every copy is annotated from sign-off's file, and the figures, which are the top's, move by less
than 0.4 ps, so the defaults of ``make flat-timing`` (sign-off's final.v and CORNER.spef of each
level under build/signoff/) can be used as they stand once both levels are run.

Rejects
-------

``make flat-timing-reject`` runs two bad inputs at func SS, and both stop before timing with exit
status 1::

   FAIL  parasitics u_slice0: build/checks/flat/dev/top.spef is of design 'amx_top', not amx_slice
   FAIL  parasitics annotated: 206349 loaded drivers without parasitics, at most 5, e.g. u_slice0/_068_/Y, ...

The first reads the top's SPEF onto the slice copies, and the second a slice SPEF
(tests/cases/flat_timing_one_net.spef) that annotates only fab_clk.

Runtime
-------

A functional session took 17 minutes and 7.3 GB, three at a time on a shared machine, of which about
12 minutes went into reading the SDC: each of its ten port budgets measures the mean clock arrival at
every register and so retimes the whole design. A shift session, with two budgets, took 11 to 12
minutes. How much of that the top's unbuffered clock net costs was not measured.

Not checked: the routed top and any extraction of it, sign-off's extraction of the slice at TT and
FF and in shift mode, and the cross-domain search in shift at TT and FF since its fix. The fab_clk
insertion, skew, setup and hold figures across the hierarchy wait for the top's clock tree.
