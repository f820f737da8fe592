scan-shift-7: every chain of slice-route-6 and of the routed top of top-route-7
===============================================================================

Check: ``make scan-shift SCAN_STAGE=6_final
SCAN_TOP_DB=build/flow/amx_top_preeco/results/asap7/amx_top/base/6_final.odb`` (checks/scan_shift.py,
unchanged since scan-shift-1) with the files of d73f4d2, on the routed slice of slice-route-6 and the
final database of top-route-7 before any ECO. The top's chains are those that its tree stage
stitched again leaf by leaf, so this is the first shift of those chains. The top's object folder
(build/checks/scan/top) was removed before the run, after the cut header of scan-shift-6.

Result (build/checks/scan/amx_slice.rpt and amx_top.rpt)::

   python3 checks/scan_shift.py --cells build/checks/scan/cells.v --models rtl/models/fakeregfile_64x64.sv --models rtl/models/fakeregfile_32x46.sv --netlist build/checks/scan/amx_top.v --netlist build/checks/scan/amx_slice.v --top amx_top --clock scan_clk --hold test_mode=1 --hold test_se=1 --simulator verilator --work build/checks/scan/top --report build/checks/scan/amx_top.rpt || status=1; \
   scan shift of amx_slice: 8 chains, 4832 flops on chains, 4832 scan flops, 0 plain flops
   simulator icarus, compile 8 s, run 85 s, seed 1
   SCAN SHIFT PASS amx_slice: 8 of 8 chains pass
   scan shift of amx_top: 72 chains, 50274 flops on chains, 50274 scan flops, 0 plain flops
   simulator verilator, compile 491 s, run 3 s, seed 1
   SCAN SHIFT PASS amx_top: 72 of 72 chains pass

Each of the 72 chains (8 top chains and the 64 slice chains through the eight slices) is traced in
the netlist, then simulated with test_mode and test_se held at 1, and its scan output matched the
pattern at its scan input, delayed by the traced length, with no mismatch (two-state, so an
unknown would show as one). The reject cases (``make scan-shift-reject``) were not repeated in
this run; they were seen to fail in scan-shift-1.

The same command was run again once the slice of slice-route-7 (chains stitched again leaf by leaf)
was in the build folder, so that the top's netlist was simulated with the new slice's::

   scan shift of amx_slice: 8 chains, 4832 flops on chains, 4832 scan flops, 0 plain flops
   simulator icarus, compile 5 s, run 50 s, seed 1
   SCAN SHIFT PASS amx_slice: 8 of 8 chains pass
   scan shift of amx_top: 72 chains, 50274 flops on chains, 50274 scan flops, 0 plain flops
   simulator verilator, compile 387 s, run 2 s, seed 1
   SCAN SHIFT PASS amx_top: 72 of 72 chains pass
