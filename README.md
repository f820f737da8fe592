# Kirkland-AMX

Kirkland-AMX is the pseudo-channel address-match crossbar of an HBM3 controller front end, in ASAP7
at 1.0 GHz. Eight client ports deliver 46-bit commands, each is hashed to one of eight pseudo-channels
and passed through an 8x8 crossbar to that channel's match slice. The slice checks it against its
pending-read and pending-write tables (four 64x64 SRAMs), flags read-after-write, merges repeated
reads and overlapping writes, and sends it over a 72-bit credit link on its own pc_clk. Every
command is acknowledged to its port in order. The block has two levels: the top (amx_top, with eight
32x46 SRAM FIFOs) and one hardened slice (amx_slice) placed eight times.

![The top placed, slices in a row along the south edge](runs/top-place.png)

The routed slice, with its wires on M2 to M6 (slice-route-3):

<img src="runs/slice-route-3.png" alt="The routed slice" width="240">

The design is **not signed off**, and its RTL is frozen (commit d0ef163; the specification, section
RTL freeze). The slice is routed to GDS with one timing view per corner; its whole sign-off run
passed every check but one, and is open on static IR drop alone. The top has its planned fab_clk
tree with setup and hold repair (top-cts-3) and a global route, and its detailed routing was down to
1 violation after 42 iterations and still running when this was written (top-route-1); it has
no GDS and no whole sign-off run yet.

