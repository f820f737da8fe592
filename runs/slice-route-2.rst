slice-route-2: the slice as frozen for the top
==============================================

Flow: slice-route-1's routed database (``5_2_route.odb``, unchanged), then the ECO stage as of
commit 4f82ca6, the final stage and the three views (``make views-slice``). Eight threads. This is
the slice that the top's tree and routing read, and the one that sign-off judges.

The ECO now makes three edits before it repairs. The one input port that reached logic without a
buffer (test_si[1], joined to its chain after the port buffers were placed) gets one, each of the four
table SRAMs gets a clock buffer of its own beside its pins instead of hanging on a register leaf, and
an endpoint still short after repair takes a later clock from a buffer on its own clock pin when the
paths it launches have 60 ps to spare::

   port buffers 1, SRAM clock buffers 4
   useful-skew buffers 1
   cells added 293, resized 98, removed 0; nets rerouted 883

A first attempt let repair clone gates. One clone was placed 37 um from its loads and read 194 ps after
routing, which left -67.0 ps at SS on a generation clock-gate enable. Without cloning:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - slice-route-1
     - slice-route-2
   * - setup WNS / TNS, SS
     - 0
     - -15.2 ps / -15.2 ps, 1 endpoint
     - -18.5 ps / -119.2 ps, 18 endpoints
   * - setup WNS, TT / FF
     - 0
     - +184.6 / +220.2 ps
     - +157.9 / +235.6 ps
   * - hold WNS, SS / TT / FF
     - 0, with 5 to 10 ps kept for flat timing
     - +23.3 / +12.6 / +4.7 ps
     - +29.3 / +11.2 / +0.1 ps
   * - hold buffers
     - 8% of cell area
     - 6.52%
     - 7.13% (3,821 cells, 278.6 um2)
   * - SLVT cells
     - 32%
     - 19.7%
     - 19.6%
   * - router markers
     - 0
     - 0
     - 0
   * - fab_clk insertion and skew, SS
     - 260 ps share, 100 ps
     - 248.7 ps, 38.9 ps
     - 248.8 ps, 38.9 ps
   * - pc_clk insertion and skew, SS
     - 350 ps, 80 ps
     - 163.2 ps, 18.0 ps
     - 163.1 ps, 18.1 ps

The worst setup path is still the retire match, from the retire FIFO's read address through the head
word and the generation compare::

   Startpoint: u_retire_fifo/rd_addr[1]$_SDFFE_PP0P_
   Endpoint: u_lookup/u_state/retire_match$_SDFF_PP0_
     1    0.7   16.6   27.2 1209.9 ^ u_lookup/u_state/_19475_/Y (AND4x1_ASAP7_75t_SL)
                                 -18.5   slack (VIOLATED)

The later clock that the ECO gave retire_match moved the miss onto the other startpoints of the same
compare. The path needs a register between the FIFO head and the compare, which is an RTL change after
freeze and is left open. Hold at FF is +0.1 ps at the pins of an SRAM, inside the margin that the slice
was meant to keep for flat timing.

The routed abstract written by the slow view's stage equals the placed one byte for byte, so the top,
placed against the placed abstract, needs no new placement.

Not checked here: flat timing, which needs the routed top. The picture (runs/slice-route-2.png) shows
cell outlines, keep-outs and pins only, not the wiring.
