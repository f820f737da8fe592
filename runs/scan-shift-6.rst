scan-shift-6: every chain of slice-route-6 and of the routed top of top-route-5
===============================================================================

Check: ``make scan-shift SCAN_STAGE=6_final
SCAN_TOP_DB=build/flow/amx_top_preeco/results/asap7/amx_top/base/6_final.odb`` (checks/scan_shift.py,
unchanged since scan-shift-1) with the flow files of 1874790, on the routed slice of slice-route-6
and the top's final database of top-route-5 before any ECO (``make final-top-preeco``). The top's
chains are those stitched by location after global placement, since the tree stage of the flow
does not re-stitch them.

Result (build/checks/scan/amx_slice.rpt and amx_top.rpt)::

   scan shift of amx_slice: 8 chains, 4832 flops on chains, 4832 scan flops, 0 plain flops
   simulator icarus, compile 5 s, run 55 s, seed 1
   SCAN SHIFT PASS amx_slice: 8 of 8 chains pass
   scan shift of amx_top: 72 chains, 50274 flops on chains, 50274 scan flops, 0 plain flops
   simulator verilator, compile 417 s, run 2 s, seed 1
   SCAN SHIFT PASS amx_top: 72 of 72 chains pass

A first run of the same command, in the same session, failed the top with 0 of 72 chains: the
Verilator build stopped on a C++ header cut short (``Vamx_slice___024root.h:5: error: unterminated
#ifndef``) in an object folder kept from an earlier build. With that folder removed the run above
passed. The check's own stop on a failed compile is what reported it; the cause of the cut header
was not read. The reject cases (``make scan-shift-reject``) were not repeated in this run; they were
seen to fail in scan-shift-1.
