slice-cts-1: the slice clock tree
=================================

Flow: the slice as placed in slice-place-3, whose inputs are unchanged at commit 9114a06, then the new stage
``cts`` (``make cts-slice``, flow/scripts/clock_tree.tcl). The stage reads the SS and FF libraries as
two corners, estimates clock wires on M5, takes the eight SRAM clock pins off the clock nets, builds
fab_clk and pc_clk trees with the stock builder from SLVT buffers (BUFx12, BUFx8 and BUFx4), and hangs
each SRAM clock pin on the nearest register leaf net of its clock. It then reads the SDC again with
propagated clocks, so the port budgets follow the tree, repairs setup and then hold with a 10 ps
margin at both corners, and legalizes. Figures are from placement parasitics. Four threads, since
the top ran beside it (the target's default is eight).

Tree
----

The builder put the 286 fab_clk clock gates on a tree of their own (its "macro" tree) and the 557
ungated registers on a second one, and gave each gated net a small tree of its own::

   [INFO CTS-0011]  Clock net "fab_clk" for macros has 286 sinks.
   [INFO CTS-0011]  Clock net "fab_clk_regs" for registers has 557 sinks.
   [INFO CTS-0011]  Clock net "pc_clk" for macros has 9 sinks.
   [INFO CTS-0011]  Clock net "pc_clk_regs" for registers has 86 sinks.
   [INFO FLW-0061] u_lookup/u_pipe/u_rd_way0/u_macro/rclk on clknet_leaf_15_fab_clk_regs, 14.0 um from its buffer

Insertion at the register clock pins, SS, the mean of early and late arrival as sign-off takes it::

   fab_clk  sinks  4548  insertion min  216.7  max  260.4  mean  237.3 ps  skew  43.8 ps
   pc_clk   sinks   286  insertion min  144.8  max  165.1  mean  154.2 ps  skew  20.3 ps
   fab_clk  macro pin u_lookup/u_pipe/u_rd_way0/u_macro/rclk       arrival  264.8 ps

The SRAM clock pins arrive at 260 to 269 ps, at the late end of the registers. The gated branches
arrive later than the clock gates themselves, so every gate's enable loses the insertion of its own
branch. After the tree 304 endpoints missed setup, nearly all on clock-gate enables
(``u_generation_gate/u_icg/ENA``, -69.6 ps), and repair_timing closed them by Vt swaps and sizing.

Timing
------

::

   slow  setup wns     13.2 ps  tns        0.0 ps  failing endpoints 0
   slow  hold  wns     24.3 ps  tns        0.0 ps  failing endpoints 0
   fast  setup wns    202.1 ps  tns        0.0 ps  failing endpoints 0
   fast  hold  wns      8.3 ps  tns        0.0 ps  failing endpoints 0
   standard cells 27162, 3918.2 um2
   hold buffers   3244, 236.5 um2, 6.04% of standard-cell area (limit 8%)
   SLVT cells     4985, 18.4% of cells (limit 32%)

The worst setup path runs from the retire FIFO's read address into the retire match, and the worst
hold paths are scan shifts between valid flops::

   Startpoint: u_retire_fifo/rd_addr[1]$_SDFFE_PP0P_
   Endpoint: u_lookup/u_state/retire_match$_SDFF_PP0_
                                 13.2   slack (MET)
   Startpoint: u_lookup/u_state/valid[197]$_SDFFE_PP0P_
   Endpoint: u_lookup/u_state/valid[131]$_SDFFE_PP0P_
                                  8.3   slack (MET)

Before repair 3,159 endpoints missed hold, the worst (-47.5 ps at FF) a scan input fed straight from
the previous flop of its chain. repair_timing reported 3,449 hold buffers inserted, and 3,244 remain
in the database (BUFx2 RVT, named ``hold*``). The fast-corner hold slack of 8.3 ps lies inside the
10 ps margin, so a few endpoints were left at the margin and not below zero.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - slice-place-3 (ideal clocks)
     - slice-cts-1
   * - fab_clk insertion, slice share (max, SS)
     - 260 ps
     - ideal
     - 260.4 ps
   * - fab_clk skew
     - well under 100 ps
     - ideal
     - 43.8 ps
   * - pc_clk insertion (max, SS)
     - 350 ps
     - ideal
     - 165.1 ps
   * - pc_clk skew
     - 80 ps
     - ideal
     - 20.3 ps
   * - fab_clk setup WNS, SS
     - 0
     - +14.0 ps
     - +13.2 ps (all clocks)
   * - hold WNS, FF
     - 0
     - not judged
     - +8.3 ps
   * - hold buffers
     - 8% of cell area
     - none
     - 6.04%
   * - SLVT cells
     - 32%
     - 14.8% (counted on its database)
     - 18.4%
   * - utilization
     -
     - 52%
     - 59%

Two attempts came first. The first stopped at the tree, because scan_clk is defined on the same ports::

   [ERROR CTS-0114] Clock scan_clk overlaps a previous clock.

The second built the tree in the func mode of the SDC and read it again in flow mode afterwards. The
func-mode exceptions on the scan pins stayed in force, and 16 scan inputs of the generation registers
read -2,340 ps of setup that no single reading of the SDC gives. The stage now reads the flow-mode SDC
throughout and deletes scan_clk only for the tree builder.

Not checked: routing, extracted parasitics, the sign-off command and flat timing with the top. The
slack figures rest on placement estimates with clock wires on M5, and the SRAM figures on a
typical-only view under the SDC's 10% derate (estimates). The slice's Liberty view for the top is
still written from the placed database with ideal clocks, so the top does not yet see this tree.
The tree builder gives even a gated net of eight flops two levels of buffers, so the slice carries
about 1,200 SLVT clock buffers and 200 dummy loads, which the SLVT share includes. No picture of the tree
was made, since OpenROAD's image writer could not show clock nets without its window here.
