flat-timing-3: the routed hierarchy timed flat, the top after its ECO
=====================================================================

Check: ``make flat-timing FLAT_JOBS=2 SIGNOFF_TOP_OUT=build/flat-top`` (checks/flat_timing.tcl,
unchanged since flat-timing-1), one OpenSTA session for each mode and corner, at commit 2c16c36.
Inputs, all written by sign-off's own extraction and export:

* amx_slice: ``layout/final.v`` and ``parasitics/{SS,TT,FF}.spef`` of the slice's sign-off run on
  slice-route-3, read once for every copy (``read_spef -path u_slice<i>``);
* amx_top: ``layout/final.v`` and ``parasitics/{SS,TT,FF}.spef`` of the top's sign-off run on
  top-route-3 (after its ECO), copied to build/flat-top/ before the runs.

Every loaded driver was annotated in every session (309,465 instances linked). Each session took 5 to
10 minutes.

Results (build/checks/flat/MODE_CORNER.log; setup is judged at SS only, hold at every corner), against
flat-timing-2 on the routed top before its ECO::

                                  flat-timing-2                    flat-timing-3
   func  SS   setup wns     -414.2 ps, 2182 failing        -347.9 ps, 1299 failing
   func  SS   hold  wns      -73.0 ps,  290 failing         +22.1 ps
   func  TT   hold  wns      -85.6 ps,  607 failing         +14.7 ps   (setup -68.1 ps, 2 endpoints, not judged)
   func  FF   hold  wns      -98.3 ps, 1016 failing          +1.3 ps   (setup +96.1 ps, not judged)
   shift SS   setup wns      +68.8 ps                        +69.0 ps
   shift SS   hold  wns     -617.3 ps,  826 failing        -617.2 ps,  442 failing
   shift TT   hold  wns     -526.9 ps, 1135 failing        -527.1 ps,  485 failing
   shift FF   hold  wns     -483.9 ps, 1628 failing        -483.9 ps,  560 failing

   fab_clk insertion SS 867.6 ps, skew 238.7 ps (628.9 to 867.6) over 47,914 registers   (limits 600, 100)
   fab_clk insertion TT 702.9 ps, skew 192.3 ps (510.6 to 702.9)
   fab_clk insertion FF 613.1 ps, skew 171.6 ps (441.5 to 613.1)
   pc_clk  insertion SS 197.8 to 200.1 ps, skew 18.1 ps in each slice (limits 350, 80): pass
   pc_clk  insertion FF 121.0 to 122.3 ps, skew 12.0 ps in each slice: pass

The ECO's hold repair holds across the hierarchy in func mode at every corner. It repairs the func
mode only, so the shift mode's hold misses remain: the worst are still the top's cfg_bridge paths
from cfg_clk registers to fab_clk registers, both scan_clk in shift but about 600 ps apart in arrival.
fab_clk still misses insertion and skew at every corner (review 12): the ECO leaves the tree alone.

Shift-mode hold between each slice's pc_clk and fab_clk registers (the review's open doubt), at SS::

   pc_clk to fab_clk, 20 endpoints read in each slice: u_slice0 -262.0, u_slice1 -216.8,
   u_slice2 -239.9, u_slice3 -209.4, u_slice4 -55.8, u_slice5 -41.6, u_slice6 -32.5, u_slice7 -25.9 ps
   fab_clk to pc_clk: no failing endpoint in any slice (worst +10.2 ps)

They end on the D pins of the fab_clk side's synchronizers and retire logic, as in flat-timing-2. With
test_se held at 1 the scan flops take SI, not D, so they do not disturb shifting (scan-shift-4), but
they are misses of the shift mode's timing and stay listed.

The reject cases (``make flat-timing-reject``) were not repeated in this run; they were seen to fail in
flat-timing-1.
