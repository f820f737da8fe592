Kirkland-AMX integration notes
==============================

amx_top is delivered as one hardened block of 577.584 x 208.44 um that contains its eight slices and
eight port FIFOs. The chip carries 24 instances, four for each HBM3 stack. Each instance takes
fab_clk from the chip spine, one pc_clk and one scheduler link per pseudo-channel from the HBM side,
and configuration from the management domain. Port behaviour, command formats and the register map
are given in the interface specification, and floorplan and clocking are derived in the
specification.

The block is not signed off. Release 1.0 hands off the routed top of top-route-5 before its ECO
(work folder build/flow/amx_top_preeco, built by ``make route-top-preeco``) with the routed slice
of slice-route-6; the top's ECO, which repairs setup, hold in both modes and slew, did not finish its
detailed routing (top-route-6), so the handed-off top carries the misses that the README lists.
Figures name their run; those of top-route-3 (the frozen RTL, after its ECO) are older and say so.
The views of the released databases are written by ``make views TOP_RUN=amx_top_preeco`` (record
runs/views-2.rst) and the hold-buffer report by ``make hold-report TOP_RUN=amx_top_preeco``
(runs/hold-buffers.rst).

Outline and pins
----------------

The abstract is drawn in R0 with the origin at the lower left corner. The slices stand in a row
along the south edge, and the client ports sit above them on the north edge, port i above slice i.

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 34

   * - Edge
     - Pins
     - Layer
     - Position (um from the lower left corner)
   * - north
     - cl_valid, cl_cmd, cl_ready, cl_ack_valid, cl_ack_tag, cl_ack_status (472 pins)
     - M5
     - x 65.2 to 512.3, port i above slice i
   * - south
     - pc_clk, pc_rst_n, sch_cmd_valid, sch_cmd_data, sch_credit, sch_rtr_valid, sch_rtr_data,
       sch_rtr_ready, sch_link_up, test_si_slc, test_so_slc (888 pins)
     - M5
     - x 13.3 to 544.6, link i and the scan pins of slice i under slice i
   * - west
     - reg_*, cfg_clk, cfg_rst_n, fab_rst_n, scan_clk, test_mode, test_se, test_si_top, test_so_top
     - M4
     - y 149.1 to 204.3
   * - west
     - fab_clk
     - M4
     - y 206.46, the northwest corner
   * - top of the block
     - VDD (11 straps), VSS (12 straps)
     - M9
     - full height, 1.6 um wide, VSS at x = 10.54 + 50k um and VDD at x = 35.54 + 50k um
       (centre lines)

The block routes signals on M2 to M7 and carries its supply grid on M1, M2 and M5 to M9, with M9
straps every 50 um of each rail. The abstract blocks M1 to M9 over the block, so the chip routes
nothing across it and reaches it only at its edge pins and, through V9 and the Pad layer, at its M9
supply straps. Client and link wires meet their pins on M5 from outside the outline, and the west
pins on M4.

Power
-----

The block has one supply domain, VDD and VSS, with no switch, isolation or retention. The chip feeds
it through bump pads on the Pad layer over the M9 straps. The static-drop analysis took the supplies
as ideal at feed points under 16 um bump pads on a 50 um pitch for each rail, four pad rows with
their centres at y = 29.22, 79.22, 129.22 and 179.22 um, five points along the strap under each pad,
220 points on VDD and 240 on VSS. The points are listed in signoff/amx_top.bumps.toml, which
flow/bump_sources.py generates from the top's grid. A chip that feeds the block at other points must
repeat the analysis.

The 3% static-drop limit of each rail is shared between the levels, because their drops add. The
chip's own drop to the bump pads is outside it.

