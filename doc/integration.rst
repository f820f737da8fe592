Kirkland-AMX integration notes
==============================

amx_top is delivered as one hardened block of 577.584 x 195.21 um that contains its eight slices.
The chip carries 24 instances, four for each HBM3 stack. Each instance takes fab_clk from the chip
spine, one pc_clk and one scheduler link per pseudo-channel from the HBM side, and configuration
from the management domain. Port behaviour, formats and registers are given in the interface
specification. Floorplan and clocking are derived in the specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 13 11 34 42

   * - Clock
     - Frequency
     - Pin
     - Requirement
   * - fab_clk
     - 1.0 GHz
     - northwest corner, M4
     - From the spine tap at that corner. Setup uncertainty 30 ps, hold 8 ps.
   * - pc_clk[i]
     - 800 MHz
     - south edge under slice i, M5
     - From the HBM PHY, asynchronous to fab_clk and to the other links. Setup uncertainty 30 ps,
       hold 8 ps.
   * - cfg_clk
     - 100 MHz
     - west edge
     - Asynchronous. Setup uncertainty 300 ps, hold 8 ps.
   * - scan_clk
     - 100 MHz
     - west edge
     - Shift only. Setup uncertainty 300 ps, hold 8 ps.

The block is built to a fab_clk insertion of at most 600 ps with at most 100 ps skew across both
levels, and to a pc_clk insertion of at most 350 ps with at most 80 ps skew within a slice. The chip
spine balances fab_clk against this insertion. The measured figures come from the routed databases
and are listed in the README with the run that made them.

The functional mode has test_mode and test_se at 0, and the scan shift mode has both at 1. Each
clock passes a plain multiplexer (amx_clock_mux) controlled by test_mode, and a change of test_mode
can shorten a clock pulse. test_mode must therefore change only while the resets are asserted.

Resets
------

All three resets are active low and asynchronous. Each is synchronized inside the block, for both
assertion and release, by two flops of each clock that uses it. A reset must be held for at least 8
cycles of the slowest clock that receives it, with the clocks running.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Reset
     - Received by
     - Minimum width
     - Takes down
   * - fab_rst_n
     - fab_clk and all pc_clk
     - 10 ns (8 pc_clk cycles)
     - the whole block and all links
   * - pc_rst_n[i]
     - pc_clk[i] and fab_clk
     - 10 ns (8 pc_clk cycles)
     - link i only
   * - cfg_rst_n
     - cfg_clk
     - 80 ns (8 cfg_clk cycles)
     - the cfg_clk side of the register port

The resets may be asserted and released in any order and at any time relative to each other. At
power-up all three are asserted together, with the clocks running. Inside the block each reset pin
reaches only reset synchronizers, within 1.0 ns.

Port timing
-----------

The block is constrained with the budgets below. Each input is assumed to be driven by a
BUFx4_ASAP7_75t_R and each output to drive 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Interface
     - Pins
     - Clock
     - Input delay
     - Output delay
   * - Client
     - cl_*, north edge, port i above slice i
     - fab_clk
     - 450 ps
     - 450 ps
   * - Scheduler link
     - sch_*, pc_rst_n[i], south edge, link i under slice i
     - pc_clk[i]
     - 500 ps
     - 440 ps
   * - Register
     - reg_*, west edge
     - cfg_clk
     - 4.0 ns
     - 4.0 ns
   * - Test
     - test_se, test_si_*, test_so_* (top chains west, slice chains south)
     - scan_clk
     - 3.0 ns
     - 3.0 ns

The client ports cross a channel to their NoC bridges. The client must take an acknowledge in any
cycle, because cl_ack_valid has no ready. A 64-byte command is sent with address bit 0 clear.

Scheduler obligations
---------------------

The scheduler must follow the scheduler rules of the interface specification, section Scheduler
link. For the scheduler design they mean:

- Its command queue holds at least 16 commands per link, since the link starts with 16 credits at
  each link-up and needs no ready.
- It keeps the retires that name one entry (table, way, bucket) in command order on their way back,
  while it may execute and retire different entries in any order.
- It executes a merge with the newest access of the named entry and a RAW read after the named
  write. When the named entry is already gone, the merge is executed as a new access and the RAW
  read without waiting.
- It returns no retire for a read without an entry (op 3), which names no entry and has no
  dependency.
- It drops all state of a link when sch_link_up falls, sends neither retire nor credit while it is
  low, and expects sequence number 0 after it rises.

A link that is down does not stop the block. Its commands are acknowledged to the clients with
link_down status and are not sent, and the count of commands that will get no retire is kept in the
discarded counter of the slice.

Register port
-------------

The management domain drives the four-phase protocol of the interface specification, section
Register port, on cfg_clk. reg_addr, reg_write and reg_wdata must stay stable from the rise of
reg_req until reg_ack rises, and a new request starts only after reg_ack has fallen. The block holds
the request and its answer across the crossing until the far side has seen them, so the access time
is several cfg_clk cycles and depends on the phase of the two clocks. The port has no time-out.

The hash is changed in this order: CTRL.enable is written to 0, STATUS is read until idle is 1, the
masks are written, and CTRL.enable is written to 1.

Power
-----

The block has one supply domain. Its supply pins are on M9, on straps every 50 um under 16 um bump
pads on a 50 um pitch for each rail. Of the 3% static IR-drop limit, 2.0% is for the top and 1.0%
for the inside of a slice, with the bump pads taken as ideal supply points. For IR analysis each
fakeregfile_64x64 draws 1.5 mW (32 in the block) and each fakeregfile_32x46 1.0 mW (8 in the block).
Sign-off's power analysis, from its own activity, puts them at 7.0 mW and 6.5 mW, and the power grids
of both levels are sized for those figures (runs: power-grid-1, slice-route-4).

Scan
----

The block has 72 scan chains, eight at the top on test_si_top and test_so_top and eight in each
slice on test_si_slc[8i+7:8i] and test_so_slc[8i+7:8i]. They shift on scan_clk with test_mode and
test_se at 1. Clock gates are transparent while test_se is 1.

Hand-off views
--------------

Each level is handed off as the views below, written from its routed database. The slice views are
used by the top and need not leave the block unless the chip flow times the slices flat.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - amx_top
     - amx_slice
   * - GDS
     - Full layout, slices included.
     - Full layout.
   * - LEF
     - Abstract with signal pins on the north, south and west edges and supply pins on M9.
     - Abstract with signal pins on the north and south edges (M5) and supply pins on M6.
   * - Liberty
     - Timing model for each corner (SS, TT, FF), one corner per session.
     - Timing model for each corner, used by the top.
   * - Netlist
     - Final Verilog, with the slices as instances.
     - Final Verilog.
   * - SPEF
     - Extracted parasitics for each corner.
     - Extracted parasitics for each corner.
   * - SDC
     - constraints/amx_top.sdc, with SIGNOFF_MODE set to func or shift.
     - constraints/amx_slice.sdc, with SIGNOFF_MODE set to func or shift.

The Liberty views are written from constraints without the input driving cell, because the timing
model would fold it into every arc. The SRAMs have only typical timing views and carry a 10% derate
each way. All timing figures that rest on them are estimates.
