flat-timing-5: the routed hierarchy timed flat at TT and FF, top-route-5 before its ECO
========================================================================================

Check: ``make -j2 build/checks/flat/func_TT.log build/checks/flat/func_FF.log
build/checks/flat/shift_TT.log build/checks/flat/shift_FF.log`` (the four runs of ``make
flat-timing`` that flat-timing-4 left out; checks/flat_timing.tcl unchanged since flat-timing-1),
2,136 s. Inputs, written by sign-off's own extraction and export in the release run
(runs/release-1.0.rst), while that run went on with its other checks:

* amx_slice: ``layout/final.v`` and ``parasitics/TT.spef`` / ``FF.spef`` of the slice's sign-off on
  slice-route-6, read once for every copy;
* amx_top: ``layout/final.v`` and ``parasitics/TT.spef`` / ``FF.spef`` of the top's sign-off on
  top-route-5's routed database before any ECO (build/flow/amx_top_preeco).

No summary file was written, since that is made by the whole target; the lines below are the four
logs' own (the pc_clk lines of slices 1 to 7, the same as slice 0's to 0.5 ps, are left out here).

func_TT (build/checks/flat/func_TT.log)::

   PASS  link: amx_top with 8 slices (u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7), 299147 instances
   PASS  parasitics annotated: 0 loaded drivers without parasitics, at most 5
   note  setup func TT: wns 74.8 ps, tns 0.0 ps, 0 failing endpoints (not judged at TT)
   FAIL  hold func TT: wns -9.3 ps, tns -14.2 ps, 3 failing endpoints
   note  timed in 1008 s
   note  clock arrivals in 1034 s
   PASS  fab_clk insertion TT: 555.9 ps over 47898 registers, at most 600
   FAIL  fab_clk skew TT: 102.0 ps (453.9 to 555.9), at most 100
   PASS  pc_clk0 u_slice0 TT: insertion 145.5 ps, skew 14.1 ps over 286 registers, at most 350 and 80
   flat-timing func TT: 2 failed, 1039 s

func_FF (build/checks/flat/func_FF.log)::

   PASS  link: amx_top with 8 slices (u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7), 299147 instances
   PASS  parasitics annotated: 0 loaded drivers without parasitics, at most 5
   note  setup func FF: wns 247.6 ps, tns 0.0 ps, 0 failing endpoints (not judged at FF)
   FAIL  hold func FF: wns -31.9 ps, tns -187.4 ps, 44 failing endpoints
   note  timed in 1041 s
   note  clock arrivals in 1070 s
   PASS  fab_clk insertion FF: 478.8 ps over 47898 registers, at most 600
   PASS  fab_clk skew FF: 81.8 ps (396.9 to 478.8), at most 100
   PASS  pc_clk0 u_slice0 FF: insertion 118.8 ps, skew 12.0 ps over 286 registers, at most 350 and 80
   flat-timing func FF: 1 failed, 1077 s

shift_TT (build/checks/flat/shift_TT.log)::

   PASS  link: amx_top with 8 slices (u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7), 299147 instances
   PASS  parasitics annotated: 0 loaded drivers without parasitics, at most 5
   PASS  propagated clocks: scan_clk
   note  setup shift TT: wns 197.7 ps, tns 0.0 ps, 0 failing endpoints (not judged at TT)
   FAIL  hold shift TT: wns -93.0 ps, tns -9288.5 ps, 274 failing endpoints
   note  timed in 626 s
   note  clock arrivals in 644 s
   note  shift hold u_slice0 fab_clk to pc_clk: 83 endpoints, worst -36.3 ps at u_slice0/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 83 failing
   note  shift hold u_slice0 pc_clk to fab_clk: 20 endpoints, worst 69.2 ps at u_slice0/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice1 fab_clk to pc_clk: 83 endpoints, worst -28.6 ps at u_slice1/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 81 failing
   note  shift hold u_slice1 pc_clk to fab_clk: 20 endpoints, worst 62.6 ps at u_slice1/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice2 fab_clk to pc_clk: 83 endpoints, worst -4.1 ps at u_slice2/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 19 failing
   note  shift hold u_slice2 pc_clk to fab_clk: 20 endpoints, worst 37.2 ps at u_slice2/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice3 fab_clk to pc_clk: 83 endpoints, worst 6.9 ps at u_slice3/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 0 failing
   note  shift hold u_slice3 pc_clk to fab_clk: 20 endpoints, worst 26.4 ps at u_slice3/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice4 fab_clk to pc_clk: 83 endpoints, worst -1.9 ps at u_slice4/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 3 failing
   note  shift hold u_slice4 pc_clk to fab_clk: 20 endpoints, worst 38.1 ps at u_slice4/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice5 fab_clk to pc_clk: 83 endpoints, worst 6.5 ps at u_slice5/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 0 failing
   note  shift hold u_slice5 pc_clk to fab_clk: 20 endpoints, worst 30.3 ps at u_slice5/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice6 fab_clk to pc_clk: 83 endpoints, worst 8.8 ps at u_slice6/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 0 failing
   note  shift hold u_slice6 pc_clk to fab_clk: 20 endpoints, worst 29.8 ps at u_slice6/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice7 fab_clk to pc_clk: 83 endpoints, worst 22.8 ps at u_slice7/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 0 failing
   note  shift hold u_slice7 pc_clk to fab_clk: 20 endpoints, worst 17.3 ps at u_slice7/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   flat-timing shift TT: 1 failed, 1007 s

