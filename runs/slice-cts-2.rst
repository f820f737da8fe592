slice-cts-2: the slice's scan chains in clock-leaf order, to global route
=========================================================================

Flow: ``python3 flow/run_stages.py amx_slice global_route`` in a worktree of d73f4d2 with a build
folder of its own (the slice's placement and stamps of slice-route-6 copied), with the change below
to the slice's tree stage and to flow/scripts/scan_reorder.tcl. Four threads (tree stage 782 s,
global route 448 s), beside the top's ECO. The tree stage run again at eight threads wrote the same
reports, byte for byte. The change went on through routing and sign-off as slice-route-7.

Cause. The slice's chains are stitched after global placement, like the top's before top-route-7,
and 87% of its hold buffers after global route sit on scan hops (3,247 of 3,728). Neighbours on a
chain hang on different clock leaves, and the derates on the clock paths they do not share leave a
Q-to-SI hop a few ps short (top-cts-9).

Change. The slice's tree stage calls the top's leaf-order re-stitch (``reorder_scan_chains``) after
setup repair, keeps the first flop of each chain right behind its test_si port (the placed timing
view, which the top reads up to its placement, times each scan input against that flop), and runs
``repair_design`` before hold repair. A first run lost 5.8 ps of setup at the tree stage (51
endpoints, all from ``u_lookup/u_pipe/l1_cmd[39]``): setup repair had put that flop's scan input
behind a buffer, and the re-stitch, which only looked at the flop's own output net, moved the scan
input back onto the critical output (2.1 to 3.1 fF). The procedure now keeps a hop whose scan input
traces back through buffers to the right flop. The top's tree stage calls the same procedure, so
its kept hops change too, which top-route-7 does not have.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-6
     - re-stitched
   * - hold repair at the tree stage
     - 3,100 endpoints, 3,631 buffers
     - 1,033 endpoints, 1,441 buffers
   * - hold buffers on global routes (by the buffer's own name)
     - 3,728, 272.1 um2, 6.97%
     - 1,522, 111.2 um2, 2.97%
   * - hold buffers on scan hops
     - 3,247 (87%)
     - 1,039 (68%)
   * - standard cells on global routes
     - 26,015, 3,904.7 um2
     - 23,806, 3,743.7 um2
   * - utilization (report_design_area), global route
     - 59%
     - 57%
   * - setup SS on global routes
     - -1.5 ps (3)
     - -1.0 ps (2)
   * - setup FF on global routes
     - +205.8 ps
     - +176.8 ps
   * - hold SS / FF on global routes
     - +26.7 / +10.0 ps
     - +31.4 / +10.0 ps
   * - fab_clk at SS on global routes
     - 224.3 to 284.2 ps (59.8 ps)
     - 224.4 to 285.7 ps (61.3 ps)
   * - leaf changes along the chains
     - 4,415
     - 2,125
   * - scan hops, Manhattan length
     - 8.29 mm, longest 63.0 um
     - 20.03 mm, longest 78.2 um (14.8 fF, 190.9 ps at SS)
   * - global-route wire length, overflow
     - 197,251 um, 0
     - 206,712 um, 0

Every chain keeps its flops, its first and last flop and its ports (eight chains, 650, 286, 650 x 5
and 646 flops). A scratch odb walk from each test_si to its test_so passed on both databases and
failed, as it should, on a copy with one scan input cut; that walk is not in the repository. The
project's scan shift check passed 8 of 8 chains on the global-route netlist.

Open. The remaining scan-hop buffers sit on hops between flops on different branches of the
register tree: the eight generation flops of each clock gate are spread over the eight chains, so
every chain crosses gates. The new hops slow three output-port flops at SS, though every output
still meets (slc_ack_route[6] from 166.6 to 88.7 ps, csr_rdata[18] from 108.3 to 44.3 ps,
slc_ack_route[8] from 138.4 to 101.7 ps), which changes the slice's timing views; their effect at
the top was not timed. Detailed routing, the ECO, the final stage and sign-off are in slice-route-7.
