metrics-5: hold buffers, SLVT share, utilization and channels of both routed levels
===================================================================================

Check: ``make metrics METRICS_TOP_DB=build/flow/amx_top_preeco/results/asap7/amx_top/base/6_final.odb``
(checks/metrics.py, unchanged since metrics-1) with the files of d73f4d2, on the routed slice of
slice-route-6 and the final database of top-route-7 before any ECO (``make route-top-preeco``),
since that top's ECO was stopped (runs/top-route-7.rst).

Result (build/checks/metrics/), the tool's lines::

   OpenROAD 26Q2 
   Features included (+) or not (-): +GPU +GUI +Python
   This program is licensed under the BSD-3 license. See the LICENSE file for details.
   Components of this program may be licensed under more restrictive licenses which must be honored.
   [WARNING ORD-0039] .openroad ignored with -python
   metrics of amx_slice from build/flow/amx_slice/results/asap7/amx_slice/base/6_final.odb
         standard cells 26205, 3919.4 um2 (no fill, decap or tap)
         taps 1440, 42.0 um2; macros 4, 936.3 um2
         buffer and delay cells by name: hold* 3913, place* 1226, output* 131, clkload* 93, input* 86, rebuffer* 45, g_entry\[7\].entry_clk* 21, g_entry\[6\].entry_clk* 21
   PASS  hold buffer area: 3913 hold buffers, 285.5 um2, 7.29% of standard-cell area, at most 8%
   PASS  SLVT share: 5176 of 26205 cells, 19.8%, at most 32%
         core 8247.3 um2; standard cells over the core less macros 53.6%; cells, taps and macros over the core 59.4%
   MISS  slice utilization: 59.4% (cells, taps and macros over the core), target 53 +/- 2; standard cells alone 53.6% of the free core
   metrics amx_slice: 1 missed, 0 could not be measured
   OpenROAD 26Q2 
   Features included (+) or not (-): +GPU +GUI +Python
   This program is licensed under the BSD-3 license. See the LICENSE file for details.
   Components of this program may be licensed under more restrictive licenses which must be honored.
   [WARNING ORD-0039] .openroad ignored with -python
   metrics of amx_top from build/flow/amx_top_preeco/results/asap7/amx_top/base/6_final.odb
         standard cells 81263, 11547.4 um2 (no fill, decap or tap)
         taps 13648, 398.0 um2; macros 16, 68522.5 um2
         buffer and delay cells by name: hold* 8735, place* 7667, clk_gate_delay* 1853, output* 787, input* 646, clkload* 402, clk_tree* 173, g_entry\[6\].entry_clk* 121
   PASS  hold buffer area: 8735 hold buffers, 636.8 um2, 5.51% of standard-cell area, at most 8%
   PASS  SLVT share: 16077 of 81263 cells, 19.8%, at most 32%
         core 119543.9 um2; standard cells over the core less macros 22.6%; cells, taps and macros over the core 67.3%
         channels: west end 10.80, u_slice0-u_slice1 10.80, u_slice1-u_slice2 10.80, u_slice2-u_slice3 10.80, u_slice3-u_slice4 10.80, u_slice4-u_slice5 10.80, u_slice5-u_slice6 10.80, u_slice6-u_slice7 10.80, east end 10.80, south strip 8.10 um
   PASS  channel width: 8.10 to 10.80 um (widest west end), at most 12 um
   metrics amx_top: 0 missed, 0 could not be measured

The top's hold buffers fall from 16,741 (10.03%, metrics-4 on top-route-5) to 8,735 (5.51%), all
from the tree stage, which now stitches the top's chains again leaf by leaf. Its standard cells fall
from 89,459 to 81,263 and its SLVT share rises from 17.9% to 19.8%. The slice figures repeat
slice-route-6, and the slice's utilization misses its target as before. The make target exits
non-zero for that miss.