shift_FF (build/checks/flat/shift_FF.log)::

   PASS  link: amx_top with 8 slices (u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7), 299147 instances
   PASS  parasitics annotated: 0 loaded drivers without parasitics, at most 5
   PASS  propagated clocks: scan_clk
   note  setup shift FF: wns 247.6 ps, tns 0.0 ps, 0 failing endpoints (not judged at FF)
   FAIL  hold shift FF: wns -40.3 ps, tns -3120.2 ps, 226 failing endpoints
   note  timed in 634 s
   note  clock arrivals in 653 s
   note  shift hold u_slice0 fab_clk to pc_clk: 83 endpoints, worst -3.0 ps at u_slice0/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 14 failing
   note  shift hold u_slice0 pc_clk to fab_clk: 20 endpoints, worst 7.4 ps at u_slice0/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice1 fab_clk to pc_clk: 83 endpoints, worst 1.6 ps at u_slice1/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 0 failing
   note  shift hold u_slice1 pc_clk to fab_clk: 20 endpoints, worst 3.6 ps at u_slice1/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 0 failing
   note  shift hold u_slice2 fab_clk to pc_clk: 83 endpoints, worst 22.0 ps at u_slice2/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 0 failing
   note  shift hold u_slice2 pc_clk to fab_clk: 20 endpoints, worst -17.8 ps at u_slice2/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 13 failing
   note  shift hold u_slice3 fab_clk to pc_clk: 83 endpoints, worst 29.9 ps at u_slice3/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 0 failing
   note  shift hold u_slice3 pc_clk to fab_clk: 20 endpoints, worst -25.6 ps at u_slice3/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 14 failing
   note  shift hold u_slice4 fab_clk to pc_clk: 83 endpoints, worst 20.0 ps at u_slice4/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 0 failing
   note  shift hold u_slice4 pc_clk to fab_clk: 20 endpoints, worst -13.4 ps at u_slice4/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 9 failing
   note  shift hold u_slice5 fab_clk to pc_clk: 83 endpoints, worst 25.4 ps at u_slice5/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 0 failing
   note  shift hold u_slice5 pc_clk to fab_clk: 20 endpoints, worst -18.4 ps at u_slice5/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 13 failing
   note  shift hold u_slice6 fab_clk to pc_clk: 83 endpoints, worst 26.0 ps at u_slice6/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 0 failing
   note  shift hold u_slice6 pc_clk to fab_clk: 20 endpoints, worst -17.8 ps at u_slice6/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 13 failing
   note  shift hold u_slice7 fab_clk to pc_clk: 83 endpoints, worst 36.1 ps at u_slice7/u_link_tx/sch_cmd_data[36]$_DFF_P_/D, 0 failing
   note  shift hold u_slice7 pc_clk to fab_clk: 20 endpoints, worst -26.8 ps at u_slice7/u_lookup/u_state/retire_match$_SDFF_PP0_/D, 14 failing
   flat-timing shift FF: 1 failed, 1051 s

What it says, with flat-timing-4 (SS) beside it:

- fab_clk over the hierarchy's 47,898 registers: 453.9 to 555.9 ps at TT (skew 102.0 ps, over the
  100 ps limit by 2.0 ps) and 396.9 to 478.8 ps at FF (81.8 ps, passes); at SS 561.6 to 697.3 ps
  (135.8 ps). pc_clk inside each slice passes at both corners.
- func hold misses at TT (-9.3 ps, 3 endpoints) and FF (-31.9 ps, 44 endpoints), about as the top's
  own sign-off reads it (-7.5 ps and -31.5 ps); setup has 74.8 ps of slack at TT and 247.6 ps at FF.
- shift hold misses at TT (-93.0 ps, 274 endpoints) and FF (-40.3 ps, 226 endpoints). Inside the
  slices, at TT the fab_clk to pc_clk paths into the link transmitter miss in slices 0, 1, 2 and 4
  (worst -36.3 ps), and at FF the pc_clk to fab_clk paths into the lookup state miss in slices 2 to
  7 (worst -26.8 ps) while slice 0 misses the other way by 3.0 ps: the slices' shift-mode hold
  depends on where each slice's scan_clk arrives, which the top's tree sets. The other failing
  endpoints (88 at TT, 136 at FF) lie outside these slice groups; where was not read here (the
  top's own sign-off counts 87 and 128, from reg_addr into the register bridge).
