slice-route-3: the slice rebuilt from synthesis, setup met by threshold swap
===========================================================================

Flow: every stage of the slice from synthesis (``make views-slice``, eight threads) at commit dcf75a1, on a
build machine that started empty. Up to the routed database the stages repeat slice-route-2 figure for
figure (detailed routing 0 markers, 955 s). The ECO stage now ends its setup repair with a threshold
swap (flow/scripts/vt_swap.tcl): each endpoint under the margin at SS has the cells of its worst path
that are not yet SLVT replaced by their SLVT twins, which share footprint and pins, one timing update a
round::

   round 0: 505 endpoints under 30.0 ps, worst -4.6 ps, 205 cells swapped to SLVT
   round 1: 46 endpoints under 30.0 ps, worst 9.0 ps, 22 cells swapped to SLVT
   round 2: 21 endpoints under 30.0 ps, worst 18.2 ps, 7 cells swapped to SLVT
   round 3: 20 endpoints under 30.0 ps, worst 18.7 ps, 7 cells swapped to SLVT
   SLVT swap: 241 cells, 20.7% of 25815 cells SLVT
   cells added 287, resized 334, removed 0; nets rerouted 1358

The ECO times the nets it changes on global routes. A first run swapped to a 10 ps margin and read
+9.0 ps there, but -9.3 ps (23 endpoints) after extraction, so the margin is 30 ps.

A swap after extraction, in the final stage, took that run to +4.1 ps, but the database written after
extraction carried rewritten wires: sign-off's routing check read 13,173 markers, its DRC deck thousands
of corner-spacing and via-enclosure errors, and its LVS three missing wires. The final stage writes
nothing after extraction again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - slice-route-2
     - slice-route-3
   * - setup WNS, SS / TT / FF
     - 0
     - -18.5 ps (18 endpoints) / +157.9 / +235.6 ps
     - +2.8 / +169.0 / +235.5 ps
   * - hold WNS, SS / TT / FF
     - 0, with 5 to 10 ps kept for flat timing
     - +29.3 / +11.2 / +0.1 ps
     - +29.1 / +11.4 / +0.2 ps
   * - hold buffers
     - 8% of cell area
     - 7.13%
     - 7.12% (3,816 cells, 278.2 um2)
   * - SLVT cells
     - 32%
     - 19.6%
     - 20.5%
   * - router markers, antenna nets
     - 0
     - 0, 0
     - 0, 0
   * - fab_clk insertion and skew, SS
     - 260 ps share, 100 ps
     - 248.8 ps, 38.9 ps
     - 248.5 ps, 38.8 ps
   * - pc_clk insertion and skew, SS
     - 350 ps, 80 ps
     - 163.1 ps, 18.1 ps
     - 163.3 ps, 18.1 ps

Worst paths after extraction::

   SS setup  +2.8 ps   u_lookup/u_pipe/u_wr_way0/u_macro -> u_lookup/u_state/g_table_way[3].g_bucket[32].u_generation_gate/u_icg
   SS setup  +138.5 ps retire match (u_retire_fifo/g_entry[6].word[14] -> u_lookup/u_state/retire_match), -18.5 ps in slice-route-2
   FF hold   +0.2 ps   test_si[7] -> u_lookup/u_state/g_table_way[2].g_bucket[47].generation[3]
   FF hold   +4.2 ps   u_lookup/u_pipe/l2_addr[34] -> u_lookup/u_pipe/u_rd_way1/u_macro

The retire match no longer needs the register stage that slice-route-2 asked for, so the RTL stays as
frozen. Hold at FF keeps less than the 5 ps that flat timing may take from it.

Stage times at eight threads: synthesis 33 s, floorplan to detailed placement 123 s, tree 260 s,
global route 109 s, detailed route 955 s, ECO 674 s, final 94 s, each view about 20 s.

Sign-off: ``signoff run signoff/amx_slice.toml --record`` on this database (figures in runs/signoff.csv):
SIGNOFF FAIL, 25 checks passed; slack failed only because signoff/pending still listed the retire
match, which now passes (setup slack 2.77 ps, hold slack 4.2 ps), and that row is removed; ir stays
open at 1.21% on VDD and 1.33% on VSS against 1.0%. With the row removed, ``signoff run
signoff/amx_slice.toml --only slack`` passed (setup slack 2.77 ps, hold slack 4.2 ps); the whole run was
not repeated.

The picture (slice-route-3.png) shows the routed slice with its wires on M2 to M6, drawn from the final
DEF by flow/layout_image.py --wires.
