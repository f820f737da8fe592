top-cts-2: the top's fab_clk tree as planned
============================================

Flow: the top as placed at commit 1b70a44 with the working tree's constraints (``detail_place``), then the
stage ``cts`` with its own script (flow/scripts/top_clock_tree.tcl). The slice is timed by views written
for this run from its ``4_cts.odb`` (the tree of slice-cts-1, placement parasitics), one openroad session
a corner with the slice SDC read with ``TIMING_VIEW`` 1 and propagated clocks. The views were named on
make's command line (``SLICE_LIB_SLOW``, ``SLICE_LIB_FAST``), and run_stages.py hashes every command-line
setting into every stage, so the stage was started with the same ``make run`` command that run_stages.py
issues and has no stamp. Figures are at SS and FF with placement parasitics and clock wires on M5.
Four threads.

Cause of the miss in top-cts-1
------------------------------

The stock builder was run again on the placed database of top-cts-1, and the worst path into a slice
was read before legalization and repair::

   4429.5 4429.5   clock network delay (propagated)
          4429.5 ^ u_hub/g_window[2].u_window/launch_entry[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
          5212.8 v u_slice0/slc_in_cmd[6] (amx_slice)
     2 1105.5   22.9   36.9 1333.4 ^ clkbuf_leaf_87_fab_clk_core/Y (BUFx12_ASAP7_75t_SL)
              8030.5 2406.2 3739.6 ^ u_slice0/fab_clk (amx_slice)
                            -1531.3   slack (VIOLATED)

The placed slice view is written with ideal clocks, so it gives the fab_clk pin the clock pins of every
slice register as its load (``capacitance : 1088.1960``). The builder put the eight slice pins on its
macro tree, and one BUFx12 leaf drove 1,105 fF with an 8,030 ps slew and 2,406 ps of delay to the pin.
To balance the register tree against that tree, the builder strung 192 BUFx12 delay buffers of 20.5 ps
each (3,963 ps) in series ahead of the register tree's root, 1,561 delay buffers in all. The hub's
launch registers were then clocked 690 ps after the slices' pins, on top of the path's 783 ps. top-cts-1
read -1,682.8 ps on the same path after its legalization and its second reading of the SDC. Views
written from the slice's clock-tree database give the pin 15.8 fF (SS) and carry the slice tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` (175.9 and 233.9 ps at SS, 118.8 and 161.0 ps at FF), and the new stage keeps the
slice pins off the builder altogether.

Tree
----

The stage takes every sink off ``fab_clk_core`` and wires the tree with odb. A trunk of three BUFx16f_SL
buffers, at most 75 um apart, runs from the mux at the northwest corner to the root at the middle of the
hub. From the root a BUFx16f_SL H-tree of three levels (a repeater halfway along each 142 um first-level
branch) reaches eight BUFx12f_SL leaves, one row above each slice's fab_clk pin. Each leaf drives its
slice's pin and two branch buffers, one for the column's registers and SRAM and one for the column's clock
gates. The hub's registers hang on a branch from the root, and the hub's clock gates on a BUFx12 branch
taken from the trunk ahead of the root, since their registers sit behind gated trees of their own. The
tree builder then grows the local trees with ``-clk_nets`` on the 18 branch nets, every gated net and
``cfg_clk_core``::

   [INFO FLW-0071] fab_clk trunk of 4 buffers over 292.9 um, H-tree root at x 288.8 um, leaves 70.8 um apart
   [INFO CTS-0008] TritonCTS found 355 clock nets.
   [INFO CTS-0010]  Clock net "fab_clk_hub" has 3224 sinks.
   [INFO CTS-0010]  Clock net "fab_clk_hub_gates" has 336 sinks.
   [INFO FLW-0061] u_column\[7\].u_port/u_fifo/u_macro/wclk on clknet_2_3__leaf_fab_clk_column7, 17.4 um from its buffer

Each branch is then delayed until its registers' mean arrival at SS meets the mean arrival of its
slice's registers (the slice pin plus the midpoint of the view's tree), the hub against all eight.
BUFx4_SL buffers go in at the branch root, beside the net's driver, since the builder moves that driver
to its tree's root. The first round adds one and measures what it adds (about 21 ps), and 81 went in
over the branches::

   [INFO FLW-0073] round 0 hub_gates mean  595.6 ps, slice target  571.0 ps, 25.0 ps a buffer, -1 buffers
   [INFO FLW-0073] round 1 column6  mean  469.2 ps, slice target  569.6 ps, 20.6 ps a buffer, +5 buffers
   [INFO FLW-0073] round 1 hub      mean  503.4 ps, slice target  571.0 ps, 20.7 ps a buffer, +3 buffers
   [INFO FLW-0073] round 2 hub      mean  565.1 ps, slice target  571.0 ps, 20.6 ps a buffer, +0 buffers
   [INFO FLW-0076] round 0: 1437 buffers ahead of clock gates
   [INFO FLW-0076] round 1: 2 buffers ahead of clock gates

A gate branch is set by its latest gate, and each earlier gate gets buffers on its own clock pin. The
latest hub gate was 25 ps late before any delay, so that branch kept none.

A first version hung each branch's clock gates on the same net as its registers. The builder does not
balance a gated branch against the others, so the hub's gated registers arrived up to 687.9 ps while its
other registers met the target, and setup repair started from a worse point::

   slow  fab_clk  hub      sinks 10824  insertion min  514.2  max  687.9  mean  553.0 ps
   slow  fab_clk  hierarchy insertion min  514.2  max  687.9 ps  skew 173.7 ps (limits 600 and 100 at SS)
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -129.338 |   -20735.3 |   -27238.6 |    663 | u_hub/u_allocator/credits\[1\]$_SDFF_PP0_/D

