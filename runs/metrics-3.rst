metrics-3: hold buffers, SLVT share, utilization and channels of both routed levels
===================================================================================

Check: ``make metrics`` (checks/metrics.py, unchanged since metrics-1) at commit 2c16c36, on the routed
slice of slice-route-3 and the top's final database after its ECO (top-route-3).

Result (build/checks/metrics/)::

   metrics of amx_slice from .../amx_slice/base/6_final.odb
   PASS  hold buffer area: 3816 hold buffers, 278.2 um2, 7.12% of standard-cell area, at most 8%
   PASS  SLVT share: 5347 of 26098 cells, 20.5%, at most 32%
   MISS  slice utilization: 59.2% (cells, taps and macros over the core), target 53 +/- 2; standard cells alone 53.4% of the free core
   metrics amx_slice: 1 missed, 0 could not be measured
   metrics of amx_top from .../amx_top/base/6_final.odb
         standard cells 100633, 12816.7 um2 (no fill, decap or tap)
         taps 13607, 396.8 um2; macros 16, 68522.5 um2
   MISS  hold buffer area: 28715 hold buffers, 2093.3 um2, 16.33% of standard-cell area, at most 8%
   PASS  SLVT share: 18452 of 100633 cells, 18.3%, at most 32%
         core 119543.9 um2; standard cells over the core less macros 25.1%; cells, taps and macros over the core 68.4%
   PASS  channel width: 8.10 to 10.80 um (widest west end), at most 12 um
   metrics amx_top: 1 missed, 0 could not be measured

The ECO's 6,987 hold buffers took the top from 12.89% (metrics-2, before the ECO) to 16.33%. Both the
tree stage's 21,728 and these come from the spread of fab_clk at the top (runs/top-route-3.rst), so the
hold-buffer share falls only with a tree that the router keeps.
