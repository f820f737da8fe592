slice-route-4: the slice rebuilt on its new power grid
======================================================

Flow: ``make views-slice`` at commit 3bce471, eight threads. flow/scripts/slice_pdn.tcl had changed
(power-grid-1: M5 straps of the table SRAMs' own grid, 1.08 um apart, tied to the M6 straps), so the
slice ran again from its power grid through detailed routing, the ECO, the final stage, the GDS and its
three timing views. Nothing else changed.

Every figure that the slice's cells and wires give repeated slice-route-3 to the last digit: the
placement, the tree and global route (no overflow, M5 at 11.62% of its capacity) are the same, since
no cell sits over an SRAM. Detailed routing went from 10,517 violations to none at its 7th iteration
(1,242 s, beside other runs). The ECO swapped 241 cells to SLVT and rerouted 1,358 nets.

6_final_slack.rpt and 6_final_cells.rpt::

   slow    setup wns      2.8 ps    hold  29.1 ps
   typical setup wns    169.0 ps    hold  11.4 ps
   fast    setup wns    235.5 ps    hold   0.2 ps
   router markers 0, antenna nets 0
   standard cells 26098, 3904.9 um2; hold buffers 7.12%; SLVT 20.5%
   fab_clk  slow  insertion 209.7 to 248.5 ps, skew 38.8 ps; pc_clk 145.2 to 163.3 ps, skew 18.1 ps

Sign-off
--------

``signoff run signoff/amx_slice.toml -j 8 --record`` at commit 3bce471 with signoff/pending's
``amx_slice:ir`` row removed, 19 minutes::

   SIGNOFF PASS amx_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

The static drop is 0.45% on VDD and 0.43% on VSS (3.2 and 3.0 mV, at the clock buffer beside the
u_rd_way1 SRAM) against 1.0%. A first run with the row still in place passed the drop itself and failed
ir only on that stale row ("nothing fails under the pending row amx_slice:ir: remove the row").
Mutants: 29 of 30 and 19 of 20 control caught; the survivors are the merged-at-slice acknowledge bit
(no port carries it) and the generation clock-gate enable during link reset (README, open items).

The top was built against slice-route-3's views, which differ from these only in what the grid
changes; it must be rebuilt from its floorplan anyway for its own new grid.
