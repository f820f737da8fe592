top-place-1 to top-place-3: the top through detailed placement
==============================================================

Flow: ORFS synthesis with amx_slice as a black box, then the project's stages (floorplan from the
slice's LEF with the slices in a row along the south edge and the 32x46 FIFOs at the north edge,
power grid up to M9, scan flop swap, timing-driven global placement, scan stitch by location,
detailed placement with repair_design and repair_timing, and a global route of ten rounds as the
congestion estimate). Timing at SS with the project's SDC in flow mode, ideal clocks and placement
parasitics, the slice timed by its placed Liberty view. Eight threads.

top-place-1 (RTL 73494b8, strip 42.12 um)
-----------------------------------------

The duplicate decision could not follow the fold in one cycle::

   Startpoint: u_hub/g_lane[7].cmd[44]$_DFF_P_
   Endpoint: u_hub/u_rejoin/mark_valid[5]$_SDFF_PP0_
       ...   u_hub/g_lane[7].u_hash/_1162_/Y (XNOR2x2_ASAP7_75t_SL)    657.3
       ...   u_hub/u_dup_detect/_3716_/Y (AND4x1_ASAP7_75t_SL)         1137.5
                            -530.3   slack (VIOLATED)
   fab_clk      wns   -530.3 ps  tns  -598105.8 ps  failing endpoints 2159

From the transport register the path ran through the 64-byte address mux, the XOR fold (657 ps, with
long wires in front of it), the duplicate compare and the window check into the window's ready bits
and the rejoin marks. Commit 8f595d9 registers the fold, so the decision and the window write take
the next cycle (uncontended latency 11 and 12 cycles, limit 13).

top-place-2 (RTL 0813a78, strip 42.12 um)
-----------------------------------------

::

   Startpoint: u_hub/g_window[1].u_window/entry_ready[6]$_SDFF_PP0_
   Endpoint: u_hub/g_window[1].u_window/launch_cmd[38]$_DFF_P_
       ...   u_hub/g_window[1].u_window/place11320/Y (BUFx24_ASAP7_75t_SL)   849.3
       ...   u_hub/g_window[1].u_window/_2620_/Y (OAI22x1_ASAP7_75t_SL)     1138.5
                            -247.7   slack (VIOLATED)
   fab_clk      wns   -247.7 ps  tns   -95733.4 ps  failing endpoints 1108
   Total           6393169       1776228           27.78%            19 / 15 / 18013

Allocation ended in the launch register mux, whose select fans out to all 62 payload bits (a
289 ps gate behind a buffer driving 26 loads). The hub was spread over most of the strip's width and
into the channels, and global routing left 18,013 overflows, mostly on M2 and M4 around it.
Commit 26502ba registers only the taken entry's index and reads its payload in the next cycle, ahead
of the crossbar. Commit 3a531ff makes the top strip 59.4 um tall, since the top has about twice the
cells that the plan's 42 um strip was sized for.

top-place-3 (commit 3a531ff, strip 59.4 um)
--------------------------------------------

::

   Design area 78850 um^2 66% utilization.
   fab_clk      wns      3.2 ps  tns        0.0 ps  failing endpoints 0
   pc_clk0      wns    604.9 ps  tns        0.0 ps  failing endpoints 0
   cfg_clk      wns   5314.1 ps  tns        0.0 ps  failing endpoints 0
   scan_clk     wns   5324.2 ps  tns        0.0 ps  failing endpoints 0
   Startpoint: u_hub/g_window[4].u_window/entry_ready[6]$_SDFF_PP0_
   Endpoint: u_hub/u_allocator/last[12]$_SDFFE_PP0P_
   Total           7709204       1448263           18.79%             7 /  2 / 160

The worst path is now the allocator's round-robin pointer update, 931 ps against 934 ps required.
Global routing leaves 160 overflows (M6 73, M4 69, M2 16) after ten rounds, down from 18,013.
Eight top chains: seven on fab_clk of 1,642 to 1,648 flops and one on cfg_clk of 88.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - fab_clk WNS (ps)
     - fab_clk TNS (ns)
     - Worst stage
     - Overflow
   * - top-place-1
     - 73494b8
     - -530.3
     - -598.1
     - E2 fold and duplicate decision
     - not read
   * - top-place-2
     - 0813a78
     - -247.7
     - -95.7
     - E4 allocation into the launch mux
     - 18,013
   * - top-place-3
     - 3a531ff
     - +3.2
     - 0
     - E4 allocation, pointer update
     - 160

Die: 577.58 x 208.44 um (2.77:1), with 60.048 x 140.94 um slices, 10.8 um channels, the 8.1 um
link strip and the 59.4 um top strip. The plan's die was 577.6 x 195.2 um (2.96:1).
Not run: clock tree, hold, detailed routing. The picture is top-place.png.
