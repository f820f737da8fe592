slice-place-1 to slice-place-3: the slice through detailed placement
====================================================================

Flow: ORFS synthesis, then the project's stages (floorplan with the four table SRAMs placed by query,
power grid on M5 and M6, scan flop swap, timing-driven global placement, scan stitch by location,
detailed placement with repair_design and repair_timing). Timing is read at SS with the project's
SDC (flow mode, 5% OCV, 30 ps setup uncertainty, 10% on the SRAMs), ideal clocks and placement
parasitics. Eight threads. Hold is not judged before the clock tree.

slice-place-1 (RTL 73494b8, EGRESS_DEPTH 24)
--------------------------------------------

The worst path started at the retire register, went through the 64:1 generation mux and the 8-bit
compare into the L1 valid view, and on through the decision to the update of the valid, generation
and outstanding flops::

   Startpoint: u_lookup/u_state/retire_word[14]$_DFF_P_
   Endpoint: u_lookup/u_state/outstanding[3]$_SDFFE_PP0P_
                               -102.1   slack (VIOLATED)
   fab_clk      wns   -102.1 ps  tns  -152746.2 ps  failing endpoints 2332

Commit c168ec3 compares the retire's generation in the cycle of its pop, against the flops, and
cancels the match when L1 updates that entry at the same edge, so L1 only decodes a registered
match. Commit 621eb5e had already replaced the per-bit generation muxes by clock gates (see
synth-count-1), which also cut the update's fanout from 512 mux selects to 64 gate enables a way.
The lookup unit bench, which checks decisions and acknowledge cycles against a cycle reference,
passed unchanged.

slice-place-2 (RTL c168ec3, EGRESS_DEPTH 24)
--------------------------------------------

::

   fab_clk      wns      5.9 ps  tns        0.0 ps  failing endpoints 0
   pc_clk       wns    468.4 ps  tns        0.0 ps  failing endpoints 0
   Startpoint: u_lookup/u_pipe/l1_cmd[39]$_DFF_P_
   Endpoint: u_lookup/u_pipe/l2_generation[4]$_DFF_P_

slice-place-3 (RTL d0ef163, EGRESS_DEPTH 17)
--------------------------------------------

::

   Design area 4293 um^2 52% utilization.
   fab_clk      wns     14.0 ps  tns        0.0 ps  failing endpoints 0
   pc_clk       wns    497.4 ps  tns        0.0 ps  failing endpoints 0
   scan_clk     wns   5886.2 ps  tns        0.0 ps  failing endpoints 0

The worst fab_clk path runs from the L1 bucket through the valid view and the decision to the
ingress queue's issue pointer (replay), 932 ps against 946 ps required. The floorplan check passes
all 23 rules (utilization, keep-outs, pin sides, SRAM orientation, layers, chains). Eight chains:
seven on fab_clk of 648 to 650 flops and one on pc_clk of 286.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - fab_clk WNS (ps)
     - fab_clk TNS (ns)
     - pc_clk WNS (ps)
     - Utilization
   * - slice-place-1
     - 73494b8
     - -102.1
     - -152.7
     - 382.2
     - 53%
   * - slice-place-2
     - c168ec3
     - +5.9
     - 0
     - 468.4
     - 52%
   * - slice-place-3
     - d0ef163
     - +14.0
     - 0
     - 497.4
     - 52%

Floorplan: the width is the plan's 60.048 um and the height follows from the synthesized area at 53%,
140.94 um at depth 17 (150.12 um at depth 24), where the plan estimated 144.99 um. The floorplan reads
the area each run.
Not run: clock tree, hold, routing. The placed picture is slice-place-3.png.
