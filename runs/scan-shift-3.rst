scan-shift-3: every chain of the routed slice and of the routed top
===================================================================

Check: ``make scan-shift SCAN_STAGE=6_final`` (checks/scan_shift.py, unchanged since scan-shift-1),
with ``SCAN_TOP_DB`` set to the routed top before its ECO (``6_final.odb`` of
``make final-top-preeco``, top-route-2). The slice is the routed slice of slice-route-3. Commit
1590c95.

Result (build/checks/scan/amx_slice.rpt and amx_top.rpt)::

   scan shift of amx_slice: 8 chains, 4834 flops on chains, 4834 scan flops, 0 plain flops
   SCAN SHIFT PASS amx_slice: 8 of 8 chains pass
   scan shift of amx_top: 72 chains, 50290 flops on chains, 50290 scan flops, 0 plain flops
   simulator verilator, compile 239 s, run 1 s, seed 1
   SCAN SHIFT PASS amx_top: 72 of 72 chains pass

The slice runs four-state in Icarus, the top two-state in Verilator, where an unknown shows as a
mismatch; none did. The routed top's database is the one before its ECO, so the ECO's hold buffers
are not in it. The reject cases (``make scan-shift-reject``) were not repeated in this run; they were
seen to fail in scan-shift-1.
