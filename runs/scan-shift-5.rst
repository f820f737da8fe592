scan-shift-5: every chain of slice-route-6 and of the top's tree database of top-cts-7
=======================================================================================

Check: ``make scan-shift SCAN_SLICE_DB=build/flow/amx_slice/results/asap7/amx_slice/base/6_final.odb
SCAN_TOP_DB=build/flow/amx_top/results/asap7/amx_top/base/4_cts.odb`` (checks/scan_shift.py, unchanged
since scan-shift-1) at commit 5cc7532, on the routed slice of slice-route-6 (changed RTL, frozen
outline) and the top's database after its tree stage in top-cts-7 (gate copies, port FIFOs on their
side, the tree stage's hold buffers). The top has no routed database on the changed RTL yet.

Result (build/checks/scan/amx_slice.rpt and amx_top.rpt)::

   scan shift of amx_slice: 8 chains, 4832 flops on chains, 4832 scan flops, 0 plain flops
   simulator icarus, compile 3 s, run 23 s, seed 1
   SCAN SHIFT PASS amx_slice: 8 of 8 chains pass
   scan shift of amx_top: 72 chains, 50274 flops on chains, 50274 scan flops, 0 plain flops
   simulator verilator, compile 194 s, run 1 s, seed 1
   SCAN SHIFT PASS amx_top: 72 of 72 chains pass

The slice has 2 flops fewer on its chains than in scan-shift-4 (4,834, frozen RTL); the two netlists
were not compared flop by flop. The reject cases (``make scan-shift-reject``) were not repeated
in this run; they were seen to fail in scan-shift-1.
