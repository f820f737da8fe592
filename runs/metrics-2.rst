metrics-2: hold buffers, SLVT share, utilization and channels of both routed levels
===================================================================================

Check: ``make metrics CHECKS_OUT=build/checks-preeco
METRICS_TOP_DB=build/flow/amx_top_preeco/results/asap7/amx_top/base/6_final.odb`` (checks/metrics.py,
unchanged since metrics-1), at commit 1590c95. The slice is the routed slice of slice-route-3; the top
is the routed top before its ECO (top-route-2).

Result (build/checks-preeco/metrics/)::

   metrics of amx_slice from .../amx_slice/base/6_final.odb
   PASS  hold buffer area: 3816 hold buffers, 278.2 um2, 7.12% of standard-cell area, at most 8%
   PASS  SLVT share: 5347 of 26098 cells, 20.5%, at most 32%
   MISS  slice utilization: 59.2% (cells, taps and macros over the core), target 53 +/- 2; standard cells alone 53.4% of the free core
   metrics amx_slice: 1 missed, 0 could not be measured
   metrics of amx_top from .../amx_top_preeco/results/asap7/amx_top/base/6_final.odb
         standard cells 93325, 12289.8 um2 (no fill, decap or tap)
         taps 13607, 396.8 um2; macros 16, 68522.5 um2
   MISS  hold buffer area: 21728 hold buffers, 1584.0 um2, 12.89% of standard-cell area, at most 8%
   PASS  SLVT share: 14495 of 93325 cells, 15.5%, at most 32%
         core 119543.9 um2; standard cells over the core less macros 24.1%; cells, taps and macros over the core 67.9%
   PASS  channel width: 8.10 to 10.80 um (widest west end), at most 12 um
   metrics amx_top: 1 missed, 0 could not be measured

The top's figures are those of its tree stage, since the database has no hold repair after routing;
the ECO that did not finish in top-route-2 had put 6,970 more hold buffers in before it stopped, which
would take the share further over 8%.
