scan-shift-8: every chain of the rebuilt slice and of the routed top of top-route-8
===================================================================================

Check: ``make scan-shift SCAN_STAGE=6_final
SCAN_TOP_DB=build/flow/amx_top_preeco/results/asap7/amx_top/base/6_final.odb`` (checks/scan_shift.py,
unchanged since scan-shift-1) with the files of 5c75da3, on the routed slice rebuilt in top-route-8
(the same as slice-route-7) and the final database of top-route-8 before any ECO, in a build folder
that started empty on the new machine.

Result (build/checks/scan/amx_slice.rpt and amx_top.rpt)::

   scan shift of amx_slice: 8 chains, 4832 flops on chains, 4832 scan flops, 0 plain flops
   simulator icarus, compile 4 s, run 29 s, seed 1
   SCAN SHIFT PASS amx_slice: 8 of 8 chains pass
   scan shift of amx_top: 72 chains, 50274 flops on chains, 50274 scan flops, 0 plain flops
   simulator verilator, compile 264 s, run 1 s, seed 1
   SCAN SHIFT PASS amx_top: 72 of 72 chains pass

The chains, flop counts and verdicts are those of scan-shift-7. The reject cases (``make
scan-shift-reject``) were not repeated in this run; they were seen to fail in scan-shift-1.
