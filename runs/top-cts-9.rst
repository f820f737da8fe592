top-cts-9: the top's scan chains in clock-leaf order, to global route
=====================================================================

Flow: ``python3 flow/run_stages.py amx_top global_route`` with the files of 7c85b51, in a work
folder of its own on the placement of top-route-5 (its floorplan, placement and stamps copied,
the slice views shared), three threads for the tree stage (3,311 s) and global route (1,325 s).
top-route-5 ran the tree stage of 30fa76c on the same placement, so the two differ only in the
re-stitch and in the tree stage's hold count.

Cause. The chains are stitched after global placement, before the clock tree exists, and a chain
walks its band in position order. A scratch analysis of the tree database of top-cts-8 (hold buffers
taken out, fast corner, placement parasitics) showed that the nominal clock arrivals of neighbouring
flops match within a few ps in every group. The buffers come from the derates on the part of the two
clock paths that the flops do not share. A Q-to-SI hop takes 24 to 26 ps, against about 5 ps of hold
time, 8 ps of uncertainty and the 10 ps margin, so hops on one leaf or under one clock gate pass and
every other hop needed one to three buffers:

.. list-table::
   :header-rows: 1

   * - Neighbours on the chain
     - hops
     - buffered
     - buffers
     - hold slack without buffers, median
   * - same leaf buffer
     - 2,288
     - 0
     - 0
     - 17.2 ps
   * - same clock gate's tree
     - 182
     - 0
     - 0
     - 15.6 ps
   * - same branch, different leaves
     - 7,836
     - 5,917
     - 6,949
     - 6.3 ps
   * - different branches
     - 1,304
     - 1,224
     - 3,510
     - -13.1 ps

Fix. After its setup repair the tree stage stitches every top chain again
(flow/scripts/scan_reorder.tcl): leaves that share a parent follow one another, leaves in the median
order of their flops on the old chain, flops within a leaf nearest first. Each chain keeps its flops,
ports, length and last flop, so the synchronizer rule and the scan output stay as stitched. A flop
whose output has less than 100 ps of setup slack keeps its old neighbour, because every ASAP7 flop
drives its logic and the next scan input from the same QN pin. The stage reads each chain back and
stops on any difference::

   [INFO FLW-0092] 11618 scan flops re-stitched leaf by leaf, leaf changes along the chains 9315 to 3349
   hold round 0: 2848 endpoints under 10.0 ps, 2848 given 9066 buffers of BUFx2_ASAP7_75t_R
   hold round 1: 80 endpoints under 10.0 ps, 80 given 80 buffers of BUFx2_ASAP7_75t_R

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5 (chains as stitched)
     - top-cts-9 (leaf order)
   * - hold buffers from the tree stage
     - 16,741, 1,220.4 um2, 9.73%
     - 9,146, 666.7 um2, 5.56%
   * - hold-repair rounds
     - 8,084 endpoints, 16,659 buffers; 82, 82
     - 2,848 endpoints, 9,066 buffers; 80, 80
   * - scan hop wire (Manhattan, between flops)
     - 22.7 mm
     - 49.3 mm
   * - setup after the tree's repair, SS
     - -63.6 ps (163)
     - -129.4 ps (433)
   * - global-route overflow
     - 0
     - 0
   * - top registers, SS, global routes
     - 603.0 to 724.5 ps
     - 594.1 to 700.6 ps
   * - setup on global routes, SS
     - -144.2 ps (421)
     - -157.6 ps (729)
   * - hold on global routes, SS / FF
     - +2.4 / -32.1 ps (9)
     - -5.4 / -29.2 ps (76)

The hold buffers fall by 45% and the tree stage's share is under the 8% limit. The cost is setup.
The worst path at the tree stage now starts at ``u_hub/g_lane[6].hashed_addr[24]``, whose SDFHx1
drives 40.3 fF from QN with 507.8 ps of slew after the re-stitch gave it a long hop, and ends at
``u_hub/u_rejoin/mark_valid[0]`` (-129.4 ps). The guard looks at setup slack before the re-stitch
only, so a flop with more than 100 ps can still be given a hop long enough to miss. A bound on hop
length, or an electrical repair of the scan nets right after the re-stitch, is the next step; on
global routes the loss shrinks to 13.4 ps. The figure of 9.73% for top-route-5 counts hold buffers
by their own name, as checks/hold_report.py does. The stage's earlier count matched the whole
hierarchical name and missed those inside the port columns (14,864, 8.64% as printed, and 15,744 /
9.11% printed for top-cts-8, whose database holds 17,526 / 10.14%); the stage counts them by their
own name from 7c85b51 on.

Checked on the scratch analysis only, not on these databases: the scan shift simulation passed 72 of
72 chains on the re-stitched tree database of top-cts-8. Not run here: scan shift on this database,
detailed routing, the ECO, extracted parasitics and the slice, whose chains are not re-stitched
(83% of its hold area is on scan inputs as well). make scan-shift must read the top from the tree
stage on (SCAN_STAGE=4_cts or 6_final), since the placed database holds the old order.
