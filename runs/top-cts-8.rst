top-cts-8: a bounded tree over the clock gates, to global route
===============================================================

Flow: ``python3 flow/run_stages.py amx_top global_route`` at 2fb1ea7, from synthesis of the RTL on
main, against the slice rebuilt on this machine from the same files (its figures repeat
slice-route-6 to the digit, and its whole sign-off run passed again). Six threads to placement,
eight for the tree stage (1,373 s) and global route (2,015 s).

In top-cts-7 the tree builder grew the tree over the hub's clock gates with leaf nets of up to
336 um for 9 to 17 gates. A net that reaches a clock gate routes on M2 to M4, so these nets ran
about 100 ps slower than the M5 estimate on which the gated branch was balanced. The gate branches
are now built in the tree stage (flow/scripts/top_gate_split.tcl): the gates are split into groups
of at most ten within 30 um (half perimeter), each group is driven by a BUFx8 at its centre, and
the leaf buffers hang on a bisection tree of BUFx12 whose nets carry buffers only and get a
repeater every 60 um. The builder still grows the ungated branches and the trees behind each gate.
It also clones one hub gate whose registers it clusters apart, and the clone joins the gate's net
wherever it lies, so every gate farther than 30 um from its leaf buffer is moved to the nearest
leaf afterwards (four gates).

::

   [INFO FLW-0077] 108 clock gates spread over more than 40.0 um, 310 copies added
   [INFO FLW-0079] fab_clk_hub_gates: 646 clock gates on 110 leaf buffers, 201 tree buffers in all
   [INFO FLW-0085] 4 clock gates moved to their nearest gate-tree leaf
   [INFO FLW-0076] round 0: 1805 buffers ahead of clock gates

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - top-cts-7
     - top-cts-8
   * - top registers, tree stage
     - 591.9 to 638.1 ps (46.2)
     - 587.4 to 640.8 ps (53.4)
   * - across the hierarchy, tree stage
     - 565.4 to 647.8 ps (82.4)
     - 561.0 to 643.4 ps (82.4)
   * - setup after the tree's repair
     - -48.8 ps (147)
     - -49.7 ps (134)
   * - hold buffers from the tree stage
     - 15,992 (9.25%)
     - 15,744 (9.11%)
   * - global-route overflow, thirty rounds
     - 0
     - 0
   * - top registers, flow's global routes
     - 641.7 to 850.1 ps (208.4)
     - 620.0 to 788.9 ps (168.9)
   * - slice pins, flow's global routes
     - 433.0 to 486.1 ps
     - 409.2 to 478.6 ps
   * - setup on global routes
     - -365.5 ps (1,903)
     - -269.0 ps (1,194)
   * - hold on global routes, SS / FF
     - -116.4 / -134.2 ps
     - -46.3 / -60.2 ps

The gated hub registers no longer come last. The worst setup path now starts at an ungated window
register on the hub's own branch, clocked at 735.2 ps, and ends at slice 7, whose pin the capture
clock reaches at 384.3 ps with the early derate (411.8 ps late)::

   clk_root/Y (BUFx16f_ASAP7_75t_SL)                  3   37.2   36.0   45.7  270.5
   clk_hub/Y and six clk_delay_hub (BUFx4)                                     444.1
   clkbuf_0_fab_clk_hub/Y (BUFx12_ASAP7_75t_SL)        2   24.6   31.2   28.0  472.1
   clkbuf_1_0_0_fab_clk_hub/Y (BUFx8_ASAP7_75t_SL)     1   19.3   36.7   51.0  523.1
   clkbuf_1_0_1_fab_clk_hub/Y (BUFx8_ASAP7_75t_SL)     4    9.9   24.6   58.4  581.5
   clkbuf_3_3_0_fab_clk_hub/Y (BUFx8_ASAP7_75t_SL)     1   13.8   28.0   30.1  611.6
   clkbuf_3_3_1_fab_clk_hub/Y (BUFx8_ASAP7_75t_SL)     2    5.0   16.7   41.7  653.3
   clkbuf_4_6__f_fab_clk_hub/Y (BUFx12_ASAP7_75t_SL)  12   26.3   34.1   29.0  682.3
   clkbuf_leaf_195_fab_clk_hub/Y (BUFx12_ASAP7_75t_SL) 16  32.3   41.2   49.2  731.5
   u_hub/g_window[1].u_window/launch_entry[7]$_DFF_P_/CLK                      735.2

Its data path also crosses the hub in one 253 ps stage behind a wire buffer
(``u_hub/u_crossbar/_4871_``), which the ECO can resize but not shorten.

Where the estimate and the routes part
--------------------------------------

Register arrival at SS by group, read from the tree database with the clock wire at the
resistance and capacitance given (scratch sessions, placement parasitics, two threads) and from
the flow's global routes. Each cell gives the median and, in brackets, the 10th and 90th
percentiles, in ps:

