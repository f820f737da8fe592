metrics-4: hold buffers, SLVT share, utilization and channels of both routed levels
===================================================================================

Check: ``make metrics METRICS_TOP_DB=build/flow/amx_top_preeco/results/asap7/amx_top/base/6_final.odb``
(checks/metrics.py, unchanged since metrics-1) at commit 1874790, on the routed slice of
slice-route-6 and the top's final database of top-route-5 before any ECO (``make
final-top-preeco``), since the top's ECO was stopped (runs/top-route-5.rst).

Result (build/checks/metrics/), the tool's lines::

   metrics of amx_slice from build/flow/amx_slice/results/asap7/amx_slice/base/6_final.odb
         standard cells 26205, 3919.4 um2 (no fill, decap or tap)
         taps 1440, 42.0 um2; macros 4, 936.3 um2
         buffer and delay cells by name: hold* 3913, place* 1226, output* 131, clkload* 93, input* 86, rebuffer* 45, g_entry\[7\].entry_clk* 21, g_entry\[6\].entry_clk* 21
   PASS  hold buffer area: 3913 hold buffers, 285.5 um2, 7.29% of standard-cell area, at most 8%
   PASS  SLVT share: 5176 of 26205 cells, 19.8%, at most 32%
         core 8247.3 um2; standard cells over the core less macros 53.6%; cells, taps and macros over the core 59.4%
   MISS  slice utilization: 59.4% (cells, taps and macros over the core), target 53 +/- 2; standard cells alone 53.6% of the free core
   metrics amx_slice: 1 missed, 0 could not be measured
   metrics of amx_top from build/flow/amx_top_preeco/results/asap7/amx_top/base/6_final.odb
         standard cells 89459, 12171.4 um2 (no fill, decap or tap)
         taps 13577, 395.9 um2; macros 16, 68522.5 um2
         buffer and delay cells by name: hold* 16741, place* 7623, clk_gate_delay* 1951, output* 787, input* 646, clkload* 416, clk_tree* 191, g_entry\[6\].entry_clk* 131
   MISS  hold buffer area: 16741 hold buffers, 1220.4 um2, 10.03% of standard-cell area, at most 8%
   PASS  SLVT share: 15994 of 89459 cells, 17.9%, at most 32%
         core 119543.9 um2; standard cells over the core less macros 23.9%; cells, taps and macros over the core 67.8%
         channels: west end 10.80, u_slice0-u_slice1 10.80, u_slice1-u_slice2 10.80, u_slice2-u_slice3 10.80, u_slice3-u_slice4 10.80, u_slice4-u_slice5 10.80, u_slice5-u_slice6 10.80, u_slice6-u_slice7 10.80, east end 10.80, south strip 8.10 um
   PASS  channel width: 8.10 to 10.80 um (widest west end), at most 12 um
   metrics amx_top: 1 missed, 0 could not be measured

The top's 16,741 hold buffers all come from the tree stage (top-route-5 has had no ECO); they are
10.03% of its standard-cell area against 8%. The slice figures repeat slice-route-6.
