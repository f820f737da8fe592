top-route-6: the top's ECO with its routed wires kept
=====================================================

Flow: ``python3 flow/run_stages.py amx_top eco`` at b2b6060 (the fix below), ten threads, from top-route-5's routed
database (every stage input up to detailed routing matched its stamp, so only the ECO ran).

Why the ECO of top-route-5 routed the whole top
-----------------------------------------------

top-route-5's ECO took 29 minutes and 48,778 violations for its first iteration of detailed
routing, more than the whole first routing (41,530), and the database that it saved before routing
(5_3_eco_unrouted.odb, 125 MB against 216 MB for 5_2_route.odb) had no wire on any of its 92,921
routable nets. A diagnosis session on 5_2_route.odb, with the ECO's own opening (route_timing.tcl's
open_routed at slow and fast) and no edit, counted the routable nets with wires after each step::

   open_routed 5_2_route.odb            90885 of 90885 routable nets with wires
   remove_fillers                       90885 of 90885
   global_route -start_incremental      90885 of 90885
   pin_access                           90885 of 90885
   global_route -end_incremental            0 of 90885

So in a session that opens a routed database, the incremental global route's end takes the wires
off every net, edited or not, and the router, which keeps the wires of nets that still have them
and routes the others, routed everything again. The guess recorded in top-route-5 (the ECO's own
rip-up of threshold-swapped cells' nets) was not the cause.

Fix (flow/scripts/top_eco_wires.tcl, sourced by the top's ECO only): the wires are detached from
their nets when the incremental global route starts and attached again when it ends, to every net
whose pins are as they were (the same cell pins, each cell at the same place and orientation, with
a master of the same outline and pin shapes), and destroyed on the others. A threshold swap keeps
its nets' wires; the nets of added, resized or moved cells are routed again. A second diagnosis
session on the same database, with one NAND2 swapped from LVT to SLVT (same outline and pin shapes,
checked by the script's footprint key) between start and end::

   [INFO FLW-0123] wires of 90885 nets detached for the incremental global route
   [INFO FLW-0124] wires attached again to 90885 nets; destroyed on 0 nets whose pins changed and 0 removed nets
   global_route -end_incremental        90885 of 90885 routable nets with wires

and the swapped cell's three signal nets kept their wires. The diagnosis scripts were run from a
scratch folder and are not committed; their steps are the ones listed above. The slice's ECO uses
the same incremental global route and so also routes the whole slice again; it was left as it is,
since the slice's routing converges (slice-route-6) and a change would rebuild its signed-off
database.

The ECO with its wires kept (stopped)
-------------------------------------

Its repairs repeated those of top-route-5 to the cell: repair_design with margins (299 slew and 4
capacitance violations, 33 cells resized, 320 buffers), 190 cells back to LVT and eight rounds of
threshold swaps (2,284 cells; worst setup on the edited nets' global routes -218.0 to -171.3 ps),
hold repair in both modes at both corners (1,708 BUFx2_R in four rounds, one endpoint limited by
setup), and repair_design again (57 slew and 3 capacitance violations). Then::

   [INFO FLW-0123] wires of 90885 nets detached for the incremental global route
   [INFO FLW-0124] wires attached again to 89747 nets; destroyed on 1138 nets whose pins changed and 0 removed nets
   [INFO FLW-0102] pin access: 0 standard-cell pins of signal nets without a preferred access point

so the router started from 89,747 routed nets and routed the 1,138 changed ones and the new cells'
nets. The router keeps nets that have wires untouched for its first three iterations and rips them
up near violations from the fourth on:

.. list-table::
   :header-rows: 1

   * - Iteration
     - top-route-5's ECO (whole top rerouted)
     - top-route-6's ECO (wires kept)
     - minutes, top-route-6
   * - 0
     - 48,778
     - 17,158
     - 23
   * - 1
     - 16,478
     - 5,074
     - 24
   * - 2
     - 14,870
     - 4,476
     - 9
   * - 3
     - 4,671
     - 3,239
     - 19
   * - 4, 5
     - 3,860, 3,604
     - not run
     -

After the fourth iteration::

   [INFO DRT-0199]   Number of violations = 3239.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     71      0     28      0      4      0      2      0
   EOL                 93      0     44      0     39      0      1      0      2      0      1
   Metal Spacing       91      0     60      0     45      0      4      0      2      0      1
   Short             1486     24     90      2    334      1      2      0     23      0      0
   eolKeepOut         336      0    177      0    255      0      6      0     12      0      3

Keeping the wires cut the first iteration from 29 to 23 minutes and its violations by two thirds,
but the count after four iterations is close to where the whole reroute stood after four (3,239
against 4,671 and then 3,604), so the wires were not the only cause. Where the new cells went, read
from the database the ECO saved before routing (5_3_eco_unrouted.odb) against 5_2_route.odb: 2,036
cells added (1,708 BUFx2_R hold buffers, the first repair_design's 320 buffers, 6 BUFx12f_SL and 2
other buffers) and 16 resized cells moved; 933 of these 2,052 sit in two 20 um boxes at x 0 to 40 um,
y 140 to 160 um, the west end of the hub strip beside the register bridge, the next densest box
holding 70. That 40 x 20 um box then holds 2,117 cells, 1,483 of them BUFx2_R hold buffers from the
tree stage and the ECO together, whose chains end at the SE pins (85) and D pins (85) of the
register bridge's scan flops: the flow mode's repair of paths from test_se to SE pins that neither
signed-off mode times (noticed before this run, not changed), and the shift-mode hold from reg_addr into
the request registers' D pins (-152.2 ps at SS, -47.9 ps at FF before the ECO). The M2 shorts are
most likely in that box, where the chains' pins crowd the rows; the router's marker report is only
written when it finishes, so their places were not read. 105 of the new cells also overlap the
soft keep-outs beside the FIFOs' pin edges.

The ECO was stopped at 21:50 UTC after the fourth iteration: at about 20 minutes an iteration and a
quarter fewer violations each, it could not finish inside the session. No database after an ECO
exists for the top. What would fix the cause, at the constraints, which rebuilds the top from its
floorplan (every stage hashes the SDC): time the SE pins in the flow mode as the signed-off modes do
(no hold repair from test_se where neither mode has the path), and, for the request registers'
D pins in shift, where the scan flop captures SI while test_se is 1, an exception that names those
pins with its proof (the scan cell's function and the scan shift simulation), or a reference of
the reg_ ports' shift budget to the cfg_clk registers' own clock.

Release 1.0 is therefore judged on the routed database before the ECO (top-route-5, the final
stage and GDS in build/flow/amx_top_preeco): ``make signoff`` takes ``TOP_SIGNOFF=preeco`` by
default, and ``route-top-preeco`` routes and finishes that database with a content stamp. Its
figures are in runs/release-1.0.rst.
