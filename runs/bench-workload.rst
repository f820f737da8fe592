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

Window edge
-----------

The window opened on each link at pc_clk edge pc_cycle + 1, counted from the fab_clk side. The link
monitor samples a pc_clk edge at the falling edge before it, so on a link whose falling edge had
already passed when the window opened, that edge was sampled before the window and never counted.
Such a link could count at most 799 of 800. The window now starts on each link at the first edge
that the monitor has not yet sampled. A copy of the bench that counted both windows in one run
(workload, run seed 1, the RTL of 5e89f50) showed one edge lost on exactly the links whose window
moved::

   DIAG seed 4 old/new/shift 800/800/0 799/800/1 799/800/1 799/800/1 799/800/1 800/800/0 800/800/0 800/800/0

Four links of eight lost their first edge in each of the four draws, which capped the figure at
6.3960 with every link busy. Every figure in the sections above was measured with the old window and
is low by 0.001 for each link that lost its edge. The draws at 6.3960 and 6.3950 above were therefore
at or next to that cap, and do not show that the slices lost a command there. The random run used the
same window and had the same fault.

Reads without an entry
----------------------

From commit 5e89f50 a read that finds both read ways of its bucket held by other addresses, with no
pending write to its address, is sent without an entry (op 3) and is neither replayed nor counted as
outstanding. The scheduler model returns no retire for such a read, and the link monitor checks the
rules that the interface specification gives for it. Each new check was seen to fail on a mutant of a
copy of the RTL (not committed).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Mutant that it caught
   * - A write sent with op 3
     - writes inserted into way 1 sent as op 3
   * - Way and generation of op 3 are 0, dependency fields 0 unless RAW
     - way 1 and a generation on op 3, dependency generation on every op but new
   * - Op 3 while a read way of the bucket has not been named since link-up, or was last named for
       the same address
     - read way 1 never inserted, read hits ignored
   * - Op 3 while a read way's last command retired 24 or more fab cycles before the read was
       accepted
     - read retires that never free their entry, op 3 that sets a read way valid
   * - Op 3 while a write to the address is pending at the scheduler
     - op 3 in place of RAW when the read bucket is full
   * - First command that names an entry after link-up carries generation 1
     - generations kept across a link reset
   * - hazards: two reads of a third address into a full read bucket go out as op 3 with retires
       held, with no replay and an outstanding count of 2, and a RAW read behind a pending write to
       that address replays until a read way frees
     - op 3 counted as outstanding, op 3 replayed as before, op 3 in place of RAW

``signoff run signoff/amx_top.toml --only lock,design,bench -j 4`` on 4e8e8af (the bench of 819ad46
merged with the RTL of 5e89f50) with this bench::

   note: workload seed 5 links 800 800 800 794 800 800 800 800 in 800 pc_clk cycles, commands_per_cycle 6.3940
   note: workload lowest of 4 draws at seed 5
   FIGURE commands_per_cycle 6.3940

Run seeds 2 and 3 were run with the same sources and Verilator options outside sign-off.

.. list-table::
   :header-rows: 1

   * - RTL
     - Run seed
     - Draw seeds
     - commands_per_cycle by draw
     - Figure
   * - 5e89f50
     - 1 (sign-off)
     - 4 to 7
     - 6.4000, 6.3940, 6.3950, 6.4000
     - 6.3940
   * - 5e89f50
     - 2
     - 8 to 11
     - 6.4000, 6.3920, 6.4000, 6.4000
     - 6.3920
   * - 5e89f50
     - 3
     - 12 to 15
     - 6.3700, 6.4000, 6.4000, 6.3960
     - 6.3700

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - d0ef163, old window
     - 5e89f50, new window
   * - commands_per_cycle (lowest of draws 4 to 7)
     - 6.1610
     - 6.3940
   * - random_commands_per_cycle
     - 5.3573 (bench before 819ad46)
     - 5.4633
   * - ack_latency_cycles
     - 12
     - 12

Seven of the twelve draws reach 6.4. Counters on a copy of the bench that reaches inside the design
(not committed) show what the others lose. In the workload no read replays any more, and no lookup
waits for the outstanding limit or a scheduler credit. A link goes idle only in a slice whose writes
replay on a full write bucket, because a write that waits for a retire lets the egress FIFO run dry.
The worst draw, seed 12::

   DIAG seed 12 slice 3 l1 881 rep_write 12 rep_raw 0 rep_egress 78 rep_out 0 starved 29 | pc idle empty 9 nocredit 0 | ops new 782 merge 0 raw 0 noentry 9
   DIAG seed 12 slice 6 l1 857 rep_write 0 rep_raw 0 rep_egress 59 rep_out 0 starved 84 | pc idle empty 0 nocredit 0 | ops new 795 merge 0 raw 0 noentry 5
   DIAG seed 12 slice 7 l1 889 rep_write 32 rep_raw 0 rep_egress 77 rep_out 0 starved 2 | pc idle empty 21 nocredit 0 | ops new 776 merge 0 raw 0 noentry 3

The same holds for seed 5 (13 write replays and 6 idle cycles at slice 3) and seed 6 (9 and 4 at
slice 3, 10 and 1 at slice 5). Slices without write replays are starved of ingress commands at times
(slice 6 above) but keep their egress FIFO from running dry.

The bench's twelve runs took 37.8 s of simulation together in this run, and 63 s with the build.
``--only lock,design,bench,coverage,mutants -j 4`` took 11 min 10 s for the top and 4 min 39 s for
the slice (``signoff/amx_slice.toml --only design,bench,coverage,mutants``).

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines, branches
   * - Top
     - 30 of 30
     - 20 of 20
     - 99.7%, 99.6%
   * - Slice
     - 30 of 30 (one set aside by rule and redrawn)
     - 20 of 20
     - 100%, 100%

The slice's two earlier survivors are gone. The merged acknowledge bit was removed from the RTL, and
the generation clock-gate enable during link reset (drawn now as mutants 94 and 97 of the slice's
control draw) is caught in reset_pc by the check of generation 1 after link-up. Slice mutant 16,
which replays reads that should go without an entry, is caught by the full read bucket case of
hazards, and slice mutant 20 by the retire check of op 3.

Open
----

The goal is still missed, by 0.006 at sign-off's seed and by 0.030 in the worst draw seen. The cost
left is the replay of writes that find both ways of their write bucket pending, which the
specification keeps (section RTL freeze). The bound of 24 cycles in the retire check of op 3 rests on
the specification's pipeline and retire FIFO, not on a measured latency. The interface specification
gives the way and generation of op 3 but not its bucket field, and the bench still requires the bucket
of the address hash there, as for every other command.
