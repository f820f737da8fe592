metrics-1: hold buffers, SLVT share, utilization and channels
==============================================================

Check: ``make metrics`` (checks/metrics.py in ``openroad -python``), which reads one database per
level and prints PASS or MISS for each target, and FAIL for anything it cannot measure. Standard
cells are the instances of LEF class CORE and the tie cells, so fill, decap, taps and macros are left
out. A hold buffer is an instance whose own name (the part after the last ``/``) is ``hold`` and a
number, which is how repair_timing names the buffers it inserts at the tree, global-route and ECO
stages.

Databases, copied to build/checks/ before reading, since the flow was rebuilding them:

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Stage
   * - amx_slice
     - 6_final.odb, written 05:30 by the rebuild started at 04:23 (commit 1b70a44 and the working tree)
     - final, after the ECO stage
   * - amx_top
     - 3_place.odb, written 02:06 (top-place-3)
     - detailed placement, no clock tree

Results
-------

::

   metrics of amx_slice from build/checks/metrics/slice_6_final.odb
         standard cells 25963, 3894.4 um2 (no fill, decap or tap)
         taps 1440, 42.0 um2; macros 4, 936.3 um2
   PASS  hold buffer area: 3690 hold buffers, 269.0 um2, 6.91% of standard-cell area, at most 8%
   PASS  SLVT share: 5072 of 25963 cells, 19.5%, at most 32%
         core 8247.3 um2; standard cells over the core less macros 53.3%; cells, taps and macros over the core 59.1%
   MISS  slice utilization: 59.1% (cells, taps and macros over the core), target 53 +/- 2; standard cells alone 53.3% of the free core

   metrics of amx_top from build/checks/flat/inputs/top_3_place.odb
   PASS  hold buffer area: 0 hold buffers, 0.0 um2, 0.00% of standard-cell area, at most 8%
   PASS  SLVT share: 17673 of 66515 cells, 26.6%, at most 32%
         channels: west end 10.80, u_slice0-u_slice1 10.80, ..., u_slice6-u_slice7 10.80, east end 10.80, south strip 8.10 um
   PASS  channel width: 8.10 to 10.80 um (widest west end), at most 12 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - slice 4_cts
     - slice 5_2_route
     - slice 6_final
     - top 3_place
   * - hold buffers
     - 8% of standard-cell area
     - 3,449, 6.49%
     - 3,539, 6.64%
     - 3,690, 6.91%
     - none yet
   * - SLVT share
     - 32% of cells
     - 19.4%
     - 19.5%
     - 19.5%
     - 26.6%
   * - utilization, cells, taps and macros over the core
     - 53% (slice)
     - 58.9%
     - 58.9%
     - 59.1%
     - 66.0%
   * - utilization, standard cells over the core less macros
     -
     - 53.0%
     - 53.1%
     - 53.3%
     - 19.5%
   * - widest channel
     - 12 um
     -
     -
     -
     - 10.80 um

Hold buffer count
-----------------

The tree stage's log and the global-route stage's log give the buffers inserted, and the count on
5_2_route matches their sum. The ECO stage added 151 more::

   cts.log           [INFO RSZ-0032] Inserted 3449 hold buffers.
   global_route.log  [INFO RSZ-0032] Inserted 90 hold buffers.

The flow's own reports (flow/scripts/clock_tree.tcl and route_timing.tcl) match ``hold*`` against
the whole instance name. repair_timing places a buffer inside the module of its load, so about 200
buffers are named like ``u_lookup/u_pipe/hold2664`` and are not counted there. slice-cts-1 reported
3,244 buffers and 6.04% where this check reads 3,449 and 6.49% on the same database, and the final
stage's report reads::

   hold buffers   3481, 253.8 um2, 6.52% of standard-cell area (limit 8%)

against 3,690 and 6.91% here. The flow's reports should match the last part of the name.

Utilization
-----------

The plan sizes the slice as cells and SRAMs at 53% of its area, and the floorplan stage and the
placement check use the same definition (every cell, tap and macro over the core), so the target is
judged on it with the placement check's tolerance of 2 points. The slice reaches 59.1% because the
core was sized from the synthesized netlist plus 3%, and scan, the clock tree (about 1,200 SLVT
buffers and 200 dummy loads) and 3,690 hold buffers came after. Taken as standard-cell area over
the core less the SRAMs, the same slice is at 53.3%, which agrees with the plan only by chance.

Channels
--------

The channels are measured between the placed outlines of the eight slice macros, from the die edge
to the first and last slice, and from the south die edge to the slice row (the link strip). All are
as the floorplan script sets them, 10.80 um between slices and at both ends and 8.10 um under the
row, within the 12 um limit.

Rejects
-------

``make metrics-reject`` runs the slice's 6_final database with tests/cases/metrics_tight_limits.toml, which
tightens the SLVT limit to 1%, and then the slice's database read as the top::

   MISS  SLVT share: 5072 of 25963 cells, 19.5%, at most 1%
   FAIL  database: holds amx_slice, not amx_top
   FAIL  channels: 0 amx_slice macros placed, expected 8

Both exit with status 1, as the target requires.

Not checked: the routed top, which did not exist during this run, so the top's hold buffers and
its SLVT share after a clock tree are open. The slice's ECO stage was being run again at 05:42, and
its new 6_final.odb was not read.
