slice-route-6: the slice on its frozen outline
==============================================

Flow: ``make views-slice`` on the changed RTL (commit 5e89f50's slice) with the floorplan that keeps
the frozen outline of 60.048 x 140.94 um, eight threads, from synthesis through the three timing
views. The outline holds 8,463.2 um2 against the specification's goal of 8,464 um2 (slice-route-5 had
taken one row more from the synthesized area).

The first pass missed setup at SS by 15.5 ps on 45 endpoints, all from the table SRAMs' read data
into the generation clock-gate enables::

   slow    setup wns    -15.5 ps  tns     -164.0 ps  failing endpoints 45
   clkbuf_leaf_28_fab_clk_regs/Y (BUFx12_ASAP7_75t_SL)        14   11.2   22.0   51.4  260.4
   eco_clk_u_lookup_u_pipe_u_wr_way0_u_macro6378/Y (BUFx4)      2   50.1  139.8   83.8  344.1
   u_lookup/u_pipe/u_wr_way0/u_macro/rclk (fakeregfile_64x64)           105.0    2.5  346.6

The ECO gives each SRAM a clock buffer beside its pins, and a BUFx4 drove the 50 fF of the two clock
pins with 140 ps of slew, so the SRAM was clocked 84 ps after its leaf and about 110 ps after the
registers that its read data reach. The buffer is now a BUFx12f (flow/scripts/eco.tcl): the SRAM
clock arrives at 302.9 ps with 41 ps of slew, and the ECO was run again from the routed database.

A new stage after the ECO (flow/scripts/extracted_swap.tcl, ``eco_swap``) extracts the ECO's
database, swaps to SLVT twins whatever still misses 5 ps of setup at SS on those parasitics, gives a
swapped cell its own threshold back on any path that comes within 5 ps of hold, and applies the
list to the database as routed in a second session, since extraction rewrites the wires it reads.
On this database it found nothing to swap. A trial in a work folder of its own with a 25 ps
threshold swapped 24 cells (200 endpoints under 25 ps, worst 6.1 ps, then 7.9 ps), returned none for
hold, and the database written by the second session read 7.9 ps at SS on the same parasitics, so
the list reaches the routed database as timed.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-5 (outline one row taller)
     - slice-route-6
   * - Die
     - 60.048 x 141.21 um (8,479.4 um2)
     - 60.048 x 140.94 um (8,463.2 um2)
   * - Standard cells
     - 26,033 (3,907.7 um2)
     - 26,205 (3,919.4 um2)
   * - Setup SS / TT / FF
     - -3.6 / +190.0 / +238.9 ps
     - +6.1 / +173.1 / +221.3 ps
   * - Hold SS / TT / FF
     - +28.2 / +15.4 / +0.3 ps
     - +29.1 / +16.2 / +5.2 ps
   * - Hold buffers
     - 6.91% (3,702)
     - 7.29% (3,913)
   * - SLVT
     - 20.1%
     - 19.8%
   * - fab_clk insertion at SS
     - 200.8 to 246.8 ps
     - 212.4 to 252.0 ps (skew 39.6 ps)
   * - pc_clk insertion at SS
     - not read
     - 141.3 to 159.6 ps (skew 18.3 ps)
   * - Router markers, antenna nets
     - 0, 0
     - 0, 0

Stage times: ECO 1,222 s, extracted swap 54 s, final 104 s, views 27 to 30 s each.

A trial of the tree stage on this placement, in a work folder of its own, left clock gates with few
registers without a tree of their own and split the larger ones into copies of at most 8 or 16
registers. fab_clk came to 173.5 to 256.8 ps (8) and 201.8 to 249.6 ps (16) at SS on placement
parasitics, against 217.2 to 268.0 ps with the stock tree, and 18 to 26 register clock pins dropped
out of the latency count, which was not explained. The latest registers sit behind the tree's own
delay buffers at its root (four BUFx12 ahead of the ungated branch, about 90 ps), so the change did
not take enough off the hierarchy's insertion to be kept.

Sign-off (``signoff run signoff/amx_slice.toml -j 6 --record``, on the database above)::

   SIGNOFF PASS amx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first whole run failed slack and goals only on the pending rows of slice-route-5's setup miss and
die area, which no longer fail; the rows were removed and the whole run repeated. Static drop is
0.558% on VDD and 0.535% on VSS against 0.6%, worst at the new BUFx12f beside the first read-way
SRAM. Mutants 30 of 30 and 20 of 20. The figures are in runs/signoff.csv.

Not run on this database: flat timing, scan shift and the metrics. The top has not yet been routed
against it. The layout picture is slice-route-6.png.
