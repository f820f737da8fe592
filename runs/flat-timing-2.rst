flat-timing-2: the routed hierarchy timed flat
==============================================

Check: ``make flat-timing FLAT_JOBS=2 CHECKS_OUT=build/checks-preeco`` (checks/flat_timing.tcl,
unchanged since flat-timing-1), one OpenSTA session for each mode and corner, at commit 1590c95.
Inputs, all written by sign-off's own extraction and export:

* amx_slice: ``layout/final.v`` and ``parasitics/{SS,TT,FF}.spef`` of the slice's sign-off run on
  slice-route-3, read once for every copy (``read_spef -path u_slice<i>``);
* amx_top: ``layout/final.v`` and ``parasitics/{SS,TT,FF}.spef`` of the top's sign-off run on the routed
  top before its ECO (``signoff run signoff/amx_top.toml -D top_run=amx_top_preeco``, top-route-2),
  copied to build/flat-preeco/ before the runs.

Every loaded driver was annotated in every session (302,157 instances linked). Each session took 8 to
9 minutes.

Results (build/checks-preeco/flat/MODE_CORNER.log; setup is judged at SS only, hold at every corner)::

   func  SS   setup wns -414.2 ps, tns -185588.2 ps, 2182 failing endpoints
   func  SS   hold  wns  -73.0 ps, tns   -6177.2 ps,  290 failing endpoints
   func  TT   hold  wns  -85.6 ps, tns  -16615.6 ps,  607 failing endpoints   (setup -85.7 ps, 5 endpoints, not judged)
   func  FF   hold  wns  -98.3 ps, tns  -28006.3 ps, 1016 failing endpoints   (setup +87.5 ps, not judged)
   shift SS   setup wns  +68.8 ps
   shift SS   hold  wns -617.3 ps, tns  -82478.1 ps,  826 failing endpoints
   shift TT   hold  wns -526.9 ps, tns  -88962.7 ps, 1135 failing endpoints
   shift FF   hold  wns -483.9 ps, tns -103352.8 ps, 1628 failing endpoints

   fab_clk insertion SS 868.8 ps, skew 238.5 ps (630.3 to 868.8) over 47,914 registers   (limits 600, 100)
   fab_clk insertion TT 709.3 ps, skew 197.4 ps (511.9 to 709.3)
   fab_clk insertion FF 624.9 ps, skew 183.2 ps (441.7 to 624.9)
   pc_clk  insertion SS 197.8 to 200.1 ps, skew 18.1 ps in each slice (limits 350, 80): pass
   pc_clk  insertion FF 121.0 to 122.3 ps, skew 12.0 ps in each slice: pass

The worst setup path runs from the hub's window 3 (clocked late on its gated branch) to
``u_slice5/in_cmd[38]`` inside the slice: -414.2 ps flat against -283.0 ps at the top with the slice's
view, since the view's setup arc does not carry the slice's own clock arrival at that register.

Review 12 (insertion and skew across the hierarchy): fab_clk misses both limits at every corner. The
registers span 630.3 to 868.8 ps at SS; after the tree stage (top-cts-3, clock wires timed on M5) they
spanned 538.6 to 656.3 ps. pc_clk within each slice passes at every corner.

Shift-mode hold between a slice's fab_clk and pc_clk registers (the review's open doubt), read from
the shift runs: in shift both of a slice's clocks are scan_clk, brought to the slice by two different
paths, the top's fab_clk tree (about 630 to 870 ps at SS) and the slice's pc_clk pin (about 200 ps).
Paths from pc_clk registers to fab_clk registers therefore miss hold in every slice, worst at SS::

   u_slice0 pc_clk to fab_clk: 20 endpoints read, worst -263.0 ps (u_egress_fifo/u_rd_code_sync/meta[5]), 20 failing
   u_slice3 pc_clk to fab_clk: worst -210.2 ps, 20 failing
   u_slice7 pc_clk to fab_clk: worst  -27.4 ps, 11 failing
   fab_clk to pc_clk: no failing endpoint in any slice (worst +80.5 to +331.2 ps)

These end on the D pins of the fab_clk side's synchronizers and retire logic; with test_se held at 1
the scan flops take SI, not D, so the misses do not disturb shifting (scan-shift-3 shifts every chain),
but they are real misses of the shift mode's timing and stay listed. The larger shift hold misses
(-617.3 ps at SS) are in the top's cfg_bridge, between cfg_clk registers that shift mode clocks from
scan_clk through the cfg_clk mux, against registers on the fab_clk tree.

The reject cases (``make flat-timing-reject``) were not repeated in this run; they were seen to fail in
flat-timing-1.
