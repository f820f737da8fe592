top-route-7: the top rebuilt with its shift constraints by domain, the rows clear of the starved rails and the chains in leaf order
====================================================================================================================================

Flow: ``python3 flow/run_stages.py amx_top detail_route`` from synthesis, in a worktree of 2bc7a41
whose build/ links to the machine's build folder, eight threads to global route and fourteen for
detailed routing (restarted at that stage boundary). Stage times: synthesis 268 s, floorplan 24 s,
grid 408 s, scan swap 27 s, global placement 1,660 s, stitch 146 s, detailed placement 645 s, tree
2,404 s, global route 1,268 s. Against top-route-5 (same RTL and slice views) three things changed:

* the constraints (0a1f042, 97ceb9d): the flow mode gives test_se no budget, and shift mode times
  each domain on its own scan clock (shift-domains-1);
* the rows stop three rows from a macro's north and south edges (6cb2a85, ir-band-1), which takes
  39,712 sites (1.2%) from placement;
* the tree stage stitches the top's chains again leaf by leaf and then repairs slew and
  capacitance (2bc7a41), as top-cts-9 tried without the repair.

Tree stage::

   [INFO FLW-0092] 11618 scan flops re-stitched leaf by leaf, leaf changes along the chains 9286 to 3411
   [INFO RSZ-0038] Inserted 57 buffers in 29 nets.
   hold round 0: 2856 endpoints under 10.0 ps, 2856 given 8676 buffers of BUFx2_ASAP7_75t_R, 0 limited by setup, 0 ports left
   hold round 1: 59 endpoints under 10.0 ps, 59 given 59 buffers of BUFx2_ASAP7_75t_R, 0 limited by setup, 0 ports left

The repair after the re-stitch resized 17 cells and put 57 buffers on 29 nets, and the tree stage's
setup came out where it was without the re-stitch (-62.8 ps against -63.6 ps), where top-cts-9 lost
66 ps to one long hop. The scan hops grew from 22.7 to 49.3 mm of Manhattan length.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5
     - top-route-7
   * - hold buffers after the tree stage
     - 16,741, 1,220.4 um2, 9.73% (counted by name)
     - 8,735, 636.8 um2, 5.33%
   * - setup after the tree's repair, SS
     - -63.6 ps (163)
     - -62.8 ps (187)
   * - fab_clk across the hierarchy at the tree stage, SS
     - 561.8 to 652.7 ps (90.8 ps)
     - 562.1 to 650.7 ps (88.6 ps)
   * - global-route overflow
     - 0
     - 0
   * - top registers on global routes, SS
     - 603.0 to 724.5 ps (121.5 ps)
     - 606.6 to 704.2 ps (97.6 ps)
   * - slices' fab_clk pins on global routes, SS
     - 391.8 to 407.5 ps
     - 395.2 to 414.0 ps
   * - setup on global routes, SS
     - -144.2 ps (421)
     - -144.5 ps (413)
   * - hold on global routes, SS / FF
     - +2.4 / -32.1 ps (9)
     - +4.6 / -18.3 ps (30)
   * - hold buffers on global routes
     - 10.03% of 12,171.4 um2
     - 5.51% of 11,547.4 um2

The hold buffers fall by 48% and stay under the 8% limit through global route, with setup where it
was. The worst setup path still starts in the hub's window registers
(u_hub/g_window[7].u_window/g_entry[3].pc_stored[1], -144.5 ps), the spread of the class 1 item.

Picture: runs/top-route-7.png, the tree stage's database (cells in green, the slices hatched),
made by flow/layout_image.py from 4_cts.def.

Detailed routing (fourteen threads, 7,104 s) converged to zero violations at its ninth iteration,
against top-route-5's 41,530 / 10,645 / 9,363 / 461 / 46 / 2 / 2 / 0::

   iteration    0       1       2      3     4    5    6    7    8
   violations   44,603  12,255  11,026 862   165  15   11   11   0

and no net breaks the antenna rule. The stage's own extraction and report (5_2_route_slack.rpt and
5_2_route_cells.rpt, flow mode), against top-route-5's routed database::

   top-route-7   slow setup -222.0 ps (966)   slow hold -15.2 ps (5)   fast hold -22.5 ps (63)   hold buffers 8,735, 5.51%
   top-route-5   slow setup -211.8 ps (771)   slow hold   0.0 ps (0)   fast hold -31.5 ps (40)   hold buffers 16,741, 10.03%

Setup on the extracted routes reads 10.2 ps worse than top-route-5's, on more endpoints. The
picture runs/top-route-7-routed.png shows the routed database, wires on M2 to M7 (from a DEF
written out of 5_2_route.odb).

Not done yet: the ECO (which times func and shift at both corners and repairs slew, setup and hold),
the final stage, sign-off, the drop on the new rows, views, flat timing and scan shift. make
scan-shift must read this top from the tree stage on (SCAN_STAGE=4_cts or 6_final), since the placed
database holds the chains in their first order. The results folder still holds the unrouted ECO
database of top-route-6 (5_3_eco_unrouted.odb), which the next ECO writes over.