Result before repair::

   slow  fab_clk  hub      sinks  3224  insertion min  546.1  max  583.6  mean  564.6 ps
   slow  fab_clk  hub_gates sinks  7600  insertion min  557.0  max  624.6  mean  590.9 ps
   slow  fab_clk  u_slice3 pin  368.0 ps  registers  543.9 to  602.0 ps
   slow  fab_clk  hierarchy insertion min  540.3  max  624.6 ps  skew  84.3 ps (limits 600 and 100 at SS)
   fast  fab_clk  hierarchy insertion min  355.7  max  426.4 ps  skew  70.7 ps (limits 600 and 100 at SS)
   fab_clk  macro pin u_column[3].u_port/u_fifo/u_macro/rclk       arrival slow  609.0  fast  417.6 ps
   pc_clk7  macro pin u_slice7/pc_clk                              arrival slow   47.6  fast   26.3 ps
   tree     slow  setup wns    -92.7 ps  tns   -13366.1 ps  failing endpoints 330
   tree     slow  hold  wns   -450.5 ps  tns   -74522.2 ps  failing endpoints 1935
   tree     fast  setup wns    255.2 ps  tns        0.0 ps  failing endpoints 0
   tree     fast  hold  wns   -324.6 ps  tns   -98492.3 ps  failing endpoints 4730
   tree     SLVT cells     21781, 25.7% of cells (limit 32%)
   tree     clock buffers  3473 (trunk, H-tree, delay and local trees)

The slices' pins see 364.4 to 368.0 ps at SS, of which the input port and the mux take 68 ps and the
eight stages of trunk and H-tree about 290 ps. That is more than the plan's 300 ps for the top's share,
so the slices' own latest registers reach 598.4 to 602.0 ps, and the hub's latest gated registers
624.6 ps. Skew across the hierarchy is within its limit at both corners.

Each pc_clk mux drives only its slice's pin, 3 um away, and no pc_clk buffer was needed (46 to 48 ps at
the pin at SS).

Reading the SDC
---------------

With propagated clocks the SDC took 157 s here (135 s and 182 s in two earlier runs of the stage at four
threads), against about 13 minutes in top-cts-1. Since commit 2e52f44 the SDC finds each clock's reference
register once, before the first port delay is set. No other way of reading it was tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - top-cts-1 (stock builder) and its repeat
     - top-cts-2 (before repair)
   * - fab_clk insertion across the hierarchy, SS
     - 600 ps
     - 4,429.5 ps at a hub register (placed view)
     - 540.3 to 624.6 ps
   * - fab_clk skew across the hierarchy, SS
     - 100 ps
     - not read
     - 84.3 ps
   * - fab_clk skew across the hierarchy, FF
     - 100 ps
     - not read
     - 70.7 ps
   * - setup WNS, SS
     - 0
     - -1,682.8 ps (first repair line)
     - -92.7 ps (330 endpoints)
   * - hold WNS, SS and FF
     - 0
     - not read
     - -450.5 and -324.6 ps
   * - delay buffers in the tree
     -
     - 1,561
     - 81 at branch roots, 1,439 ahead of clock gates
   * - SLVT cells
     - 32%
     - not read
     - 25.7%

Not finished and not checked
----------------------------

Setup repair printed nothing past its first line in 14 minutes in one run of the stage and in 5 in
the next, and both were stopped to keep to the time set for this stage. No repaired figure, hold-buffer
share or ``4_cts.odb`` exists, and the slack lines above are from before repair.

The hold misses were read in a repeat of the stage's tree steps on the same database (same figures).
The worst are the register port's crossing under scan_clk, which passes through both the cfg_clk and
the fab_clk mux in the flow's mode, so the crossing's false path no longer applies, and the cfg_clk
tree (80 ps at SS) launches into the fab_clk tree (about 580 ps)::

   -450.5 u_cfg_bridge/request_addr[13]$_DFFE_PP_ -> u_cfg_bridge/acc_addr[13]$_DFFE_PP_   scan_clk  slow
   -324.6 u_cfg_bridge/request_addr[13]$_DFFE_PP_ -> u_cfg_bridge/acc_addr[13]$_DFFE_PP_   scan_clk  fast
    -88.7 sch_rtr_data[124] -> u_slice7                                                     pc_clk7   slow
    -73.6 u_hub/g_window[6].u_window/depends[30]$_DFF_P_ -> u_hub/g_lane[0].hashed_tag[1]$_DFF_P_  fab_clk  fast

Most failing endpoints are fab_clk registers in the hub's windows (725 at SS, 2,006 at FF) and rejoin
table (331 and 1,303) and in the port FIFOs (40 and 405), each counted again under scan_clk. The
scheduler links' retire inputs miss by up to 89 ps, 18 bits a slice, probably because the top has no
pc_clk register, so their budget counts from the clock edge, while the slice view folds its own pc_clk
tree into the hold check. The insertion limit is missed by 24.6 ps at the hub's latest gated registers and by
2.0 ps inside slice 3, because the slices' pins already see about 366 ps at SS. The 1,439 buffers ahead
of clock gates take 147 um2, 1.3% of the cell area, and count among the SLVT cells.

The same repeat timed one resize of a data buffer after the SDC's second reading. The first full update
took 32 s, the incremental setup update after the resize 6 ms and the hold update 0.3 s, so the port
delays' reference pins do not make each step of repair slow. Why repair stalls was not found.

Neither the slice views (placement parasitics, no typical view) nor the top is routed, and the stage
has not run under run_stages.py with the slice's own routed views. The picture (top-cts-2.png) comes from
a repeat of the stage's tree steps on the same database. It shows the trunk and H-tree in red, the leaf
nets to each slice pin and branch root in blue, the branch nets in green, and the tree builder's and the
delay buffers in orange.
