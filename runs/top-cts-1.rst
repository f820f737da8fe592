top-cts-1: the top clock tree, unfinished
=========================================

Flow: the top as placed in top-place-3, whose inputs are unchanged at commit 9114a06, then the stage ``cts`` (``make cts-top``),
which runs the same stage script as the slice (flow/scripts/clock_tree.tcl) with the slice's placed Liberty view
read at both corners. No H-tree was built. The stock tree builder took the slices' clock pins as
sinks. Four threads.

The tree was built, and the eight port FIFOs were hung on register leaves of fab_clk::

   [INFO CTS-0011]  Clock net "fab_clk_core" for macros has 352 sinks.
   [INFO CTS-0011]  Clock net "fab_clk_core_regs" for registers has 3562 sinks.
   [WARNING CTS-0041] Net "pc_clk_core\[0\]" has 1 sinks. Skipping...
   [INFO FLW-0061] u_column\[6\].u_port/u_fifo/u_macro/rclk on clknet_leaf_131_fab_clk_core_regs, 22.7 um from its buffer

The slices' fab_clk pins share the "macro" tree with the top's clock gates. Each pc_clk mux drives
only its slice's pin, so no pc_clk tree is built at the top.

The run did not finish. Reading the SDC again with propagated clocks took about 13 minutes, since
every port budget measures the arrival at every register at both corners. repair_timing then took
about 20 minutes to find its violators, and its first line was the only figure before the run was stopped
to keep to the time set for this stage::

   [INFO RSZ-0094] Found 3551 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1682.788 | -5373239.0 | -1173320.8 |   3551 | u_slice0/slc_in_cmd[6]

The run used the stage script as it stood before its report section and one comment last changed.
The steps that it reached are the same in the current script.

The worst endpoint is a slice input, timed against the slice's view at its fab_clk pin. The diagnosis
was not made. One lead from the log: to balance fab_clk between the macro tree (the slices' clock pins
and the clock gates) and the register tree, the builder inserted 1,561 delay buffers::

   [INFO CTS-0033] Balancing latency for clock fab_clk
   [INFO CTS-0036]  inserted 1561 delay buffers

Whether they delay the hub's launch registers against the slices' clock pins, which would give a
setup miss of this size at the slice inputs, was not checked. No insertion, skew, hold, hold-buffer or SLVT figure exists for the top.

Not checked: everything after the tree. The slice's view is still the placed one with ideal clocks,
so even a finished run would not see the slice tree's 217 to 260 ps (slice-cts-1) behind each
fab_clk pin. The stage stays out of every default target.
