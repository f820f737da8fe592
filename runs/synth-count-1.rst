synth-count-1: first cell counts and the egress depth
=====================================================

ORFS synthesis (Yosys, CORNER = WC, LVT, RVT and SLVT, ABC mapping) of each level, with the slice as a
black box at the top. Counts are Yosys's cell totals from ``synth_stat.txt``, buffers and ties included
(the top had 418 buffers and 12 ties).

First synthesis
---------------

The first slice netlist, at commit 73494b8 with EGRESS_DEPTH 24, had 29,396 cells, and its entry state
alone 18,832. Every generation bit carried its own enable mux and reset gate. Because all 64
generation registers of one way load the same next value, commit 621eb5e gives each bucket's register
a clock gate instead. Mapped to RVT cells the entry state fell from 12,008 to 8,192 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Cells
     - Largest modules
   * - amx_slice, EGRESS_DEPTH 24
     - 73494b8
     - 29,396
     - entry state 18,832, egress FIFO 5,887
   * - amx_slice, EGRESS_DEPTH 24
     - 621eb5e
     - 22,545
     -
   * - amx_top
     - 73494b8
     - 62,871
     - rejoin 20,809, eight windows 17,288, eight hashes 5,256, allocator 4,691
   * - amx_top
     - 0813a78
     - 64,246
     - rejoin 20,807, eight windows 17,744 (with the hash register)
   * - amx_top
     - 26502ba
     - 62,910
     - (the launch register holds only the taken entry)

Egress depth
------------

The slice was synthesized again at other depths on the same RTL:

.. list-table::
   :header-rows: 1

   * - EGRESS_DEPTH
     - Cells
     - Area (um2)
   * - 16
     - 20,606
     - 3,828
   * - 17
     - 20,926
     - 3,872
   * - 18
     - 21,206
     - 3,914
   * - 24
     - 22,545
     - 4,114

An egress entry costs about 242 cells (36 um2). Depth 17 gives the count nearest 21,000, so
EGRESS_DEPTH is 17 from commit d0ef163.

Top size
--------

The top misses its size. The specification plans 16,000 cells and the limits lock 32,000, which the size
check takes up to 1.5 times (48,000). The synthesized top has 62,910 at commit 26502ba. The rejoin (32 slots with
tags and completion bits per port, decoded from up to 16 routes a cycle) and the eight
dispatch windows (eight entries of 70 bits per lane) hold 60% of it. The window and rejoin storage is
what the plan's own register count gives. The rejoin's per-slot decode is larger than the plan's
estimate of 7,700. Two reductions are known and not yet made:

- the rejoin can count completions per port and slice in order, instead of decoding slot numbers,
  since one slice acknowledges one port's commands in order
- the window payload carries the lane's own port number, which is a constant per lane

Counts after placement, which adds buffers and swaps in scan flops, are in the placement records.
