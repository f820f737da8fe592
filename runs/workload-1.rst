workload-1: throughput over many draws of offsets
=================================================

The workload run in sign-off measures four draws of 800 pc_clk cycles each, so that the bench's
twelve runs stay near 40 s, and at sign-off's run seed 1 its lowest draw is 6.3940 (bench-workload).
Other draws of the same traffic give less, and longer windows let more streams meet in the buckets,
so that figure held only for the draws of one seed.

The bench's workload test now takes its number of draws, window, write share and a goal from
plusargs (+workload_draws, +workload_window, +workload_writes, +workload_goal), and +watchdog_us
lengthens the run time limit. With no plusargs it runs exactly as before, and sign-off's run gives
the same draws and the same 6.3940. With a goal the run fails when its lowest draw is below it.
``make workload`` builds the bench through ``make bench`` and runs it at run seeds 1 to 32, each with
32 draws of 3,000 pc_clk cycles, 30% writes and the goal of 6.4, and prints the lowest draw. It
stays outside CI and sign-off, since its runs take about 150 s each, and it fails until the goal is
met.

``make -j6 workload`` on the RTL of 5948496 with this bench (4,775 s of simulation in all, beside the
flow)::

   workload: lowest 6.2059 commands per cycle at draw seed 879, over 1024 draws in 32 runs, 30% writes
   workload: 32 of 32 runs failed

   note: workload seed 879 offsets ec068b05d dad7a7e03 7d68c1385 82f7e5125 ae795e877 f37399a61 7af8ab741 e31e38aa0
   note: workload seed 879 links 2908 2904 2914 2914 2911 2912 2915 2894 in 3000 pc_clk cycles, commands_per_cycle 6.2059

Every run fails on the goal and on nothing else. The lowest draw loses about 3% on every link
together. Its replay counters were not read. A slice that replays writes into a full write bucket
stalls the hub's columns and with them every link (bench-workload, throughput-2), which gives a loss
of that shape.

.. list-table::
   :header-rows: 1

   * - Write share
     - Run seeds
     - Draws
     - Lowest draw
     - Lowest of each run
     - Median draw
     - Draws at 6.4000
   * - 30%
     - 1 to 32
     - 1,024
     - 6.2059
     - 6.2059 to 6.3715
     - 6.3947
     - 172
   * - 30%
     - 33 to 64
     - 1,024
     - 6.2064
     - 6.2064 to 6.3669
     - 6.3955
     - 179
   * - 50%
     - 1 to 8
     - 256
     - 5.9355
     - 5.9355 to 6.1917
     - 6.3592
     - 26

Run seeds 33 to 64 (``make -j3 workload WORKLOAD_SEEDS="33 ... 64"``) are the check that other draws
do not give less than the stated figure: their 1,024 draws stay above it, the lowest at 6.2064
(draw seed 1534). The lowest draws are rare (6 of the first 1,024 under 6.30), so a
run of four draws, or of 32, gives a figure that moves by more than 0.1 with its seed, and even the
lowest over 1,024 draws can only be taken as the figure at that number of draws. The stated
throughput is 6.2059 at 30% writes. The rate falls as the write share rises: at 50% writes the
lowest of 256 draws is 5.9355. Reads alone were not run.
