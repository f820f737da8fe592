scan-shift-1: every chain of both levels after placement
========================================================

The scan shift check (``make scan-shift``) writes a netlist from each level's database with
openroad, traces every chain in it from its scan input port to its scan output port, and then
simulates the netlist in shift mode. The trace counts the scan flops, the lockup latches and the
inverters on the way, follows the slice chains through the slice instances at the top, and fails on
a chain that forks, stops or loops, and on a scan flop that no chain reaches. The simulation holds
test_se at 1 (and test_mode at 1 at the top), runs scan_clk on the clock ports as the shift-mode
constraints define it (fab_clk and pc_clk at the slice, scan_clk at the top) and drives a random
pattern into every chain at once. A chain passes when its scan output shows the pattern delayed by
the traced length, with the traced polarity, in every cycle after the first flush. Cells are the
functional models that Yosys reads from the ASAP7 Liberty files of all three threshold flavours, with
the clock gate modelled by hand, and the SRAMs are the models in rtl/models.

This run used the placed databases (3_place.odb) of the slice and the top from the rebuild at
1b70a44. The slice runs four-state in Icarus. The top, which holds the eight slice netlists, runs in
Verilator with the slice verilated once as a hierarchical block. Verilator is two-state and starts
every flop at a random value, so an unknown there shows as mismatches. The same top netlist was
also run once four-state in Icarus (``SCAN_TOP_SIMULATOR=icarus``), which took 18 minutes and is
therefore not the default.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Scan flops on chains
     - Lengths
     - Lockups
     - Polarity
     - Simulator, time
     - Result
   * - amx_slice
     - 8
     - 4,834 of 4,834
     - 648 and 650 (seven fab_clk chains), 286 (pc_clk)
     - 0
     - not inverted
     - Icarus, 25 s
     - 8 of 8 pass
   * - amx_top
     - 72
     - 50,290 of 50,290
     - 1,642 to 1,648 (seven fab_clk chains), 88 (cfg_clk), and the 64 slice chains as above
     - 0
     - not inverted
     - Verilator, 193 s
     - 72 of 72 pass
   * - amx_top
     - 72
     - 50,290 of 50,290
     - as above
     - 0
     - not inverted
     - Icarus, 1,102 s
     - 72 of 72 pass, no unknown

Every chain stays in one clock domain, so the flow placed no lockup latch. Every chain has an even
number of flops and no inverter, so every scan output carries the pattern uninverted. Each chain is
shifted for the longest chain's length plus 100 cycles (750 at the slice, 1,748 at the top), so the
shortest top chain is compared over 1,660 cycles. The whole target, netlists included, took
3 minutes 44 seconds.

::

   scan in          scan out         length lockups inverters polarity cycles checked mismatches unknown first bad  result
   test_si_slc[57]  test_so_slc[57]     286       0         0 same       1748    1462          0       0         -  PASS
   test_si_top[1]   test_so_top[1]       88       0         0 same       1748    1660          0       0         -  PASS
   test_si_top[0]   test_so_top[0]     1648       0         0 same       1748     100          0       0         -  PASS
   SCAN SHIFT PASS amx_slice: 8 of 8 chains pass
   SCAN SHIFT PASS amx_top: 72 of 72 chains pass
   - Verilator: Walltime 191.857 s (elab=0.000, cvt=0.000, bld=0.000); cpu 14.411 s on 4 threads; allocated 1533.617 MB

The routed slice (6_final.odb) was finished during this work and was run as well: 8 of 8 chains
pass in Icarus with the same lengths, with its clock tree and repair buffers in place. The top's
placed netlist with this routed slice inside also passed 72 of 72 in Verilator.

Rejected inputs
---------------

``make scan-shift-reject`` runs the slice with two cases from tests/cases and passes only when each
fails on exactly the chains it damages.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Result
   * - scan_shift_cut_enable.args
     - The scan enable of flop 100 on the chain from test_si[2] is tied low in a copy of the netlist.
     - test_si[2] fails with its output unknown in all 100 compared cycles, 7 of 8 chains pass.
   * - scan_shift_swap.args
     - test_si[0] and test_si[1] are driven with each other's pattern.
     - Both chains fail (45 of 100 and 236 of 464 cycles mismatch), 6 of 8 chains pass.

::

   case: scan enable of u_lookup/u_state/g_table_way[2].g_bucket[16].generation[7]$_DFF_P_ (flop 100 of the chain from test_si[2]) tied low
   test_si[2]       test_so[2]          650       0         0 same        750     100          0     100       650  FAIL
   SCAN SHIFT FAIL amx_slice: 7 of 8 chains pass

Not checked
-----------

The top's routed database did not exist yet. ``make scan-shift SCAN_STAGE=6_final`` runs the same
check on both routed databases. The simulation has no delays, so shift timing and hold on the chains
are left to static timing in the shift mode. Capture cycles, the clock gates' functional enables and
fault coverage are not exercised. Lockup latches and inverted chains are handled by the trace but
occur in no chain of this design, so neither was exercised. One seed was used.