.. list-table::
   :header-rows: 1
   :widths: 20 16 40 24

   * - Level
     - Share of 3%
     - Measured static drop, VDD / VSS
     - Run
   * - amx_top
     - 2.4%
     - 2.05% / 1.71% on the rebuilt top, whose rows keep clear of the first rails above and below
       the slice row. Release 1.0's top read 4.07% / 7.67% (missed) on those rails, which met M5
       only in the channels. 8.50% / 6.17% at the port FIFOs on top-route-3. The committed grid
       solves to 1.91% / 1.42% with the macros' currents alone.
     - top-route-7 (sign-off before its ECO), top-route-5 (release 1.0's --release run),
       ir-band-1, top-route-3, power-grid-1
   * - amx_slice
     - 0.6%
     - 0.56% / 0.53% (0.558% / 0.535% on the released slice-route-6)
     - slice-route-7, slice-route-6

For the drop analysis the statement of work gives 1.5 mW for each fakeregfile_64x64 (32 in the
block) and 1.0 mW for each fakeregfile_32x46 (8 in the block). Sign-off's power analysis on the
workload run puts them at 7.0 mW and 6.5 mW, and both grids are sized for those figures
(power-grid-1). The block draws 392.5 mW on the workload run at TT, 358.4 mW of it in the slices and
port FIFOs (top sign-off of top-route-3).

Dynamic drop, electromigration and crosstalk were not analysed. The kit's technology LEF has no
current-density limits, and no noise analysis was run on either level.

Clocks
------

Each functional clock passes an amx_clock_mux at the top, which selects scan_clk while test_mode is
1. test_mode must change only while the resets are asserted, because a change of the mux select can
shorten a clock pulse.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 28 28

   * - Clock
     - Frequency
     - Pin
     - Setup / hold uncertainty
     - Relation
   * - fab_clk
     - 1.0 GHz
     - west, northwest corner, M4
     - 30 / 8 ps
     - main clock, from the spine tap at that corner
   * - pc_clk[i]
     - 800 MHz
     - south, under slice i, M5
     - 30 / 8 ps
     - from the HBM PHY, asynchronous to fab_clk and to each other
   * - cfg_clk
     - 100 MHz
     - west, M4
     - 300 / 8 ps
     - asynchronous
   * - scan_clk
     - 100 MHz
     - west, M4
     - 300 / 8 ps
     - scan shift only

The insertion below runs from the block's clock pin to every sink, the slices' registers and the
SRAM clock pins included, at each corner without a driver at the pin (runs: top-route-5 before
its ECO and slice-route-6, views-2). The min and max clock_tree_path of the top's Liberty views stop
at the slices' clock pins instead, which puts fab_clk's minimum at 357.6 ps at SS and pc_clk at 24
to 46 ps, so clock planning must use the figures below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 18 18 22

   * - Clock
     - Mode
     - SS, ps
     - TT, ps
     - FF, ps
     - Mean at the top's registers, SS / TT / FF
   * - fab_clk
     - func
     - 536.4 to 703.6
     - 437.3 to 564.5
     - 384.3 to 488.1
     - 629.3 / 495.2 / 422.0
   * - pc_clk[i]
     - func
     - 157.2 to 183.3
     - 120.5 to 140.2
     - 99.9 to 116.4
     - none at the top
   * - cfg_clk
     - func
     - 82.4 to 90.1
     - 61.7 to 67.3
     - 49.7 to 54.3
     - 86.1 / 64.3 / 51.9
   * - scan_clk
     - shift
     - 515.2 to 819.6
     - 415.8 to 618.1
     - 356.6 to 510.6
     - 664.8 / 521.4 / 442.8

Against the statement of work's 600 ps of insertion and 100 ps of skew across the hierarchy, the
block misses both: 703.6 ps and 167.2 ps at SS (views-2; 688.2 ps and 158.0 ps on the rebuilt top
of top-route-7, views-3; 680.0 ps and 168.2 ps on route-fix-1, views-4; 915.4 ps and 311.2 ps on
top-route-3). Sign-off also reads a 151.2 ps spread of fab_clk over the port registers at SS
(top-route-3), and the listed open items of the README give the cause.

The port budgets below count from the mean clock arrival at the top's own registers, given in the
last column. The chip's registers at the far end of the client and register ports must therefore be
clocked at the block's pin arrival plus that mean, and a chip register clocked earlier or later
takes the difference from the chip's side of the budget. The top has no pc_clk register of its own,
since each link runs straight to its slice, so the link budgets count from the pc_clk pin itself,
and the scheduler's registers of link i are balanced against the arrival at pc_clk[i]. The slice's
own insertion to its link registers lies inside the block's side of those budgets. No path runs
between two instances of the block, so the chip need not balance one instance's pins against
another's.

Port timing
-----------

Each budget is the part of the period that the chip may take, counted from the mean clock arrival at
the top's registers of that clock, or from the pin for pc_clk, as the section Clocks explains. The
block was closed with a BUFx4_ASAP7_75t_R driving each input and 10 fF on each output. A chip driver
must be no weaker and a load no larger, or the block must be timed again with the chip's own.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 18 18

   * - Interface
     - Pins
     - Clock
     - func, in / out
     - shift, in / out
   * - Client
     - cl_*, north
     - fab_clk
     - 450 / 450 ps
     - 3.0 / 3.0 ns on scan_clk
   * - Scheduler link
     - sch_*, south, link i on pc_clk[i]
     - pc_clk[i]
     - 500 / 440 ps
     - 3.0 / 3.0 ns on scan_clk
   * - Register
     - reg_*, west
     - cfg_clk
     - 4.0 / 4.0 ns
     - 3.0 / 3.0 ns on scan_clk
   * - Test
     - test_se, test_si_*, test_so_*
     - scan_clk
     - static
     - 3.0 / 3.0 ns

The minimum delay of every port is 0 ps from the same reference. The resets are asynchronous and
have no budget. In the functional mode test_mode and test_se are 0 and the scan pins hold still.

The constraints that the integrator reads are written for each mode and corner
(build/views/amx_top/amx_top_MODE_CORNER.sdc). They hold the clocks, uncertainty, case analysis and
port budgets, with each budget turned into a delay at the block's pin by the mean arrival of that
corner, and no driving cell or load. The block's own constraints (constraints/amx_top.sdc with
SIGNOFF_MODE set to func or shift) stay the reference for the block's internal paths.

