throughput-2: displaced writes, second attempt at the throughput goal
=====================================================================

The workload run stays at 6.3940 against 6.4 with reads into full read buckets sent without an entry
(bench-workload). On a copy of that RTL with counters (kept out of the repository), over the twelve
draws of run seeds 1 to 3, no read replayed on a full read bucket, no lookup met the outstanding
limit and no link waited for a scheduler credit. Every slice whose link went idle had replayed writes
into a full write bucket, for example 32 write-replay cycles and 21 idle pc_clk cycles at slice 7 in
the draw of seed 12, and slices without such replays never went idle.

The change, on the branch closure-rtl2 (commits 4e4c94c and 0943563, not on main): a write that hits
no pending write and finds both write ways of its bucket valid takes write way 0 and goes out as a
new access, and the write pending there moves into a set of two flop entries per slice, which every
lookup checks like a write way (RAW with the displaced write's generation, a write of a displaced
address replays until it retires). A retire of write way 0 with the bucket and generation frees it,
and link reset clears the set. The link command and retire keep their formats. The pipeline model
gained a size with one write way and two displaced entries:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - pipe
     - 3,129,449
     - 231 s
     - pass
   * - pipe_one_way
     - 2,365,147
     - 164 s
     - pass
   * - pipe_one_write_way
     - 1,511,625
     - 108 s
     - pass
   * - link
     - 6,515,575
     - 82 s
     - pass

Each of the 13 removed guards gives a counterexample. A review of the rule from the plan and the
requirements alone worked twelve cases (design review rows F12 to F23 on the branch): the interface
wording for a retire that meets an update would have kept a displaced write for good (F17), and two
smaller gaps (F21, F22) were fixed in the interface specification; the rule departs from the
statement of work's merging of overlapping writes (F23), which stays open for the owner of the
requirement.

The bench learned the new rule on the branch closure-tb2 (commit f194490, written from the
specification apart from the RTL): the link monitor accepts a displacement of write way 0 under the
specification's conditions, keeps the displaced write pending under its entry and generation and
matches RAW dependencies by entry and generation, and the hazards run drives each case of the rule.
Each new check was seen to fail on a mutant of a copy of the RTL. With it, ``signoff run
signoff/amx_top.toml --only lock,design,bench -j 4`` on the RTL of 4e4c94c gave::

   FIGURE commands_per_cycle 6.4000
   FIGURE ack_latency_cycles 12
   FIGURE random_commands_per_cycle 5.5180

and 6.4000 in every draw of run seeds 2 and 3 too (before: 6.3940, 6.3920 and 6.3700 as the lowest
draws, random 5.4633). Coverage and mutants with that bench: top 30 of 30 and 20 of 20 (run before the
bench's last check, a STATUS read while one link is held in reset, was added), slice 30 of 30 and
20 of 20 (the first slice run left one control mutant, a retire match flag set during link reset,
which that check then caught), lines and branches 99.7% / 99.6% at the top and 100% in the slice. A mutant that
leaves the set out of slc_idle survives, and the bench's record argues that it cannot change the
idle status seen outside; that argument has not been checked by a model. Its section Displaced
writes in runs/bench-workload.rst on that branch holds the checks and the mutants that they caught.

The slice was built from the branch to its views in a work folder of its own (make views-slice,
eight threads, the flow of 2889736):

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-6
     - displaced writes
   * - Synthesized cells
     - 20,935
     - 21,329 (3,946.0 um2, +1.9%)
   * - Standard cells after routing
     - 26,205 (3,919.4 um2)
     - 26,578 (4,006.6 um2)
   * - Setup SS / TT / FF
     - +6.1 / +173.1 / +221.3 ps
     - -6.1 (2 endpoints) / +166.3 / +226.7 ps
   * - Hold SS / TT / FF
     - +29.1 / +16.2 / +5.2 ps
     - +28.3 / +16.5 / +4.7 ps
   * - fab_clk insertion at SS
     - 212.4 to 252.0 ps (39.6 ps)
     - 208.8 to 282.2 ps (73.4 ps)
   * - Hold buffers, SLVT
     - 7.29%, 19.8%
     - 7.05%, 20.4%
   * - Router markers
     - 0
     - 0

The extracted-swap stage took the slice from -9.9 ps (6 endpoints) to -6.1 ps and then found no
cell left to swap on the worst paths, from the table SRAMs' read data to the generation clock-gate
enables, whose gates are now clocked against a tree that spreads 73 ps where it spread 40. The change
is therefore not on main: the slice on main (slice-route-6) passes its sign-off, and this one would
not. What remains before it can go there is the slice's tree spread and this path, then a whole
sign-off run of the slice and the top against it.

The branches closure-rtl2 and closure-tb2 were kept only in the build machine's clone of the
repository and were lost when that machine was replaced, so the displaced-write RTL, its model
size, review rows F12 to F23 and the bench that checks it are not in the repository. The figures
above stay as the record of that attempt; a third attempt has to write the change again from this
description.
