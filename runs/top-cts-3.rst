top-cts-3: the top's tree with threshold-swap and batched hold repair
=====================================================================

Flow: the top rebuilt from synthesis at commit 72c1d2d, with the hold-batch fix of the next commit
(the stage was restarted on it), stage ``cts`` (flow/scripts/top_clock_tree.tcl) on the routed
slice's views of slice-route-3, eight threads. Placement repeats top-place-3 figure for figure (+3.2 ps
at SS with ideal clocks, 160 global-route overflows). Figures are at SS and FF with placement
parasitics and clock wires on M5.

Tree
----

The stage builds the same trunk, H-tree, branches and delay-matched branch roots as top-cts-2. The
routed slice's views give the slice's own tree as 175.2 to 279.5 ps at SS (the placed views of top-cts-2
gave 175.9 to 233.9 ps), so each branch is delayed to a later slice mean, and the hierarchy's figures
moved::

   slow  fab_clk  hub_gates sinks  7600  insertion min  572.1  max  656.3  mean  621.8 ps
   slow  fab_clk  hub      sinks  3224  insertion min  567.5  max  605.0  mean  586.0 ps
   slow  fab_clk  u_slice0 pin  365.7 ps  registers  541.0 to  645.2 ps
   slow  fab_clk  hierarchy insertion min  538.6  max  656.3 ps  skew 117.7 ps (limits 600 and 100 at SS)
   fast  fab_clk  hierarchy insertion min  362.8  max  432.6 ps  skew  69.8 ps (limits 600 and 100 at SS)
   [INFO FLW-0076] round 0: 1897 buffers ahead of clock gates

Both the 600 ps insertion limit (656.3 ps at the hub's latest gated register, 645.2 ps at a slice's
latest register) and the 100 ps skew limit (117.7 ps) are missed at SS. The slices' pins see about
365 ps, over the plan's 300 ps share, and the gated branch spreads 84 ps inside itself.

Repair
------

repair_timing at the top retimes the design for every move. In the first run of the stage setup
repair was replaced by the threshold swap, but hold repair then sat in its first pass for more than 20
minutes: a stack sample showed it in ``Sta::worstSlack`` inside ``RepairHold::repairEndHold``. The top's
stages now repair through flow/scripts/top_repair.tcl:

* setup: cells in SLVT whose every output has 250 ps of setup slack go back to LVT (9,585 cells,
  31.1% to 17.7% SLVT), then up to eight rounds of threshold swap on the worst path of each failing
  endpoint at SS::

     round 0: 406 endpoints under 0.0 ps, worst -97.2 ps, 1410 cells swapped to SLVT
     round 3: 35 endpoints under 0.0 ps, worst -16.2 ps, 58 cells swapped to SLVT
     round 7: 2 endpoints under 0.0 ps, worst -4.7 ps, 3 cells swapped to SLVT
     SLVT swap: 1819 cells, 20.3% of 71495 cells SLVT

* hold: each round reads every endpoint under the 10 ps margin at both corners once, and puts a chain
  of BUFx2_R in front of each, as long as its shortfall needs and its setup slack allows::

     hold round 0: 8540 endpoints under 10.0 ps, 8540 given 21543 buffers of BUFx2_ASAP7_75t_R, 0 limited by setup, 0 ports left
     hold round 1: 143 endpoints under 10.0 ps, 143 given 149 buffers of BUFx2_ASAP7_75t_R, 0 limited by setup, 0 ports left
     hold batches: 21728 buffers

  A first version read each endpoint's setup slack between insertions, and each read retimed the top;
  it was stopped and the slacks are now read before a round's first insertion.

Result
------

::

   tree     slow  setup wns    -94.6 ps  tns   -16514.4 ps  failing endpoints 392
   tree     slow  hold  wns   -376.2 ps  tns   -61726.4 ps  failing endpoints 2141
   tree     fast  hold  wns   -293.8 ps  tns   -95593.9 ps  failing endpoints 5574
   repaired slow  setup wns    -68.7 ps  tns    -4825.4 ps  failing endpoints 131
   repaired slow  hold  wns     13.7 ps  tns        0.0 ps  failing endpoints 0
   repaired fast  setup wns    253.8 ps  tns        0.0 ps  failing endpoints 0
   repaired fast  hold  wns      9.8 ps  tns        0.0 ps  failing endpoints 0
   repaired standard cells 106842, 12660.4 um2
   repaired hold buffers   20228, 1474.6 um2, 11.65% of standard-cell area (limit 8%)
   repaired SLVT cells     14495, 13.6% of cells (limit 32%)

(The cell counts include the tap cells, which the later stages' reports leave out. The stage's hold
count matches names that begin with ``hold`` and so misses the 1,500 buffers that insert_buffer named
inside a module; ``checks/metrics.py`` on this database counts all 21,728, 1,584.0 um2, 12.92% of the
standard-cell area without taps, against 8%.)

Hold is met at both corners, but with 12.92% of the cell area in hold buffers against 8%: each failing
endpoint got a chain of its own, where repair_timing would share a buffer at a driver, and most of the
shortfall comes from the skew between the hub's gated and ungated branches. Setup, -4.7 ps after the
swap, read -68.7 ps after the hold buffers and the detailed placement that followed. The worst path
runs from a hub window register on the gated branch (clock at 676.9 ps) to an allocator register on
the ungated branch (547.6 ps), so 129 ps of the clock skew stands against it::

   Startpoint: u_hub/g_window[6].u_window/g_entry[5].pc_stored[2]$_DFF_P_
   Endpoint: u_hub/u_allocator/credits[23]$_SDFF_PP0_
                         676.9  676.9   clock network delay (propagated)
                         547.6 1547.6   clock network delay (propagated)
                                -68.7   slack (VIOLATED)

The SDC took 114 s with propagated clocks. The clock report, which read the clock arrival at every
input pin of the eight slices, took 22 minutes in the first run of the stage; it now reads only the
clock pins and took under a minute.