Resets
------

All three resets are active low and asynchronous. Each is synchronized inside the block, for both
assertion and release, by two flops of each clock that uses it. A reset must be held for at least 8
cycles of the slowest clock that receives it, with the clocks running. Inside the block each reset
pin reaches only reset synchronizers, within 1.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Reset
     - Received by
     - Minimum width
     - Effect of this reset alone
   * - fab_rst_n
     - fab_clk and every pc_clk
     - 10 ns (8 pc_clk cycles)
     - All fab_clk logic of both levels, registers and status counters included. cl_ready is low,
       commands accepted and not acknowledged get no acknowledge, and all eight links go down.
   * - pc_rst_n[i]
     - pc_clk[i] and fab_clk
     - 10 ns (8 pc_clk cycles)
     - Link i goes down and its commands are acknowledged with link_down. The other links run on.
   * - cfg_rst_n
     - cfg_clk
     - 80 ns (8 cfg_clk cycles)
     - The cfg_clk side of the register port. An access in progress may complete on the fab_clk side
       and its answer is dropped. The registers keep their values.

At power-up all three resets are asserted together, with the clocks running and test_mode at 0. They
may then be released in any order. Link i comes up once both fab_rst_n and pc_rst_n[i] are released,
with 16 credits and sequence number 0, and sch_link_up[i] rises no earlier than the third pc_clk[i]
edge after the fab_clk end leaves reset. Because CTRL.enable resets to 1, cl_ready rises at the
third fab_clk edge that samples fab_rst_n high, and the fourth is the first edge that can accept a
command. A reset of one domain may be applied at any time later, and the outcome at each port is
given in the interface specification, section Resets.

Register port
-------------

The management domain drives the four-phase protocol of the interface specification, section
Register port, on cfg_clk. reg_addr, reg_write and reg_wdata must stay stable from the rise of
reg_req until reg_ack rises, and a new request starts only after reg_ack has fallen. While fab_clk
runs and its logic is out of reset, reg_ack rises at the fourth cfg_clk edge that samples reg_req
high, and no earlier than the sixth cfg_clk edge that samples cfg_rst_n high, since cfg_rst_n
reaches the port's cfg_clk flops through two synchronizer flops. That is within five cfg_clk cycles
of the request, or of the first cfg_clk edge after cfg_rst_n is released when the request comes
before that edge, at the frequencies of section Clocks, where the fab_clk side answers within one
cfg_clk period. The port has no time-out. The hash is changed in this order: CTRL.enable is written
to 0, STATUS is read until idle is 1, the masks are written, and CTRL.enable is written to 1. The
register map is given in the interface specification.

Scheduler obligations
---------------------

The scheduler must follow the scheduler rules of the interface specification, section Scheduler
link. For the scheduler design they mean:

- Its command queue holds at least 16 commands per link, since the link starts with 16 credits at
  each link-up and has no ready.
- It keeps the retires that name one entry (table, way, bucket) in command order on their way back,
  while it may execute and retire different entries in any order.
- It executes a merge with the newest access of the named entry and a RAW read after the named
  write. When the named entry is already gone, the merge is executed as a new access and the RAW
  read without waiting.
- It returns no retire for a read without an entry (op 3), which names no entry and has no
  dependency.
- It drops all state of a link when sch_link_up falls, sends neither retire nor credit while it is
  low, and expects sequence number 0 after it rises.

A link that is down does not stop the block. Its commands are acknowledged with link_down status and
are not sent, and the slice's discarded counter keeps the count of commands that will get no retire.

