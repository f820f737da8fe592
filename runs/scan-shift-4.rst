scan-shift-4: every chain of the routed slice and of the top after its ECO
==========================================================================

Check: ``make scan-shift SCAN_STAGE=6_final`` (checks/scan_shift.py, unchanged since scan-shift-1) at
commit 2c16c36, on the routed slice of slice-route-3 and the top's final database after its ECO
(top-route-3, with the ECO's 6,987 hold buffers, 229 split tie cells and 87 repair_design buffers).

Result (build/checks/scan/amx_slice.rpt and amx_top.rpt)::

   scan shift of amx_slice: 8 chains, 4834 flops on chains, 4834 scan flops, 0 plain flops
   SCAN SHIFT PASS amx_slice: 8 of 8 chains pass
   scan shift of amx_top: 72 chains, 50290 flops on chains, 50290 scan flops, 0 plain flops
   simulator verilator, compile 294 s, run 1 s, seed 1
   SCAN SHIFT PASS amx_top: 72 of 72 chains pass

The reject cases (``make scan-shift-reject``) were not repeated in this run; they were seen to fail in
scan-shift-1.
