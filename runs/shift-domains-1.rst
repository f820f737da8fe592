shift-domains-1: shift mode timed by domain, on top-route-5's routed database
============================================================================

Constraints: 0a1f042 (constraints/amx_top.sdc, constraints/amx_top_scan.sdc), ECO opening:
6cb2a85 (flow/scripts/top_modes.tcl). Database: top-route-5 before its ECO, the same database that
release 1.0 hands off. The sessions below were scratch OpenROAD sessions (two threads), not
committed; they are described step by step so that they can be repeated.

Cause
-----

In shift every clock mux passes scan_clk, and the old shift mode gave every functional port one
budget against the mean scan_clk arrival over all registers (about 634 ps at SS). The register
port's registers are clocked through the cfg_clk mux, whose scan leg carries a delay chain of 25
buffers and reaches them at about 813 ps, so reg_addr and reg_wdata missed hold at the request
registers' D pins by up to -133.4 ps (release-1.0). The test enable had a scan_clk budget too, so the
flow mode, which leaves test_se free, buffered 496 paths from test_se to SE pins that neither
signed-off mode times (both hold test_se by case analysis).

Fix
---

* In shift, a generated clock on each clock mux's output (scan_clk_fab, scan_clk_cfg, scan_clk_pc0 to
  scan_clk_pc7) names each domain's share of scan_clk. Each port group counts its budget from its
  own domain's registers, as in func. Each scan port counts from the domain of the chain it begins
  or ends, found by tracing the first or last register's clock pin back to its mux: 126 ports on
  scan_clk_fab, 2 on scan_clk_cfg and 2 on each scan_clk_pc<i> (the slices' pc_clk chains).
* The fabric's answer registers feed 34 cfg_clk registers' D pins (reg_rdata, reg_error and the
  answer synchronizer's first stage). In shift the scan flop stores SI alone (SDFHx1's next state
  is !SI while SE is 1), so these D pins carry a hold exception that names exactly them, with the
  proof in the SDC's comment. Their SI pins keep their checks.
* The flow mode gives test_se no budget.
* The ECO gives each corner's shift scene a mode of its own (below).

Sign-off's view, SS
-------------------

Session: the sign-off's own SS libraries, its exported layout (layout/final.odb) and SS parasitics
of the release run, ``SIGNOFF_MODE=shift``, then both SDC files read as sign-off reads them::

   old files (release-1.0, signoff's own report)   shift hold -133.4 ps, 85 endpoints
   0a1f042 without the D-pin exception             shift hold -118.8 ps, 34 endpoints (u_cfg_bridge reg_rdata, reg_error, answer sync)
   0a1f042                                         shift hold   +0.04 ps, worst u_hub/u_regfile/masks[154] SI
   setup, every version                            +116.5 ps (the fab_rst_n bound, not a scan path)

The mux output search failed once on a bad pattern (the pc_clk muxes' bracketed names read as a
character class), with "clock mux u_pc_clk_mux\[0\].u_mux: 0 gate outputs leave it, one expected",
before the pattern was fixed.

The ECO's view, both corners
----------------------------

Session: the ECO's own opening (top_modes.tcl over route_timing.tcl) on 5_2_route.odb with the
flow's extraction, then its report of slack per scene. With the old files, from top-route-5's
ECO report (5_3_eco_before.rpt), and with the new ones::

   scene         old files              0a1f042, shift in one mode   6cb2a85, one mode a corner
   slow          setup -211.8 (771)     -211.8 (771)                 -211.8 (771)
   slow_shift    hold  -152.2 (85)      -166.7 (50)                    0.0 (0)
   fast          hold   -34.5 (66)       -34.5 (66)                  -34.5 (66)
   fast_shift    hold   -47.9 (109)      -44.7 (66)                  -13.2 (24)

With the slow and fast shift scenes in one mode, the generated clocks took the fast corner's
latency in the slow scene: the cfg_clk mux's scan leg read 365.8 ps at the mux in slow_shift against
about 717 ps with one corner, so the request registers launched 350 ps early and their paths into
the fabric's acc_wdata and acc_addr D pins showed hold misses that the sign-off, one corner a
session, does not have. A session with the slow corner alone gave +34.1 ps on the same paths. With
a mode for each corner's shift scene the slow scene is clean and the fast one keeps 24 endpoints
(-13.2 ps) for the ECO to repair.

Not done here: the TT corner, the slices inside the top in shift (flat timing), and a sign-off run
of the new files (sdc, constrained, exceptions, clocks). They need a routed top built with these
files, which is being rebuilt from its floorplan.
