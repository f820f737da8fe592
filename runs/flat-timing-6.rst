flat-timing-6: the routed hierarchy of top-route-7 timed flat at SS, TT and FF
==============================================================================

Check: ``make flat-timing FLAT_JOBS=3`` (checks/flat_timing.tcl, unchanged since flat-timing-1) with
the constraints of cd09c4e, two batches of three runs of 912 to 1,122 s each, beside other work.
Inputs, written by the sign-off's own extraction and export:

* amx_slice: ``layout/final.v`` and ``parasitics/SS.spef`` / ``TT.spef`` / ``FF.spef`` of the
  slice's sign-off on slice-route-6, read once for every copy;
* amx_top: the same files of the top's sign-off on top-route-7's routed database before any ECO
  (build/flow/amx_top_preeco, runs/top-route-7.rst).

A first pair of shift runs with the constraints of d73f4d2 stopped before timing::

   FAIL  constraints: constraints/amx_top_scan.sdc: Error: amx_top_scan.sdc, 105 clock pin u_slice7/u_lookup/u_state/g_table_way[2].g_bucket[40].generation[1]$_DFF_P_/CLK: no clock mux on the way back from u_slice7/clkbuf_0_fab_clk/A

Timed flat, the walk from a slice register's clock pin back to its scan clock ends at the slice's
own port net, which has no driver inside the slice. From cd09c4e the walk goes on out of the slice
through the block pin of that port. The summary (build/checks/flat/summary.txt), without the
pc_clk lines of slices 1 to 7 (within 2 ps of slice 0's) and the per-slice shift notes::

   build/checks/flat/func_SS.log
   FAIL  setup func SS: wns -291.9 ps, tns -78389.1 ps, 1066 failing endpoints
   FAIL  hold func SS: wns -17.9 ps, tns -53.1 ps, 5 failing endpoints
   note  timed in 883 s
   note  clock arrivals in 906 s
   FAIL  fab_clk insertion SS: 690.8 ps over 47898 registers, at most 600
   FAIL  fab_clk skew SS: 135.6 ps (555.1 to 690.8), at most 100
   PASS  pc_clk0 u_slice0 SS: insertion 193.8 ps, skew 18.3 ps over 286 registers, at most 350 and 80
   build/checks/flat/func_TT.log
   note  setup func TT: wns 29.4 ps, tns 0.0 ps, 0 failing endpoints (not judged at TT)
   FAIL  hold func TT: wns -15.9 ps, tns -98.5 ps, 18 failing endpoints
   note  timed in 929 s
   note  clock arrivals in 946 s
   PASS  fab_clk insertion TT: 548.5 ps over 47898 registers, at most 600
   FAIL  fab_clk skew TT: 100.8 ps (447.7 to 548.5), at most 100
   PASS  pc_clk0 u_slice0 TT: insertion 145.0 ps, skew 14.1 ps over 286 registers, at most 350 and 80
   build/checks/flat/func_FF.log
   note  setup func FF: wns 184.2 ps, tns 0.0 ps, 0 failing endpoints (not judged at FF)
   FAIL  hold func FF: wns -22.5 ps, tns -388.8 ps, 64 failing endpoints
   note  timed in 1007 s
   note  clock arrivals in 1031 s
   PASS  fab_clk insertion FF: 475.2 ps over 47898 registers, at most 600
   PASS  fab_clk skew FF: 84.3 ps (390.9 to 475.2), at most 100
   PASS  pc_clk0 u_slice0 FF: insertion 118.5 ps, skew 12.0 ps over 286 registers, at most 350 and 80
   build/checks/flat/shift_SS.log
   PASS  setup shift SS: wns 61.0 ps, tns 0.0 ps, 0 failing endpoints
   FAIL  hold shift SS: wns -88.8 ps, tns -17695.1 ps, 545 failing endpoints
   note  timed in 764 s
   note  clock arrivals in 785 s
   build/checks/flat/shift_TT.log
   note  setup shift TT: wns 146.4 ps, tns 0.0 ps, 0 failing endpoints (not judged at TT)
   FAIL  hold shift TT: wns -39.1 ps, tns -3971.9 ps, 208 failing endpoints
   note  timed in 794 s
   note  clock arrivals in 816 s
   build/checks/flat/shift_FF.log
   note  setup shift FF: wns 199.3 ps, tns 0.0 ps, 0 failing endpoints (not judged at FF)
   FAIL  hold shift FF: wns -22.5 ps, tns -1189.8 ps, 182 failing endpoints
   note  timed in 753 s
   note  clock arrivals in 773 s

Shift hold inside the slices, the worst per slice and direction at SS (notes of shift_SS.log)::

   note  shift hold u_slice0 fab_clk to pc_clk: 83 endpoints, worst -88.8 ps at u_slice0/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 83 failing
   note  shift hold u_slice0 pc_clk to fab_clk: 16 endpoints, worst 167.6 ps at u_slice0/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice1 fab_clk to pc_clk: 83 endpoints, worst -75.6 ps at u_slice1/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 83 failing
   note  shift hold u_slice1 pc_clk to fab_clk: 19 endpoints, worst 155.4 ps at u_slice1/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice2 fab_clk to pc_clk: 83 endpoints, worst -42.4 ps at u_slice2/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 83 failing
   note  shift hold u_slice2 pc_clk to fab_clk: 20 endpoints, worst 120.2 ps at u_slice2/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice3 fab_clk to pc_clk: 83 endpoints, worst -29.1 ps at u_slice3/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 79 failing
   note  shift hold u_slice3 pc_clk to fab_clk: 20 endpoints, worst 108.1 ps at u_slice3/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice4 fab_clk to pc_clk: 83 endpoints, worst -33.8 ps at u_slice4/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 80 failing
   note  shift hold u_slice4 pc_clk to fab_clk: 20 endpoints, worst 116.1 ps at u_slice4/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice5 fab_clk to pc_clk: 83 endpoints, worst -20.2 ps at u_slice5/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 54 failing
   note  shift hold u_slice5 pc_clk to fab_clk: 20 endpoints, worst 103.1 ps at u_slice5/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice6 fab_clk to pc_clk: 83 endpoints, worst -23.0 ps at u_slice6/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 65 failing
   note  shift hold u_slice6 pc_clk to fab_clk: 20 endpoints, worst 109.1 ps at u_slice6/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice7 fab_clk to pc_clk: 83 endpoints, worst -3.4 ps at u_slice7/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 11 failing
   note  shift hold u_slice7 pc_clk to fab_clk: 20 endpoints, worst 91.2 ps at u_slice7/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5 (flat-timing-4, -5)
     - top-route-7
   * - func setup SS
     - -263.5 ps (872)
     - -291.9 ps (1,066)
   * - func hold SS / TT / FF
     - -2.1 / -9.3 / -31.9 ps (1 / 3 / 44)
     - -17.9 / -15.9 / -22.5 ps (5 / 18 / 64)
   * - shift hold SS / TT / FF
     - -168.7 / -93.0 / -40.3 ps (587 / 274 / 226)
     - -88.8 / -39.1 / -22.5 ps (545 / 208 / 182)
   * - fab_clk over the hierarchy's registers, SS
     - 561.6 to 697.3 ps (135.8 ps)
     - 555.1 to 690.8 ps (135.6 ps)
   * - fab_clk, TT
     - 453.9 to 555.9 ps (102.0 ps)
     - 447.7 to 548.5 ps (100.8 ps)
   * - fab_clk, FF
     - 396.9 to 478.8 ps (81.8 ps)
     - 390.9 to 475.2 ps (84.3 ps)

At SS, 538 of the 545 shift hold misses are inside the slices, on the D pins of the link
transmitter's pc_clk registers fed from fab_clk registers, in every slice (from -88.8 ps in slice 0
to -3.4 ps in slice 7), the case that design review C2 leaves open; the other 7 are at the top,
where its own sign-off counts 6. At FF the direction turns: pc_clk registers into fab_clk registers'
D pins miss in slices 2 to 7 (up to -22.5 ps). Flat setup reads 70 ps worse than the top's own
sign-off at SS, where the slice's timing view stands in for its inside. The fab_clk spread over
the hierarchy is unchanged from top-route-5. pc_clk in every slice passes (193.8 ps insertion,
18.3 ps skew at SS).