Frozen outlines: slice 60.048 x 140.94 um (8,463.2 um2, 53% utilization target), top 577.584 x
208.44 um (120,391.6 um2, 2.77:1; a 3:1 outline leaves the hub too little strip, as the
specification's section RTL freeze explains).

## Targets and results

Figures come from commits d0ef163 to 3d4c954 and each names the run that gave it (records in runs/,
table in runs/index.rst). The whole build was repeated from synthesis on an empty machine at commits
dcf75a1 to 3d4c954. Sign-off of the slice: `signoff run signoff/amx_slice.toml --record` on
slice-route-3, 25 checks passed, failed on slack only because signoff/pending still listed the old
setup miss, open on ir; with that row removed `--only slack` passed (runs/slice-route-3.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, linear 32-byte streams | 6.4 commands per cycle | 6.3415 (missed) | bench: workload, seed 1 |
| Throughput, random addresses | none | 5.3573 commands per cycle | bench: random |
| Acceptance to acknowledge, uncontended | 13 cycles | 12 (32-byte 11) | bench: latency |
| Slice size | 21,000 cells planned | 20,922 cells synthesized | slice sign-off |
| Top size | 32,000 cells locked, 48,000 accepted | 62,910 cells (missed) | synth-count-1 |
| Line and branch coverage | 90% | passed at both levels, in CI | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | passed at both levels; survivors listed below | signoff mutants |
| Slice setup, SS / TT / FF, extracted | met | +2.8 / +169.0 / +235.5 ps (sign-off 2.77 ps) | slice-route-3 |
| Slice hold, SS / TT / FF | met | +29.1 / +11.4 / +0.2 ps (sign-off 4.2 ps) | slice-route-3 |
| Slice router markers, DRC, LVS | none | 0 markers; drc and lvs passed | slice-route-3, slice sign-off |
| Slice static IR drop | 1.0% | 1.21% VDD, 1.33% VSS (missed) | slice sign-off |
| Slice fab_clk insertion (its 260 ps share) and skew | 260 ps, 100 ps | 248.5 ps, 38.8 ps | slice-route-3 |
| pc_clk insertion and skew within the slice | 350 ps, 80 ps | 163.3 ps, 18.1 ps | slice-route-3 |
| fab_clk insertion and skew across the hierarchy, SS | 600 ps, 100 ps | 538.6 to 656.3 ps, 117.7 ps skew (both missed) | top-cts-3 |
| Slice hold-buffer area | 8% of cell area | 7.12% | slice-route-3, metrics |
| Top hold-buffer area | 8% of cell area | 12.92% after the tree stage (missed) | top-cts-3, metrics |
| SLVT share | 32% of cells | slice 20.5%, top 15.5% after the tree stage | slice-route-3, top-cts-3, metrics |
| Slice utilization | 53% | 52% placed, 59.2% routed (missed) | slice-place-3, metrics |
| Top channels | at most 12 um | 8.10 to 10.80 um | metrics-1 |
| Top placed timing at SS, fab_clk | WNS no worse than -50 ps | +3.2 ps | top-place-3 |
| Top setup and hold after the tree, SS / FF, placement parasitics | met | setup -68.7 ps (131 endpoints, missed), hold +13.7 / +9.8 ps | top-cts-3 |
| Top global-route overflow | none | 532 (M4 283, M6 165, M2 77), in one strip | top-route-1 |
| Scan shift through every chain | all chains | 8 of 8 slice (routed), 72 of 72 top (after its tree stage) | scan-shift-2 |
| Four-state simulation, control outputs after reset | no unknown | 42 of 42 known from reset release | fourstate-1 |
| Flat timing across the hierarchy | met | not judged: the top has no routed database | flat-timing-1 |
| Top detailed routing | no violations | 1 after 42 iterations, still running | top-route-1 |
| Top setup, hold, IR, DRC, LVS after routing | met | not run | none |

## What is closed and what is open

Closed: the specification and interface (doc/), the Murphi models (model/), the RTL of both levels
at full size with all 40 SRAMs, now frozen, the testbench with its reference model, coverage and
mutants at both levels, the constraints of both levels with a second SDC per level for the shift
mode's scan ports, and the flow of the slice from synthesis to GDS: scan swap and stitch, its clock
tree, global and detailed routing, a scripted ECO on the routed database that ends its setup repair
with a threshold swap (flow/scripts/vt_swap.tcl), the GDS and a timing view per corner written in a
session of its own from an SDC without driving cells. The slice meets setup and hold at every corner
after extraction and passes every sign-off check except static IR drop. The top's power grid reaches
M9 and its supplies are fed at bump pads on the M9 straps (flow/bump_sources.py writes
signoff/amx_top.bumps.toml). The top's tree stage builds the planned trunk, H-tree and
delay-matched branches and repairs setup by threshold swap and hold in batches
(flow/scripts/top_repair.tcl, hold_batch.tcl), since repair_timing retimed the whole top for every
move. The project's own checks (checks/) run with reject cases: scan shift through every chain, the
four-state simulation (in CI), flat timing, and the metrics of hold buffers, SLVT share,
utilization and channels.

Open, each with its figure in signoff/pending:

- the top's detailed route, ECO, GDS and whole sign-off run, and with them flat timing, the routed
  top's hold-buffer and SLVT figures, and scan shift on the routed top; detailed routing of the top
  was at 1 violation after 42 iterations when this was written (run: top-route-1)
- the top's setup after the tree, -68.7 ps at SS on 131 endpoints: the hub's gated branch reaches
  its registers up to 129 ps after the ungated one, and the worst paths run from the one to the other
- the top's hold buffers, 12.92% of its cell area against 8%: one chain a failing endpoint, most of
  the shortfall from the same skew
- fab_clk across the hierarchy: 656.3 ps against 600 ps and 117.7 ps of skew against 100 ps at SS;
  the trunk and H-tree bring fab_clk to the slice pins at about 365 ps, over the plan's 300 ps
  share, and the gated branch spreads 84 ps within itself
- the top's global route leaves 532 overflows in a strip between the fourth port FIFO and the hub's
  centre (runs/top-grt-congestion.png); the cause is not found
- the slice's static drop, 1.21% and 1.33% against 1.0%, at an SRAM; the slice grid needs closer
  straps there, which reruns the slice from its power grid and the top from its floorplan
- throughput: 6.3415 against 6.4; the slices' two-way tables fill under linear streams and the replays
  starve them (runs/bench-workload.rst)
- top size: 62,910 cells against 48,000 (runs/synth-count-1.rst)
- slice utilization after routing, 59.2% against the 53% floorplan target, from the tree and hold
  buffers
- surviving mutants: the slice's link-ready and idle terms, its merged-at-slice acknowledge bit, which
  the top does not pass on, a generation clock-gate enable during link reset, reg_ack's fall time,
  and an L1 that misses a same-cycle retire, caught only when every slice carries it

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the SRAM models for simulation only |
| tb/ | the top-level testbench, reference model and scheduler model |
| model/ | Murphi models of the link messages and of the lookup pipeline (`make model`, outside CI) |
| constraints/ | one SDC per level, modes func and shift |
| flow/ | ORFS configuration per level and the project's own stages after synthesis |
| signoff/ | sign-off configurations, the locked limits and the open items |
| doc/ | specification, interface, review table and integration notes |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | inputs that the project's own checks must reject |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, ORFS
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and KLayout as installed on the build machine.
`make model` also needs the Debian package rumur.

The test command is `make ci`. It runs the bench, coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, places the slice and fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
holds the placed slice to the floorplan and scan plan with flow/check_floorplan.py (and shows that
check rejecting tests/cases/fp_check_signal_m6.mk), runs `signoff run --early` on the placed slice
and on the synthesized top, and runs the four-state simulation and its reject case. `.ci/run`
installs what it needs and calls it.

Flow targets: `make synth-slice`, `place-slice`, `cts-slice`, `route-slice`, `views-slice`,
`synth-top`, `place-top`, `cts-top`, `route-top` (not yet run to its end), `fp-check`. Each stage
runs again when the content of its inputs changes (flow/run_stages.py).
Own checks: `make scan-shift`, `fourstate`, `flat-timing`, `metrics`, each with a `-reject` target
that must fail on a bad input. `make signoff` runs the whole sign-off of both levels; the top's fails
today because it is not routed.
