scan-shift-2: every chain of the routed slice and of the top after its tree stage
=================================================================================

Check: ``make scan-shift`` as in scan-shift-1 (checks/scan_shift.py), with
``SCAN_SLICE_DB`` set to the routed slice of slice-route-3 (``6_final.odb``) and ``SCAN_TOP_DB`` to the
top after its tree stage, with the tree, the threshold swap and 21,728 hold buffers (``4_cts.odb`` of
top-cts-3). The routed top did not exist when this ran. Commit 3d4c954 (the check is unchanged since
scan-shift-1).

Result::

   scan shift of amx_slice: 8 chains, 4834 flops on chains, 4834 scan flops, 0 plain flops
   simulator icarus, compile 3 s, run 20 s, seed 1
   SCAN SHIFT PASS amx_slice: 8 of 8 chains pass
   scan shift of amx_top: 72 chains, 50290 flops on chains, 50290 scan flops, 0 plain flops
   simulator verilator, compile 272 s, run 1 s, seed 1
   SCAN SHIFT PASS amx_top: 72 of 72 chains pass

The slice's chains keep the lengths of scan-shift-1 (648 and 650 on fab_clk, 286 on pc_clk) with no
lockup latch and no inversion, and run four-state in Icarus, so no unknown reached a scan output. The
top runs two-state in Verilator, where an unknown would show as a mismatch; none did. With the hold
buffers of the tree stage in the database, every chain still shifts. The reject cases of the check
(``make scan-shift-reject``) were not repeated in this run; they were seen to fail in scan-shift-1.
