power-grid-1: supply straps over the SRAMs of both levels, tie fan-out at the top
================================================================================

Flow: commit abd3f27 (flow/scripts/top_pdn.tcl, slice_pdn.tcl, top_ties.tcl, top_floorplan.tcl), run
in a second work folder on the same machine, four threads: the top from its floorplan to detailed
placement on the synthesized netlist of top-route-2, and the slice's power grid with its later stages
to global route. The routed databases of top-route-3 and slice-route-3 were left alone, so both levels
must be rebuilt from their power grid before these changes reach a layout.

Cause
-----

Sign-off put the top's worst static drop inside the port FIFOs (8.49% on VDD, 6.14% on VSS against
2%) and the slice's at a table SRAM (1.21% and 1.33% against 1.0%). Each port FIFO draws 6.5 mW
(9.3 mA) and each table SRAM 7.0 mW (10 mA), both through thin M4 supply bars. The core grids' M5
straps, 5.4 um apart, cross a 6.08 um FIFO with one strap of each net, and above the FIFOs the top's
M7 (10.8 um pitch) and M8 (21.6 um pitch) leave the nearest M9 strap of one rail up to 25 um away.

Fix
---

* Each SRAM macro grid gets M5 straps of its own, 1.08 um apart, across its M4 bars and tied to the
  core's M6 straps (both levels).
* At the top, M7 goes to a 2.7 um pitch and M8 to 4.8 um. M8 carries no signals and M7 carried 0.77%
  of its capacity in top-route-1's global route.
* The FIFOs' grid halo reaches the core edge above them. With the default halo the clipped core straps
  left 0.032 um M6 slivers there and PDN-0110 warnings (no via fits).
* The top splits its ties at the floorplan (one tie a load, ties on macro pins or with one load kept),
  as its ECO does since top-route-3.

A denser variant (M5 straps 0.54 um apart and M6 straps of the FIFO grid 1.35 um apart) gave about
the same drop and raised placement overflow to 899, since over the FIFO, where M1 to M4 are obstructed,
M5 and M6 are the only way across. It was dropped.

Figures
-------

The drop was solved on the power-grid database with the macro currents alone (OpenROAD
analyze_power_grid, feed points at 16 um pads on a 50 um pitch at the top and on the M6 straps at the
slice, this project's sheet resistances). The same solve of the old grids gives sign-off's VDD figures
within 0.1%, so it stands for the macros' part of the drop. The standard cells add to it, as the VSS
figures show (sign-off 6.14% and 1.33%). Sign-off has not run on the new grids.

.. list-table::
   :header-rows: 1

   * - Grid
     - Top VDD
     - Top VSS
     - Slice VDD
     - Slice VSS
   * - old (sign-off of top-route-2, slice-route-3)
     - 8.49%
     - 6.14%
     - 1.21%
     - 1.33%
   * - old, macros alone
     - 8.50%
     - 5.16%
     - 1.29%
     - 1.41%
   * - FIFO M5 straps only
     - 5.57%
     -
     -
     -
   * - FIFO M5 straps, M7 5.4 um, M8 4.8 um
     - 2.28%
     -
     -
     -
   * - this commit, macros alone
     - 1.91%
     - 1.42%
     - 0.40%
     - 0.40%

Global route of the top after detailed placement (overflow by layer)::

   grid and ties               M2    M4    M6    total   congestion boxes
   old grid, no tie split      16    69    73      160     144   (top-route-2's placement)
   old grid, ties split        24   160   117      306     254
   this commit                 87   133    66      291     252

The new grid costs no overflow against the ties alone. The tie split moves the placement enough to
double the overflow in the strip over the fourth port FIFO (review 11), which the floorplan fix must
take. The slice's global route on its new grid is identical to slice-route-3's (no overflow, 196,416
um, slack +0.1 ps setup and +26.0 ps hold at SS), since no cell sits over an SRAM.

Not done: sign-off's ir check on either grid (it needs the routed level), the detailed route of
either level, and the top's static drop with the standard cells' currents.

The slice was then rebuilt on its new grid through routing (slice-route-4), and sign-off measured
0.45% on VDD and 0.43% on VSS with every cell's current, against 1.21% and 1.33% before.
