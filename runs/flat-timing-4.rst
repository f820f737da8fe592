flat-timing-4: the routed hierarchy timed flat, top-route-5 before its ECO, SS only
==================================================================================

Check: ``make -j2 build/checks/flat/func_SS.log build/checks/flat/shift_SS.log`` (two of the six
runs of ``make flat-timing``; checks/flat_timing.tcl, unchanged since flat-timing-1) at 05aef84's
files. Inputs, all written by sign-off's own extraction and export:

* amx_slice: ``layout/final.v`` and ``parasitics/SS.spef`` of the slice's sign-off run on
  slice-route-6, read once for every copy;
* amx_top: ``layout/final.v`` and ``parasitics/SS.spef`` of the top's sign-off run on top-route-5's
  routed database before any ECO (build/flow/amx_top_preeco).

The TT and FF runs were not made, for lack of session time, so hold at TT and FF and the insertion
at those corners are not read here. No summary file was written, since that is made by the whole
target; the lines below are the two logs' own.

func SS (build/checks/flat/func_SS.log)::

   PASS  link: amx_top with 8 slices (u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7), 299147 instances
   PASS  parasitics annotated: 0 loaded drivers without parasitics, at most 5
   PASS  propagated clocks: fab_clk pc_clk0 pc_clk1 pc_clk2 pc_clk3 pc_clk4 pc_clk5 pc_clk6 pc_clk7 cfg_clk
   FAIL  setup func SS: wns -263.5 ps, tns -65187.5 ps, 872 failing endpoints
   FAIL  hold func SS: wns -2.1 ps, tns -2.1 ps, 1 failing endpoints
   note  timed in 780 s
   note  clock arrivals in 796 s
   FAIL  fab_clk insertion SS: 697.3 ps over 47898 registers, at most 600
   FAIL  fab_clk skew SS: 135.8 ps (561.6 to 697.3), at most 100
   PASS  pc_clk0 u_slice0 SS: insertion 194.5 ps, skew 18.3 ps over 286 registers, at most 350 and 80
   PASS  pc_clk1 u_slice1 SS: insertion 193.7 ps, skew 18.3 ps over 286 registers, at most 350 and 80
   PASS  pc_clk2 u_slice2 SS: insertion 193.8 ps, skew 18.3 ps over 286 registers, at most 350 and 80
   PASS  pc_clk3 u_slice3 SS: insertion 193.7 ps, skew 18.3 ps over 286 registers, at most 350 and 80
   PASS  pc_clk4 u_slice4 SS: insertion 194.6 ps, skew 18.3 ps over 286 registers, at most 350 and 80
   PASS  pc_clk5 u_slice5 SS: insertion 194.0 ps, skew 18.3 ps over 286 registers, at most 350 and 80
   PASS  pc_clk6 u_slice6 SS: insertion 195.3 ps, skew 18.3 ps over 286 registers, at most 350 and 80
   PASS  pc_clk7 u_slice7 SS: insertion 194.4 ps, skew 18.3 ps over 286 registers, at most 350 and 80

shift SS (build/checks/flat/shift_SS.log)::

   PASS  link: amx_top with 8 slices (u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7), 299147 instances
   PASS  parasitics annotated: 0 loaded drivers without parasitics, at most 5
   PASS  propagated clocks: scan_clk
   PASS  setup shift SS: wns 116.5 ps, tns 0.0 ps, 0 failing endpoints
   FAIL  hold shift SS: wns -168.7 ps, tns -27796.6 ps, 587 failing endpoints
   note  timed in 482 s
   note  clock arrivals in 497 s
   note  shift hold u_slice0 fab_clk to pc_clk: 83 endpoints, worst -86.3 ps at u_slice0/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 83 failing
   note  shift hold u_slice0 pc_clk to fab_clk: 20 endpoints, worst 163.9 ps at u_slice0/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice1 fab_clk to pc_clk: 83 endpoints, worst -73.8 ps at u_slice1/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 83 failing
   note  shift hold u_slice1 pc_clk to fab_clk: 20 endpoints, worst 152.6 ps at u_slice1/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice2 fab_clk to pc_clk: 83 endpoints, worst -42.3 ps at u_slice2/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 83 failing
   note  shift hold u_slice2 pc_clk to fab_clk: 20 endpoints, worst 120.5 ps at u_slice2/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice3 fab_clk to pc_clk: 83 endpoints, worst -26.3 ps at u_slice3/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 75 failing
   note  shift hold u_slice3 pc_clk to fab_clk: 20 endpoints, worst 104.9 ps at u_slice3/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice4 fab_clk to pc_clk: 83 endpoints, worst -33.7 ps at u_slice4/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 80 failing
   note  shift hold u_slice4 pc_clk to fab_clk: 20 endpoints, worst 115.8 ps at u_slice4/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice5 fab_clk to pc_clk: 83 endpoints, worst -20.4 ps at u_slice5/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 54 failing
   note  shift hold u_slice5 pc_clk to fab_clk: 20 endpoints, worst 103.5 ps at u_slice5/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice6 fab_clk to pc_clk: 83 endpoints, worst -15.9 ps at u_slice6/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 43 failing
   note  shift hold u_slice6 pc_clk to fab_clk: 20 endpoints, worst 101.8 ps at u_slice6/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice7 fab_clk to pc_clk: 83 endpoints, worst 4.7 ps at u_slice7/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 0 failing
   note  shift hold u_slice7 pc_clk to fab_clk: 20 endpoints, worst 83.3 ps at u_slice7/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing

Against flat-timing-3 (top-route-3 after its ECO, frozen RTL): func SS setup -263.5 ps on 872
endpoints (was -347.9 ps on 1,299), fab_clk across the hierarchy 561.6 to 697.3 ps, skew 135.8 ps
(was 628.9 to 867.6 ps, 238.7 ps; limits 600 and 100 ps), shift SS hold -168.7 ps on 587 endpoints
(was -617.2 ps on 442). Func SS hold misses at one endpoint by 2.1 ps. This database has had no ECO:
its hold was repaired at the tree stage only, on placement parasitics.