.. list-table::
   :header-rows: 1

   * - Clock wire
     - column registers (616)
     - hub, ungated and others (4,976)
     - hub windows (5,848)
     - slice pins
   * - M5 (the tree stage's)
     - 645.0 (597.8, 652.1)
     - 621.2 (599.6, 638.0)
     - 613.9 (596.7, 627.6)
     - 381.7 to 386.1
   * - M3
     - 695.2 (659.7, 712.7)
     - 660.6 (636.7, 675.2)
     - 651.6 (634.1, 664.4)
     - 440.6 to 445.9
   * - mean of M2 to M4
     - 710.4 (673.3, 727.6)
     - 675.2 (649.1, 690.5)
     - 666.2 (646.2, 679.1)
     - 452.6 to 458.0
   * - the platform's clock wire
     - 748.4 (713.7, 765.9)
     - 695.3 (668.7, 710.3)
     - 685.8 (667.5, 697.7)
     - 491.4 to 497.4
   * - flow's global routes
     - 689.3 (645.6, 715.3)
     - 690.8 (650.8, 709.3)
     - 705.9 (666.9, 755.5)
     - 409.2 to 478.6

No single clock wire fits every group. The trunk and H-tree, on the upper layers with a repeater
every 75 um, sit between the M5 and M3 estimates, the column trees match M3, and the hub's trees
run later than even the platform's clock wire, with three times the estimated spread between the
10th and 90th percentiles. The hub is where the router detours, so the tree builder's deep trees
there (six levels behind the delay buffers) gain both delay and spread on routes. Balancing on
one estimated wire cannot reach the 5% that the tree's figures must hold against the routes. What
remains for the next attempt is to balance on global routes inside the tree stage (route, read
each branch and gate, add or remove delay, route incrementally), and to bound the depth and net
length of the hub's ungated trees as the gate branches are bounded here.

A trial on the flow's global routes (scratch session, two threads) balanced branch by branch on
those routes: each branch whose earliest tenth of registers came later than the slices' mean
register arrival (645.0 ps) lost root delay buffers (19 in all, none at the hub's own branch), and
every register leaf earlier than that got a buffer ahead of its driver (6), routed incrementally.
The top's registers went from 620.0 to 788.9 ps to 633.7 to 770.3 ps (10th to 90th percentile
646.4 to 732.7 ps), TNS from -90.0 to -76.2 ns, setup stayed at -269.0 ps and hold at SS went
from -46.3 to -52.8 ps. What is left is spread inside the hub's own tree (645 to 789 ps) and at
the slices' pins (409.2 to 478.6 ps, slice 3 alone at 478.6), which delay at the branch roots
cannot remove. It was not put into the flow.

top-cts-8.png shows the tree database: the hub's logic in the north strip between the port FIFOs and the
slices, where its trees and the gate tree lie.

Not run on this database: flat timing, scan shift and the metrics. Detailed routing followed
(top-route-4).

Shift-mode hold in the ECO
--------------------------

The flow mode of the top's SDC, which the ECO loads, does not time all of shift-mode hold. Read on
this tree database (placement parasitics, scratch sessions on one and two threads), its scan_clk
arrivals match the shift mode's within 0.27 ps at 3,674 register clock pins, but its hold false
paths between the cfg_clk and fab_clk register lists also remove the scan_clk paths between the
same registers, and the functional ports carry no scan_clk budget in it:

.. list-table::
   :header-rows: 1

   * - Mode
     - hold, SS / FF
     - setup, SS
   * - flow
     - +1.6 / +6.1 ps
     - -45.7 ps (122)
   * - func
     - +17.2 / +6.1 ps
     - -45.7 ps (122)
   * - shift
     - -170.5 / -59.4 ps (85 endpoints each)
     - +149.0 ps

The shift misses are from the reg_* inputs (51 endpoints, -170.5 ps) and from fab_clk registers
(34, -129.2 ps) into the cfg_clk registers, which scan_clk reaches about 140 ps after the top's
fab_clk registers at SS. The top's ECO now times each corner in both modes as sign-off reads them
(flow/scripts/top_modes.tcl, sourced by flow/scripts/top_eco.tcl only, so the slice's stage inputs
are unchanged), and its hold repair sees all four scenes. Tried with the ECO's hold batches on a
copy of this database (not legalized, not routed):

.. list-table::
   :header-rows: 1

   * - 
     - before
     - repair in both modes
     - repair in the flow mode
   * - func setup, SS
     - -45.7 ps (122)
     - -45.7 ps (122)
     - -45.7 ps (122)
   * - func hold, SS / FF
     - +17.2 / -1.3 ps
     - +17.2 / +10.0 ps
     - +15.5 / +10.0 ps
   * - shift hold, SS / FF
     - -165.4 / -53.6 ps
     - +17.2 / +10.0 ps
     - not timed
   * - buffers added
     - 
     - 1,176 (85.8 um2)
     - 170 (12.5 um2)

Four OpenROAD 26Q2 behaviours are handled in that file: read_sdc -mode and set_mode do not change
the mode that SDC commands go to once scenes exist (the command scene is set instead), the clock
arrival helper fails on a clock that the command mode lacks (the functional clock ports are held
at 0 while the shift files are read), its guard against a second referenced input delay does not
tell modes apart (its list is cleared between them), and cells link to the first library read (the
slow corner goes first, since FF-first linking left SS cells with FF arcs). Not yet run: a whole
ECO with four scenes on a routed top, the extracted parasitics (the single read was tried with a
placement SPEF), output-port hold in shift, which passes at the tree stage, and the typical corner.
