flat-timing-7: the routed hierarchy of top-route-8 timed flat at SS, TT and FF
==============================================================================

Check: ``make -f checks/metrics.mk flat-timing FLAT_JOBS=2`` (checks/flat_timing.tcl, unchanged
since flat-timing-1) with the constraints of b73bdd6 (unchanged since cd09c4e), three batches of two
runs of 537 to 765 s each, beside other work. Inputs, written by the sign-off's own extraction and
export:

* amx_slice: ``layout/final.v`` and ``parasitics/SS.spef`` / ``TT.spef`` / ``FF.spef`` of the
  slice's sign-off on the rebuilt slice-route-7 (runs/top-route-8.rst), read once for every copy;
* amx_top: the same files of the top's sign-off on top-route-8's routed database before any ECO
  and before the reroute of route-fix-1 (build/flow/amx_top_preeco, runs/top-route-8.rst).

The make target exits 2, since every run fails at least one item. The summary
(build/checks/flat/summary.txt), without the pc_clk lines of slices 1 to 7 (within 1.5 ps of slice
0's) and the per-slice shift notes::

   build/checks/flat/func_SS.log
   FAIL  setup func SS: wns -289.3 ps, tns -77169.8 ps, 936 failing endpoints
   FAIL  hold func SS: wns -26.9 ps, tns -61.2 ps, 5 failing endpoints
   FAIL  fab_clk insertion SS: 674.3 ps over 47898 registers, at most 600
   FAIL  fab_clk skew SS: 138.2 ps (536.2 to 674.3), at most 100
   PASS  pc_clk0 u_slice0 SS: insertion 192.9 ps, skew 15.8 ps over 286 registers, at most 350 and 80
   build/checks/flat/func_TT.log
   note  setup func TT: wns 7.6 ps, tns 0.0 ps, 0 failing endpoints (not judged at TT)
   FAIL  hold func TT: wns -24.6 ps, tns -89.5 ps, 11 failing endpoints
   PASS  fab_clk insertion TT: 540.2 ps over 47898 registers, at most 600
   FAIL  fab_clk skew TT: 110.0 ps (430.2 to 540.2), at most 100
   build/checks/flat/func_FF.log
   FAIL  hold func FF: wns -26.3 ps, tns -261.2 ps, 42 failing endpoints
   PASS  fab_clk insertion FF: 466.1 ps over 47898 registers, at most 600
   PASS  fab_clk skew FF: 92.1 ps (374.0 to 466.1), at most 100
   build/checks/flat/shift_SS.log
   PASS  setup shift SS: wns 73.9 ps, tns 0.0 ps, 0 failing endpoints
   FAIL  hold shift SS: wns -90.9 ps, tns -20366.3 ps, 595 failing endpoints
   build/checks/flat/shift_TT.log
   FAIL  hold shift TT: wns -42.1 ps, tns -5155.6 ps, 324 failing endpoints
   build/checks/flat/shift_FF.log
   FAIL  hold shift FF: wns -26.3 ps, tns -722.0 ps, 133 failing endpoints

Every run passed its link (272,782 instances), parasitics (no loaded driver without) and
propagated-clock items.

Shift hold inside the slices, the worst per slice and direction (notes of shift_SS.log and
shift_FF.log)::

   note  shift hold u_slice0 fab_clk to pc_clk: 83 endpoints, worst -90.9 ps at u_slice0/u_link_tx/sch_cmd_data[62]$_DFF_P_/D, 83 failing
   note  shift hold u_slice1 fab_clk to pc_clk: 83 endpoints, worst -78.0 ps at u_slice1/u_link_tx/sch_cmd_data[62]$_DFF_P_/D, 83 failing
   note  shift hold u_slice2 fab_clk to pc_clk: 83 endpoints, worst -48.3 ps at u_slice2/u_link_tx/sch_cmd_data[62]$_DFF_P_/D, 81 failing
   note  shift hold u_slice3 fab_clk to pc_clk: 83 endpoints, worst -28.2 ps at u_slice3/u_link_tx/sch_cmd_data[62]$_DFF_P_/D, 69 failing
   note  shift hold u_slice4 fab_clk to pc_clk: 83 endpoints, worst -48.6 ps at u_slice4/u_link_tx/sch_cmd_data[62]$_DFF_P_/D, 82 failing
   note  shift hold u_slice5 fab_clk to pc_clk: 83 endpoints, worst -34.6 ps at u_slice5/u_link_tx/sch_cmd_data[62]$_DFF_P_/D, 77 failing
   note  shift hold u_slice6 fab_clk to pc_clk: 83 endpoints, worst -37.1 ps at u_slice6/u_link_tx/sch_cmd_data[62]$_DFF_P_/D, 78 failing
   note  shift hold u_slice7 fab_clk to pc_clk: 83 endpoints, worst -16.5 ps at u_slice7/u_link_tx/sch_cmd_data[62]$_DFF_P_/D, 35 failing
   (FF)
   note  shift hold u_slice2 pc_clk to fab_clk: 20 endpoints, worst -8.8 ps at u_slice2/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 3 failing
   note  shift hold u_slice3 pc_clk to fab_clk: 20 endpoints, worst -19.5 ps at u_slice3/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 13 failing
   note  shift hold u_slice7 pc_clk to fab_clk: 20 endpoints, worst -1.8 ps at u_slice7/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 1 failing

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7 (flat-timing-6)
     - top-route-8
   * - func setup SS
     - -291.9 ps (1,066)
     - -289.3 ps (936)
   * - func hold SS / TT / FF
     - -17.9 / -15.9 / -22.5 ps (5 / 18 / 64)
     - -26.9 / -24.6 / -26.3 ps (5 / 11 / 42)
   * - shift hold SS / TT / FF
     - -88.8 / -39.1 / -22.5 ps (545 / 208 / 182)
     - -90.9 / -42.1 / -26.3 ps (595 / 324 / 133)
   * - fab_clk over the hierarchy's registers, SS
     - 555.1 to 690.8 ps (135.6 ps)
     - 536.2 to 674.3 ps (138.2 ps)
   * - fab_clk, TT
     - 447.7 to 548.5 ps (100.8 ps)
     - 430.2 to 540.2 ps (110.0 ps)
   * - fab_clk, FF
     - 390.9 to 475.2 ps (84.3 ps)
     - 374.0 to 466.1 ps (92.1 ps)

At SS, 588 of the 595 shift hold misses are inside the slices, on the D pins of the link
transmitter's pc_clk registers fed from fab_clk registers (from -90.9 ps in slice 0 to -16.5 ps in
slice 7), and the other 7 are at the top. At TT 312 of 324 are that case. At FF, 59 are that case
(slices 0 and 1), 17 are pc_clk registers into fab_clk D pins (slices 2, 3 and 7) and 57 are at the
top. Flat func hold reads 2.9 ps worse at SS and 2.2 ps worse at FF than the top's own sign-off on
the same database (-24.0 / -24.1 ps), and flat setup 57.5 ps worse (-231.8 ps), where the slice's
timing view stands in for its inside. The fab_clk spread over the hierarchy is within 3 ps of
top-route-7's at SS; the whole tree reads 17 to 19 ps earlier. pc_clk in every slice passes (192.9
to 194.4 ps insertion, 15.8 ps skew at SS).