Scan
----

The block has full scan with clock gating: 72 chains, eight at the top and eight in each slice.
Every chain stays within one clock domain, so no chain has a lockup latch. Each scan flop passes its
value on from QN, so alternate flops of a chain hold the shifted bit inverted. Every chain has an
even length, and its output repeats its input delayed by its length.

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - Chains
     - Clock domain
     - Length
     - Pins
   * - top chains 0 and 2 to 7
     - fab_clk
     - 1,648 (chain 7: 1,642)
     - test_si_top[k], test_so_top[k], west
   * - top chain 1
     - cfg_clk
     - 88
     - test_si_top[1], test_so_top[1], west
   * - slice i, chains 0 and 2 to 7
     - fab_clk
     - 650 (chain 7: 648)
     - test_si_slc[8i+k], test_so_slc[8i+k], south under slice i
   * - slice i, chain 1
     - pc_clk
     - 286
     - test_si_slc[8i+1], test_so_slc[8i+1], south under slice i

To shift, test_mode is set to 1 while the resets are asserted, so that every clock mux passes
scan_clk, and test_se is then held at 1, which also opens every clock gate. The chains shift on the
rising edge of scan_clk at up to 100 MHz with the 3.0 ns port budgets above. The longest chain takes
1,648 cycles to load. Every chain shifts in simulation of the routed netlists of both levels (run:
scan-shift-6, on slice-route-6 and top-route-5 before its ECO; scan-shift-7 on the rebuilt top of
top-route-7, whose chains are stitched again in clock-leaf order). Shift-mode hold is still missed
(-133.4 ps at SS at the top and -168.7 ps across the hierarchy timed flat, top-route-5 before its
ECO; -15.2 ps at the top and -88.8 ps flat, inside the slices, on top-route-7), so the block's shift
timing is not signed off. The capture mode is not a signed-off mode, and patterns must mask
captures across clock domains, as the register port's crossing.

Hand-off views
--------------

``make views`` writes both levels' views under build/views/LEVEL/ from the routed databases, and its
record (runs/views-2.rst for release 1.0) lists each file with its size and header line. ``TOP_RUN`` names the top's
work folder under build/flow, ``HANDOFF_SLICE`` and ``HANDOFF_TOP`` name results folders directly,
and ``HANDOFF_LABEL_SLICE`` and ``HANDOFF_LABEL_TOP`` give the run names that the records carry. The
slice views are used by the top and need not leave the block unless the chip times the slices flat.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Files
     - Content
   * - GDS
     - LEVEL.gds
     - The flow's stream of the level with the kit's cells. The top's carries the handed-off slice
       layout in place of the slice that the flow merged, once the slice's abstract is shown to be
       the one the top was built with. The SRAMs are empty cells, since the kit has no layout for
       them.
   * - LEF
     - LEVEL.lef
     - Abstract with the signal pins, the supply pins on their layers (M9 at the top, M6 in the
       slice) and every occupied layer blocked over the outline.
   * - Liberty
     - LEVEL_MODE_CORNER.lib, modes func and shift, corners ss, tt and ff
     - Timing model from the extracted parasitics of one corner, written in a session with that
       corner alone. The top's reads the slice's of the same mode and corner. The models carry no
       timing derate, and their comment gives the source, the mean clock arrivals and the ports
       whose arcs pass an SRAM.
   * - Netlist
     - LEVEL.v, LEVEL_pg.v
     - The routed netlist with its scan chains, without fill, decap and tap cells, and the
       power-aware netlist with every cell and its supply connections.
   * - SPEF
     - LEVEL_CORNER.spef
     - Extracted parasitics of each corner, as the final stage wrote them. The kit has one
       extraction rule set, so the three files hold the same values.
   * - SDC
     - LEVEL_MODE_CORNER.sdc
     - The integrator's constraints described under Port timing.
   * - Database
     - LEVEL.odb
     - Copy of the routed database.

The flow's GDS of top-route-3 holds the slice of slice-route-3 (274,306 shapes), and the views
replace it with slice-route-4 (274,370 shapes). The two differ only in the slice's power grid, and
the slice's abstract, pins and supply pins, is the same in both. The SRAMs (fakeregfile_64x64 and
fakeregfile_32x46) have a typical timing view only. The block's own timing gives them a 10% derate
each way and calls every figure that rests on them an estimate. No port arc of either level's models
passes an SRAM data pin, and the SRAMs' part of the clock insertion is their pin load alone.
