top-cts-5: the redesigned tree balanced on placement parasitics, to global route
===============================================================================

Flow: ``python3 flow/run_stages.py amx_top global_route`` at commit 07d4482, eight threads, from the
top's tree stage (the placement of top-cts-4 kept), against the slice of slice-route-4. The tree
stage is that of top-cts-4 without its balancing rounds on global routes: clock gate copies, the
H-tree 42 um above the slices, bounded sink clusters, placement-parasitic balancing, and the scan_clk
spine with delayed test inputs at the pc_clk and cfg_clk muxes. The global route stage now writes
fab_clk's arrivals on global routes (5_1_grt_clocks.rpt). Tree stage 878 s, global route 736 s.

Tree stage
----------

::

   tree     slow  setup wns    -96.7 ps  tns   -15958.8 ps  failing endpoints 388
   tree     fast  hold  wns    -88.2 ps  tns   -70992.0 ps  failing endpoints 3660
   repaired slow  setup wns    -71.4 ps  tns    -5023.5 ps  failing endpoints 169
   repaired slow  hold  wns     13.9 ps  tns        0.0 ps  failing endpoints 0
   repaired fast  hold  wns     10.0 ps  tns        0.0 ps  failing endpoints 0
   repaired hold buffers   16968, 1237.0 um2, 9.66% of standard-cell area (limit 8%)

The scan_clk legs took 88 delay buffers in their first round (15 at pc_clk0, 26 at cfg_clk) and
left each slice's pc_clk pin within 2 to 16 ps of its target in shift, and the cfg_clk registers
18.6 ps late (671.3 ps against 652.7 ps), on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-3
     - top-cts-5
   * - fab_clk at the top's registers, SS, placement
     - 567.5 to 656.3 ps, skew 88.8
     - 604.8 to 668.0 ps, skew 63.2
   * - across the hierarchy, SS, placement (slice view's spread)
     - 538.6 to 656.3 ps, skew 117.7
     - 565.3 to 671.7 ps, skew 106.5
   * - setup after the tree's repair, SS
     - -68.7 ps, 131 endpoints
     - -71.4 ps, 169 endpoints
   * - hold buffers from the tree stage
     - 21,728 (12.92%)
     - 16,968 (9.66%)

Global route
------------

::

   slow  fab_clk  top registers 11530  insertion min  654.2  max  842.8  mean  713.0 ps  skew 188.6 ps
   slow  fab_clk  u_slice0 pin  526.2 ps   (u_slice1 528.0, u_slice2 556.4, u_slice3 533.0)
   slow  fab_clk  u_slice4 pin  451.5 ps   (u_slice5 451.8, u_slice6 440.3, u_slice7 439.3)
   Total          7384291       1597375           21.63%            12 /  5 / 820

On global routes the tree is 50 to 175 ps later than the tree stage's estimate at the top's
registers, and the west half of the H-tree reaches its slices about 85 ps after the east half. Its
row (42 um above the slices) runs through the fourth port FIFO, which stands at the north edge from
190 to 207 um, and 391 of the 418 overflow boxes lie over that FIFO's 6 um (M4 500, M2 244, M6 64 in
all). Setup on global routes is -302.4 ps at SS (1,605 endpoints), hold -37.9 ps at SS and -104.9 ps
at FF, before the ECO's repair.

Outcome
-------

The tree stage's estimate is not within 5% of the routed layers' estimate, and the overflow rules out
detailed routing, so the run stops here. The gate copies cut the tree stage's hold buffers by 22%.

Floorplan change tried after it
-------------------------------

Commit 420b665 moved the two FIFOs beside the hub (ports 3 and 4) to the south edge of the strip, out
of the band that the hub's nets and the H-tree cross. The top ran again from synthesis on the changed
RTL (commit a5c6917) against the slice of slice-route-5. Global placement took 597 s, and the
detailed placement stage then stopped in its congestion estimate, at the second extra round:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (849, 352) usage=65535 limit=3300

A usage of 65535 is a 16-bit counter at its end, at a grid edge near x 458 um and y 190 um, away
from both FIFOs. Whether the move or the changed netlist led the router there was not found in this
run. The move was taken back, so the committed floorplan is that of top-cts-5, and the top has not
yet been placed on the changed RTL. The congestion over the fourth FIFO stays open.
