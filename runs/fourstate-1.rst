fourstate-1: control outputs after reset, synthesized netlists
==============================================================

The four-state check (``make fourstate``) simulates the flow's synthesized netlists in Icarus: the
top's 1_2_yosys_linked.v with the slice's 1_2_yosys.v as the eight slice instances, the cell models
that Yosys reads from the ASAP7 Liberty files with the clock gate modelled by hand, and the SRAM
models from rtl/models. Flops and SRAM words start unknown. The control outputs are the 42 bits of
cl_ready, cl_ack_valid, sch_cmd_valid, sch_rtr_ready, sch_link_up, reg_ack and reg_error, which are
the valid, ready, acknowledge, link-up and error ports of amx_top in the interface description (its
credit and idle signals are inputs or internal).

The clocks run at the testbench's periods and phases with test_mode at 0. All resets are asserted
from time 0 for 22 cfg_clk cycles (220 fab_clk cycles) and released together. The design then idles
for 300 fab_clk cycles, a client reads CTRL over the register port, and every port sends a write and
a read to addresses of its own, while the scheduler model returns a credit for each link command and
sends no retire. Every control output must be 0 or 1 at each falling fab_clk edge and at each of its
changes from the cycle of the reset release on. The netlists are those of the rebuild at 1b70a44.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Known from fab_clk cycle (0 = release)
   * - cl_ready[7:0], cl_ack_valid[7:0]
     - -217
   * - sch_cmd_valid, sch_rtr_ready, sch_link_up, links 0 to 5
     - -216
   * - sch_cmd_valid, sch_rtr_ready, sch_link_up, links 6 and 7
     - -215
   * - reg_ack, reg_error
     - -194

Every control output was known within three cycles of its clock after the reset was applied and
stayed known to the end, 670 fab_clk cycles after the release. All 16 commands were accepted, sent on
their links and acknowledged. Compiling took 46 s and the run 38 s.

::

   register read CTRL: reg_ack 1 after 4 cfg_clk cycles, reg_rdata 00000001, reg_error 0
   commands sent 16, link commands 16, acknowledges 16
   simulated 670 fab_clk cycles after release
   FOURSTATE PASS: 42 control outputs known from fab_clk cycle 0 after release

Rejected input
--------------

``make fourstate-reject`` runs the same simulation with tests/cases/fourstate_cfg_reset_held.args,
which never asserts cfg_rst_n, and passes only when reg_ack is reported unknown to the end. The
unreset request flag of the register bridge crosses into fab_clk as an unknown, so besides reg_ack
and reg_error the register file, CTRL.enable and through it every cl_ready, cl_ack_valid and
sch_cmd_valid stay unknown. The link outputs on pc_clk stay known.

::

   reset cfg_rst_n is never asserted
   register read CTRL: reg_ack x after 50 cfg_clk cycles, reg_rdata xxxxxxxx, reg_error x
   reg_ack            never  FAIL
   reg_ack unknown in fab_clk cycle 2 after release
   FOURSTATE FAIL: 28 failures

Not checked
-----------

The run covers only the synthesized netlists, without scan flops, delays or the clock tree, and
only functional mode. It applies every reset together and once. A reset of one domain alone, a
reset in mid-traffic and retires from the scheduler are left to the testbench on the RTL, where
unknowns are not propagated as they are here. 16 commands exercise only a small part of the tables,
and the SRAM words that no command wrote stay unknown.
