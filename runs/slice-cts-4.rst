slice-cts-4: stronger generation gates without trees of their own
==================================================================

slice-cts-3's third trial left the 256 generation gates (and retire_clk's gate) to drive their eight
registers each, with no tree of their own, and brought the slice to 54.9% utilization, but the
gates are ICGx1 and their clock slew failed sign-off (113.75 ps at TT against 60). These trials give
those gates a stronger cell as well. None is on main.

The change to the slice's tree stage, in worktrees of b73bdd6 with copies of the slice's build
folder (synthesis to placement kept): before the tree is built, every clock gate whose gated net
reaches at most eight registers is swapped to a stronger master (``dbInst swapMaster``), the
placement is legalized again (``detailed_placement``), and those nets are left out of the tree
(``set_cts_config -skip_nets``, the names without the database's backslashes)::

   [INFO FLW-0126] 257 gated clock nets of at most eight registers left without a tree, their gates ICGx5_ASAP7_75t_SL

The gate's Liberty area grows from 0.262 um2 (ICGx1) to 0.292 (ICGx3) or 0.321 um2 (ICGx5).

At global route (four threads each, the flow's own reports):

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate
     - Cell area at global route
     - fab_clk at the tree stage, SS
     - Setup / hold at global route, SS
   * - slice-route-7 (rebuilt)
     - ICGx1 with trees
     - 4,722 um2 (57%)
     - 217.1 to 272.2 ps (55.1 ps)
     - -1.0 / +31.4 ps
   * - slice-cts-3 c
     - ICGx1 without trees
     - 4,524 um2 (55%)
     - 210.0 to 274.0 ps (64.0 ps)
     - +0.4 ps setup
   * - d3
     - ICGx3 without trees
     - 4,524 um2 (55%)
     - 211.7 to 279.3 ps (67.6 ps)
     - -0.1 / +25.4 ps
   * - d5
     - ICGx5 without trees
     - 4,518 um2 (55%)
     - 214.3 to 276.0 ps (61.7 ps)
     - +0.3 / +25.7 ps

Trial d5 was routed and finished at four threads (detailed routing 8,868 to 0 violations in nine
iterations, 2,392 s; ECO 8,886 to 0 in eight, 2,645 s; 8 cells swapped to SLVT on the extraction).
Its final stage, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-7 (rebuilt)
     - d5
   * - setup SS / TT / FF
     - +11.4 / +172.1 / +212.5 ps
     - +20.0 / +189.1 / +223.3 ps
   * - hold SS / TT / FF
     - +31.2 / +16.6 / +8.3 ps
     - +32.0 / +18.3 / +5.4 ps
   * - fab_clk at SS
     - 218.4 to 255.5 ps (37.2 ps)
     - 208.0 to 277.4 ps (69.5 ps)
   * - pc_clk at SS
     - 142.6 to 158.5 ps (15.8 ps)
     - 143.0 to 157.9 ps (14.9 ps)

Its sign-off in the worktree (``signoff run signoff/amx_slice.toml -j 3``, without --record, whose
records stay there)::

   PASS  clocks       13 of 13 items passed, 1299 s
   FAIL  electrical   11 of 13 items passed, 762 s
         fail slew/func/SS: 2 pins over; worst u_lookup/u_state/_17971_/A1 0.3201 ns (at most 0.32), u_lookup/u_state/_16638_/B2 0.32 ns (at most 0.32)
         fail slew/shift/SS: 2 pins over; (the same two pins)
   FAIL  lvs          0 of 3 items passed, 174 s
   FAIL  drc          1 of 3 items passed, 1812 s
   FAIL  record       16 of 18 items passed, 0 s
         fail cell_area_um2: 3542, recorded as 3751.4 (within 75)
         fail wire_length_um: 1.6141e+05, recorded as 1.6495e+05 (within 3.3e+03)
   SIGNOFF FAIL amx_slice (not signed off): 24 passed; failed: drc, lvs, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with utilisation_pct 54.81 (the band's 55% passes), setup +20.05 ps and hold +5.40 ps. The stronger
gate takes the clock slew inside its limit: clocks passes, where slice-cts-3's trial failed it on
1,958 pins. lvs and drc failed because the GDS in the worktree was still the one copied from main:
the stage runner does not stream the GDS, which ``make route-slice`` does, and it was not run
before this sign-off. record fails on the figures that the change moves, as any change would without
--record. Two pins of the lookup state miss the 320 ps slew limit at SS by 0.1 ps and less; the
global route's repair saw them inside the limit (with a 10% slew margin at global route, repair
found no net to mend, so that variant was stopped after global route).

fab_clk inside the slice rises past its 260 ps share of the hierarchy's 600 ps, as in slice-cts-3:
the builder balances each gate's clock pin as a sink and does not see the gate and its net, and
the stronger gate gains only about 4 ps on trial c's 281.2 ps.

Trial e is d5 with one more change, in the slice's ECO (flow/scripts/slice_eco.tcl in the worktree):
after the ECO's hold repair, ``repair_design -slew_margin 10 -cap_margin 10`` on the extraction::

   [INFO FLW-0133] repair_design on the extraction after the slice's hold repair
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 5 nets.

It started from d5's routed database (the tree, global route and detailed routing of d5 kept by
restoring their content stamps in the worktree; the global route stage had been run once more
with the 10% margin, which changed nothing that the router read, and d5's routed database and
extraction were the ECO's inputs). ECO 9,069 to 0 violations in five iterations, 2,232 s; no cell
swapped to SLVT afterwards. Final stage, on the flow's extraction: setup +10.8 / +184.3 / +222.8 ps,
hold +31.6 / +18.1 / +4.3 ps at SS / TT / FF, fab_clk 208.6 to 277.2 ps at SS (68.6 ps), pc_clk
143.8 to 158.1 ps. ``make -f flow/flow.mk route-slice SLICE_CORES=4`` then streamed the GDS, and the
sign-off in the worktree (``signoff run signoff/amx_slice.toml -j 3``, without --record)::

   PASS  lvs          7 of 7 items passed, 76 s
   PASS  electrical   13 of 13 items passed, 639 s
   PASS  slack        36 of 36 items passed, 639 s
   PASS  clocks       13 of 13 items passed, 940 s
   PASS  drc          3 of 3 items passed, 1430 s
   FAIL  record       16 of 18 items passed, 0 s
         fail cell_area_um2: 3543.6, recorded as 3751.4 (within 75)
         fail wire_length_um: 1.614e+05, recorded as 1.6495e+05 (within 3.3e+03)
   SIGNOFF FAIL amx_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check but record passes, and record fails only on the two figures that the change moves by
more than their tolerance (cell area 3,543.6 against 3,751.4 um2, wire length 161,400 against
164,950 um), which a --record run writes anew. utilisation_pct reads 54.83% (within the 55% band),
clock slew at most 30.96 ps at TT, static drop 0.56%, power 37.92 mW.

Trial e is not on main. Its slice gives the top new timing views (the placed views are unchanged,
since placement is), so the top must be built again from its tree stage against it, about three
hours of the flow and an hour of sign-off, which did not fit in this session; and its generation
registers reach 277.2 ps at SS against the slice's 260 ps share of fab_clk, 21.7 ps later than
slice-route-7's latest register, which the hierarchy's fab_clk insertion, already over its limit,
would carry. Hold at FF (+4.3 ps) is under the 10 ps that the slice's repair aims at for flat
timing. The two flow changes (the gate swap before the tree, the ECO's repair on the extraction) and
the FLW ids 126 and 133 they use are below, as the worktree had them against b73bdd6, for the
session that lands them with the top::

   diff --git a/flow/scripts/clock_tree.tcl b/flow/scripts/clock_tree.tcl
   index 2b70993..7c651f3 100644
   --- a/flow/scripts/clock_tree.tcl
   +++ b/flow/scripts/clock_tree.tcl
   @@ -37,6 +37,23 @@ foreach sram [insts_of fakeregfile*] {
      }
    }
    
   +# small clock gates
   +# A clock gate of eight registers or fewer drives them itself, as a stronger
   +# gate. The builder gave each of the 256 generation gates (ICGx1, eight
   +# registers each) a tree of two or three BUFx12 of its own.
   +set small_gated {}
   +set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
   +foreach gate [insts_of ICG*] {
   +  set net [[$gate findITerm GCLK] getNet]
   +  if {$net ne "NULL" && [llength [$net getITerms]] <= 9} {
   +    lappend small_gated [string map {\\ {}} [$net getName]]
   +    $gate swapMaster $gate_master
   +  }
   +}
   +detailed_placement
   +utl::info FLW 126 "[llength $small_gated] gated clock nets of at most eight registers left without a tree, their gates [$gate_master getName]"
   +set_cts_config -skip_nets $small_gated
   +
    # clock tree
    # scan_clk shares the clock ports, and the tree builder refuses a second clock
    # on a net (CTS-0114), so it is dropped here and comes back with the SDC below.
   diff --git a/flow/scripts/slice_eco.tcl b/flow/scripts/slice_eco.tcl
   index 2ab2087..cd8a5ea 100644
   --- a/flow/scripts/slice_eco.tcl
   +++ b/flow/scripts/slice_eco.tcl
   @@ -2,4 +2,21 @@
    # DRT-1231 (an egress FIFO register without an access point), as the top's ECO
    # did in top-route-2, so it routes the same way.
    source [file join [file dirname [info script]] eco_route.tcl]
   +# slew on the extraction
   +# With the generation gates driving their registers, two pins of the lookup
   +# state read 320.1 and 320.0 ps of slew at SS after routing, against 320 ps,
   +# where the global route's repair had seen them well inside the limit. The ECO
   +# repairs slew and capacitance on the extraction after its hold repair.
   +if {[info commands slice_eco_timing_repair] eq ""} {
   +  rename repair_timing slice_eco_timing_repair
   +  proc repair_timing {args} {
   +    slice_eco_timing_repair {*}$args
   +    if {"-hold" in $args} {
   +      utl::info FLW 133 "repair_design on the extraction after the slice's hold repair"
   +      repair_design -slew_margin 10 -cap_margin 10
   +    }
   +  }
   +}
   +
    source [file join [file dirname [info script]] eco.tcl]
   +
