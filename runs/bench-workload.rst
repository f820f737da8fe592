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

Sign-off runs the bench with seed 1. The figure moves with the random start offsets, which the seed
picks, far more than with the egress depth.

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

Open
----

The goal is missed. The cause is the two-way tables under the plan's replay rule, not the hub or the
links. Changes that would address it, none made yet: let a lookup that finds its bucket full wait
at L1 for the next retire instead of replaying it and the lookup behind it, or give the read table a
way that holds reads without a merge entry. Either changes the pipeline model and needs its run
again. The workload's mix and offsets were not tuned to the figure.
