metrics-6: hold buffers, SLVT share, utilization and channels of both routed levels
===================================================================================

Check: ``make metrics METRICS_TOP_DB=build/flow/amx_top_preeco/results/asap7/amx_top/base/6_final.odb``
(checks/metrics.py, unchanged since metrics-1) with the files of 5c75da3, on the routed slice
rebuilt in top-route-8 (the same as slice-route-7) and the final database of top-route-8 before any
ECO.

Result (build/checks/metrics/), the tool's lines::

   metrics of amx_slice from build/flow/amx_slice/results/asap7/amx_slice/base/6_final.odb
         standard cells 23900, 3751.4 um2 (no fill, decap or tap)
         taps 1440, 42.0 um2; macros 4, 936.3 um2
         buffer and delay cells by name: hold* 1611, place* 1227, output* 131, clkload* 93, input* 86, rebuffer* 42, g_entry\[7\].entry_clk* 21, g_entry\[6\].entry_clk* 21
   PASS  hold buffer area: 1611 hold buffers, 117.7 um2, 3.14% of standard-cell area, at most 8%
   PASS  SLVT share: 5257 of 23900 cells, 22.0%, at most 32%
         core 8247.3 um2; standard cells over the core less macros 51.3%; cells, taps and macros over the core 57.3%
   MISS  slice utilization: 57.3% (cells, taps and macros over the core), target 53 +/- 2; standard cells alone 51.3% of the free core
   metrics amx_slice: 1 missed, 0 could not be measured
   metrics of amx_top from build/flow/amx_top_preeco/results/asap7/amx_top/base/6_final.odb
         standard cells 81534, 11590.2 um2 (no fill, decap or tap)
         taps 13648, 398.0 um2; macros 16, 68522.5 um2
         buffer and delay cells by name: hold* 8769, place* 7667, clk_gate_delay* 1915, output* 787, input* 646, clkload* 402, wire* 174, clk_tree* 173
   PASS  hold buffer area: 8769 hold buffers, 639.3 um2, 5.52% of standard-cell area, at most 8%
   PASS  SLVT share: 16253 of 81534 cells, 19.9%, at most 32%
         core 119543.9 um2; standard cells over the core less macros 22.7%; cells, taps and macros over the core 67.3%
         channels: west end 10.80, u_slice0-u_slice1 10.80, u_slice1-u_slice2 10.80, u_slice2-u_slice3 10.80, u_slice3-u_slice4 10.80, u_slice4-u_slice5 10.80, u_slice5-u_slice6 10.80, u_slice6-u_slice7 10.80, east end 10.80, south strip 8.10 um
   PASS  channel width: 8.10 to 10.80 um (widest west end), at most 12 um
   metrics amx_top: 0 missed, 0 could not be measured

The slice repeats slice-route-7 exactly, and its utilization misses the floorplan's band as before,
so the make target exits non-zero. The top has 271 standard cells more than top-route-7 (81,263).
184 of them are the buffers of the global route's repair with margins and 34 are hold buffers
(8,769, 5.52%). Its SLVT share is 19.9% and its channels are unchanged.
