bench-workload: sustained throughput below 6.4
==============================================

The workload run drives all eight ports with 32-byte commands in linear streams from random
offsets (30% writes), and the scheduler model returns credits after 2 and retires after 4 pc_clk
cycles. It prints FIGURE commands_per_cycle, counted on each link over 1,600 of its own pc_clk cycles
and scaled by 1.0/1.25. The goal is 6.4, which needs every link busy in every pc_clk cycle.

.. list-table::
   :header-rows: 1

   * - Commit
     - Seed
     - commands_per_cycle
   * - 0813a78 (EGRESS_DEPTH 24)
     - 1 to 6
     - 6.1715, 6.2520, 5.8305, 5.1910, 6.3515, 6.3950
   * - 9ca7506 (EGRESS_DEPTH 18)
     - 1
     - 6.2070
   * - d0ef163 (EGRESS_DEPTH 17)
     - 1
     - 6.3415

These runs measured one draw of offsets, which the simulator's seed picked (seed 1 in sign-off). The
figure moves with the offsets far more than with the egress depth.

Diagnosis
---------

Seed 4 at commit 0813a78 was run again with counters added to a copy of the RTL (kept out of the
repository): per slice, the cycles with a request, with no ingress credit, with a grant taken, the L1
replays by cause, and the pc_clk cycles in which the link had nothing to send.

::

   DBG alloc slice 0 cyc 2595 req 2267 nocredit 582 grant 1685 taken 1514
   DBG amx_tb.dut.u_slice0.u_lookup.u_pipe cyc 2595 l1 1856 acc 1514 rep_place 342 rep_egress 0 rep_out 0
   DBG amx_tb.dut.u_slice0.u_link_tx cyc 2076 send 1514 empty 381
   DBG amx_tb.dut.u_slice0.u_lookup.u_state cyc 2595 avg_valid 10.39 fullrd_bucketcycles 2641 fullwr 632

The links were not limited by credits or by the scheduler: every link had an empty egress FIFO in
about 18% of its cycles, and no lookup was replayed for egress space or for the outstanding limit.
The slices were starved. L1 replayed 9% to 18% of its lookups because an insert found both ways of
its bucket valid (342 of 1,856 at slice 0). Each replay costs two cycles and holds the ingress queue,
so the hub runs out of that slice's credits (582 cycles at slice 0), its window entries wait, and the
columns stop on window credits. Linear streams move through the buckets together, one bucket every
eight commands of a port, so two streams whose offsets put them within a bucket of each other meet
at every bucket they pass. About one read bucket in a slice was full at any time.

A round-robin accept at the lanes in place of the oldest grant was tried on a copy and gave
5.76, 6.12, 6.22, 5.22, 6.34 and 6.37 for seeds 1 to 6, no better, and was dropped.

Lowest of four draws
--------------------

Since one draw of offsets decided the figure, the workload run now measures four draws and prints the
lowest as FIGURE commands_per_cycle, with a note line for each draw. Draw k of a run with seed s
reseeds the generator with 4s + k before it picks its eight offsets and its write mix, so sign-off's
seed 1 gives draw seeds 4 to 7, and another run seed gives four other draws. Each draw starts from
empty tables, sends for 250 cycles before its window opens, and is drained before the next one. The
window is 800 pc_clk cycles per link, half the earlier one, so the run simulates 6 us instead of 3 us.
Run side by side on the same machine, the workload run took 4.9 s against 2.2 s before, which puts
the bench's twelve runs at about 37 s together. In two sign-off runs on the loaded machine they took
38 s and 41 s, and the second drew sign-off's note that over 40 s makes gatesim and mutants slow.

``signoff run signoff/amx_top.toml --only lock,design,bench -j 4`` on the RTL of d0ef163 (unchanged at
9b5887e)::

   note: workload seed 6 offsets 78976907e 80804e004 7d00fff6f d77de96e6 55d3d8212 83351bac7 e60720ff1 9bfe75aa9
   note: workload seed 6 links 772 770 776 750 777 773 770 773 in 800 pc_clk cycles, commands_per_cycle 6.1610
   note: workload lowest of 4 draws at seed 6
   FIGURE commands_per_cycle 6.1610

.. list-table::
   :header-rows: 1

   * - RTL
     - Run seed
     - Draw seeds
     - commands_per_cycle by draw
     - Figure
   * - d0ef163
     - 1 (sign-off)
     - 4 to 7
     - 6.3960, 6.2910, 6.1610, 6.3950
     - 6.1610
   * - d0ef163
     - 2
     - 8 to 11
     - 6.3480, 6.2790, 6.3870, 6.3970
     - 6.2790
   * - d0ef163
     - 3
     - 12 to 15
     - 6.2340, 6.3960, 6.3380, 6.1950
     - 6.1950

None of the twelve draws reaches 6.4, which needs all 800 cycles of every link busy. The best ones
lose one command on some links (799 of 800). Sign-off's figure falls from 6.3415 to 6.1610 with
nothing changed in the RTL, so the earlier figure was a favourable draw.

Two effects are left in the figure. The offsets and mix of a draw depend on its seed alone, but its
rate also moves with the clock phases and arbiter state at the start of its window. A trial build
that ran draws 8 to 15 in one run gave 6.2990, 6.3970, 6.3390 and 6.2770 for seeds 12 to 15, up to
0.08 away from the table. The rate also depends on the window length, since some streams meet only
after several hundred cycles. With a 1,000-cycle window seeds 4 to 7 gave 6.3952, 6.1240, 6.2368 and
6.3976, so seed 5 fell from 6.2910 to 6.1240, and in the trial build seed 14 gave 6.1310 over 1,600
cycles against 6.3390 over 800. A longer window was not kept, because it would bring the bench's runs
past 40 s together.

Mutants with this bench (``--only lock,design,bench,coverage,mutants``) are as before. The top's are
all caught, 30 of 30 and 20 of 20 in control logic. The slice's draw has 29 of 30 and 19 of 20, and its
two survivors are the same, the inverted merged bit of the slice acknowledge (ack_status[1]) and the
generation clock-gate enable of one entry stuck off during link reset.

Open
----

The goal is missed. The cause is the two-way tables under the plan's replay rule, not the hub or the
links. Changes that would address it, none made yet: let a lookup that finds its bucket full wait
at L1 for the next retire instead of replaying it and the lookup behind it, or give the read table a
way that holds reads without a merge entry. Either changes the pipeline model and needs its run
again. The workload's mix and offsets were not tuned to the figure.
