ir-band-1: the static-drop band above the slice row
===================================================

Inputs: the release run's sign-off of top-route-5 before its ECO (ir/VDD and ir/VSS voltage and
current maps, power/instances.tsv, the exported layout/final.odb), flow/scripts/top_pdn.tcl and
top_floorplan.tcl. The reading was done with scratch scripts (a rail-by-rail voltage summary from the
maps, shape and via counts from the database, a one-dimensional resistive model of the M1 and M2
rails, and a rerun of the sign-off's own ir scripts on an edited copy of the database), which are not
committed. Fix: 6cb2a85.

Cause
-----

The drop that the sign-off's maps showed in the hub's lowest rows (y 140 to 160 um) sits on four
followpin rails only: the first VDD rail (y 149.31) and VSS rail (y 149.58) above the slice row and
the last ones (y 7.83 and 7.56) below it. Each met M5 through an M2-M5 stack only at the 18 core M5
straps in the channels between slices, 70.8 um apart, where every other rail has 107 stacks, 5.4 um
apart. The taps' row halo left one row (0.27 um) free north and south of each slice, but the slice
grid's halo in top_pdn.tcl is 0.54 um, and the grid tool trims each cut strap back to its last via,
so the core M5 straps started at y 149.83 (VDD) and 150.10 (VSS) above the slices, just past those
rails::

   rail (y um)  net   pins in the hub  worst drop  M2-M5 stacks
   149.31       VDD   622              27.69 mV    18
   149.85       VDD   943               2.76 mV    107
   149.58       VSS   1019             52.92 mV    18
   150.12       VSS   952               2.24 mV    107
   7.83         VDD   whole width       7.13 mV    18
   7.56         VSS   whole width      14.86 mV    18

The VSS rail at 149.58 feeds two rows, including the fab_clk leaf buffers placed above each slice's
clock pin (clk_leaf_3, 23 to 28 uW each), and carries 1.13 mA against 0.63 mA on the VDD rail, which
is why VSS read 7.56% and VDD 3.96%. The model of the rails puts the worst points on the same cells
as the sign-off (place11901 for VDD, clk_leaf_3 for VSS), about 20% high since it leaves out the
cells' own M1. Density is not the cause: the 40 x 20 um boxes just above the band draw 9.24 mW
against the band's 4.89 mW and drop at most 4 mV. The M7 to M9 straps run over the whole slice row,
the nearest source point is 12 um away, and the slices' supply pins (M6 straps fed from M7 directly
above) take none of their current through the hub's rows.

With the four rails given a stack at every M5 strap in an edited copy of the database, the
sign-off's own ir scripts gave 2.05% on VDD and 1.71% on VSS (worst points at the port FIFOs'
pins, u_column[7] and u_column[3]), with the slices at 38.28 mW each.

Fix
---

The taps' row halo north and south of a macro is now three rows (0.81 um), so no row sits where the
grid's halo leaves the rails without stacks. The grid itself is unchanged, so the M5 straps keep
their distance from the slices' M5 pins. On the rebuilt grid (2_pdn.odb of the top's rebuild at
6cb2a85) the rows above slice 3 start at y 149.85 and those below end at 7.29, the M5 straps start at
149.83 (VDD) and 150.10 (VSS) and end at 7.31 and 7.04, and over x 160 to 440 um the first two rails
on each side carry 157 vias each, as the rails beyond them do. Placement loses 39,712 sites (1.2% of
3,441,208), the rows beside the slices and under the FIFOs. The drop itself has not been read on a
routed database with this fix.

Workload power
--------------

The top's workload power read 87.8 mW in the release run and 394.0 mW at 5ab1323 on the same
database. The difference, 306.25 mW, is eight times the slice's own 38.2817 mW: the top counts each
slice with its own run's power, and in the release run the slice's folder had been emptied by the
slice's sign-off starting beside it (the cause of that run's levels failure), so every slice counted
0 W in power and ir. The top's --release run afterwards, with the slice's run finished, read 394 mW
and 4.07% / 7.67%. The slices' current barely moves the drop, because none of it reaches the four
rails. The release run's power figure and its drop are therefore without the slices.
