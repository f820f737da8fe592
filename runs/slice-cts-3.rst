slice-cts-3: the register clock tree's area against the utilization band
========================================================================

The slice routes at 57.3% utilization against the floorplan's 53% (at most 55%), and the largest
single addition is its register clock tree (slice-route-7). On the tree stage's database of the
rebuilt slice (the flow of 5948496, identical to slice-route-7), the builder's 1,207 buffers are
1,183 BUFx12 and 24 BUFx8, and 583 leaf buffers drive exactly four registers. They hang below the
clock gates: each of the 256 generation gates (four ways of 64 buckets) clocks eight registers, and
the builder gives each such net a tree of its own, two BUFx12 of four registers each and often a
third above them::

   [INFO CTS-0010]  Clock net "u_lookup/u_state/g_table_way\[2\].g_bucket\[9\].generation_clk" has 8 sinks.

Three changes to the slice's tree stage were each tried in a worktree of 5948496 with its own copy
of the build folder, from the tree stage on, at four threads to global route. None is on main.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the tree command
     - Cell area at global route
     - fab_clk at the tree stage, SS
     - Setup at global route, SS
   * - slice-route-7 (rebuilt)
     - none
     - 4,722 um2 (57%)
     - 217.1 to 272.2 ps (55.1 ps)
     - -1.0 ps (2)
   * - a
     - -sink_clustering_buffer BUFx4
     - 4,721 um2 (57%)
     - 230.4 to 299.9 ps (69.6 ps)
     - -2.2 ps (1)
   * - b
     - BUFx8 and BUFx4 only below the BUFx12 root
     - 4,704 um2 (57%)
     - 220.1 to 261.1 ps (41.0 ps)
     - +2.2 ps
   * - c
     - no tree below a clock gate of at most eight registers (set_cts_config -skip_nets, 257 nets)
     - 4,524 um2 (55%)
     - 210.0 to 274.0 ps (64.0 ps)
     - +0.4 ps

Trial a changed only the 161 leaf buffers of the ungated registers, and the gated leaves stayed
BUFx12. Trial b saved 18 um2. Trial c takes off what the band needs, because the gate drives its
eight registers itself. Its names had to be given to set_cts_config without the backslashes of the
database's names; with them, only the one net without brackets was skipped.

Trial c was routed and finished at eight threads (detailed routing 9,233 to 0 violations in nine
iterations, ECO 9,181 to 0 in eight, 162 cells swapped to SLVT):

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-7 (rebuilt)
     - trial c
   * - standard cells after routing
     - 23,900, 3,751.4 um2
     - 22,765, 3,552.7 um2
   * - cells, taps and SRAMs over the core (make metrics)
     - 57.3%
     - 54.9%
   * - hold buffers
     - 1,611, 3.14%
     - 1,210, 2.49%
   * - SLVT share
     - 22.0%
     - 19.6%
   * - setup SS / TT / FF (flow extraction)
     - +11.4 / +172.1 / +212.5 ps
     - +5.0 / +163.9 / +202.0 ps
   * - hold SS / TT / FF
     - +31.2 / +16.6 / +8.3 ps
     - +20.7 / +12.7 / +5.1 ps
   * - fab_clk at SS
     - 218.4 to 255.5 ps (37.2 ps)
     - 212.8 to 281.2 ps (68.5 ps)
   * - pc_clk at SS
     - 142.6 to 158.5 ps (15.8 ps)
     - 143.0 to 161.4 ps (18.4 ps)

checks/metrics.py, run on trial c's final database, reads 54.9% and passes the band. The area
meets it, but fab_clk inside the slice rises past its 260 ps share of the
hierarchy's 600 ps. Read on trial c's final database at SS with its own extraction, 61 register
clock pins arrive after 260 ps, every one of them a generation register (281.2 ps at
g_table_way[2].g_bucket[25].generation[5]), while the 2,064 generation registers average 238.1 ps.
The builder balances the gate's clock pin as a sink, and a gate that drives eight registers over a
net of about 34 um (half perimeter, median of the 256) adds a delay that the builder never sees. The
change is therefore not kept, since the top's fab_clk spread is already the open class 1 item. What
is left to try is to keep the gate's tree to one small buffer, or to give the 256 gates a stronger
cell after the tree is built and balance the tree with their delay counted.

The trial's sign-off (``signoff run signoff/amx_slice.toml -j 4 --record`` in its worktree, whose
records stay there) fails on clock slew alone, since a gate of the smallest size drives eight
registers over that net::

   FAIL  clocks       11 of 13 items passed, 742 s
         fail slew/func/TT: 113.75 ps (at most 60), u_lookup/u_state/g_table_way[2].g_bucket[23].generation[0]$_DFF_P_/CLK; 1958 of 4832 pins over
         fail slew/shift/TT: 113.75 ps (at most 60), u_lookup/u_state/g_table_way[2].g_bucket[23].generation[0]$_DFF_P_/CLK; 1958 of 4832 pins over
   SIGNOFF FAIL amx_slice (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, setup at +5.0 ps and static drop within 0.6%. A stronger gate (the
RTL instantiates ICGx1) or a single leaf buffer below each gate would address both the slew and the
delay; either needs the tree stage and sign-off run again, then the top built against the new
views.
