# Kirkland-AMX

Kirkland-AMX is the pseudo-channel address-match crossbar of an HBM3 controller front end, in ASAP7
at 1.0 GHz. Eight client ports deliver 46-bit commands, each is hashed to one of eight pseudo-channels
and passed through an 8x8 crossbar to that channel's match slice. The slice checks it against its
pending-read and pending-write tables (four 64x64 SRAMs), flags read-after-write, merges repeated
reads and overlapping writes, and sends it over a 72-bit credit link on its own pc_clk. Every
command is acknowledged to its port in order. The block has two levels: the top (amx_top, with eight
32x46 SRAM FIFOs) and one hardened slice (amx_slice) placed eight times.

![The top placed, slices in a row along the south edge](runs/top-place.png)

The design is **not signed off**, and its RTL is frozen (commit d0ef163; the specification, section RTL
freeze). The slice is routed to GDS with one timing view per corner, and its whole sign-off run is
OPEN on two items. The top has its planned fab_clk tree, but its hold repair had not finished when
the runs stopped, so the top has no routing, GDS or whole sign-off run yet.

Frozen outlines: slice 60.048 x 140.94 um (8,463.2 um2, 53% utilization target), top 577.584 x
208.44 um (120,391.6 um2, 2.77:1; a 3:1 outline leaves the hub too little strip, as the
specification's section RTL freeze explains).

## Targets and results

Figures come from commits d0ef163 to c215b0f, and each names the run that gave it (records in
runs/, table in runs/index.rst). Sign-off of the slice: `signoff run signoff/amx_slice.toml` at
commit 7ba2627, SIGNOFF OPEN, 25 checks passed, open on slack and ir.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, linear 32-byte streams | 6.4 commands per cycle | 6.3415 (missed) | bench: workload, seed 1 |
| Throughput, random addresses | none | 5.3573 commands per cycle | bench: random |
| Acceptance to acknowledge, uncontended | 13 cycles | 12 (32-byte 11) | bench: latency |
| Slice size | 21,000 cells planned | 20,922 cells synthesized | slice sign-off |
| Top size | 32,000 cells locked, 48,000 accepted | 62,910 cells (missed) | synth-count-1 |
| Line and branch coverage | 90% | passed at both levels, in CI | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | passed at both levels; survivors listed below | signoff mutants |
| Slice setup, SS / TT / FF, extracted | met | -18.5 ps (18 endpoints, missed) / +157.9 / +235.6 ps | slice-route-2, slice sign-off |
| Slice hold, SS / TT / FF | met | +29.3 / +11.2 / +0.1 ps (sign-off: +4.3 ps) | slice-route-2 |
| Slice router markers, DRC, LVS | none | 0 markers; drc and lvs passed | slice sign-off |
| Slice static IR drop | 1.0% | 1.21% VDD, 1.33% VSS (missed) | slice sign-off |
| Slice fab_clk insertion (its 260 ps share) and skew | 260 ps, 100 ps | 248.8 ps, 38.9 ps | slice-route-2 |
| pc_clk insertion and skew within the slice | 350 ps, 80 ps | 163.1 ps, 18.1 ps | slice-route-2 |
| fab_clk insertion and skew across the hierarchy | 600 ps, 100 ps | 540.3 to 624.6 ps (missed by 24.6), 84.3 ps skew, before repair | top-cts-2 |
| Slice hold-buffer area | 8% of cell area | 7.13% | slice-route-2 |
| SLVT share | 32% of cells | slice 19.6%, top 25.7% (before repair) | slice-route-2, top-cts-2 |
| Slice utilization | 53% | 52% placed, 59.1% routed (missed) | slice-place-3, metrics-1 |
| Top channels | at most 12 um | 8.10 to 10.80 um | metrics-1 |
| Top placed timing at SS, fab_clk | WNS no worse than -50 ps | +3.2 ps | top-place-3 |
| Scan shift through every chain | all chains | 8 of 8 slice, 72 of 72 top (placed databases) | scan-shift-1 |
| Four-state simulation, control outputs after reset | no unknown | 42 of 42 known from reset release | fourstate-1 |
| Flat timing across the hierarchy | met | not judged: the top has no routed database | flat-timing-1 |
| Top setup, hold, routing, IR, DRC, LVS | met | not run | none |

## What is closed and what is open

Closed: the specification and interface (doc/), the Murphi models (model/), the RTL of both levels
at full size with all 40 SRAMs, now frozen, the testbench with its reference model, coverage and
mutants at both levels, the constraints of both levels with a second SDC per level for the shift
mode's scan ports, and the flow of the slice from synthesis to GDS: scan swap and stitch, its clock
tree, global and detailed routing, a scripted ECO on the routed database, the GDS and a timing view
per corner written in a session of its own from an SDC without driving cells. The top's power grid
reaches M9 and its supplies are fed at bump pads on the M9 straps (flow/bump_sources.py writes
signoff/amx_top.bumps.toml). The project's own checks (checks/) run with reject cases: scan shift
through every chain, the four-state simulation (in CI), flat timing, and the metrics of hold buffers,
SLVT share, utilization and channels.

Open, each with its figure in signoff/pending:

- the top's route, GDS and whole sign-off run, and with them flat timing, the top's hold-buffer and
  SLVT figures, and the insertion and skew across the hierarchy after repair. The tree stage
  (flow/scripts/top_clock_tree.tcl) builds the trunk, the H-tree and the delay-matched branches;
  setup repair at the top took 0.2 to 0.4 s a move and did not finish its first endpoint in 20
  minutes, so the top's stages now repair hold only (flow/scripts/top_repair.tcl), and that repair
  (8,454 endpoints at -376.2 ps) had not finished when the runs stopped
- the slice's retire match, -18.5 ps at SS, which needs a register stage (an RTL change after freeze)
- the slice's static drop, 1.21% and 1.33% against 1.0%, at an SRAM; the slice grid needs closer
  straps there
- fab_clk insertion across the hierarchy, 624.6 ps before repair against 600 ps: the trunk and
  H-tree bring fab_clk to the slice pins at about 366 ps, over the plan's 300 ps share
- throughput: 6.3415 against 6.4; the slices' two-way tables fill under linear streams and the replays
  starve them (runs/bench-workload.rst)
- top size: 62,910 cells against 48,000 (runs/synth-count-1.rst)
- slice utilization after routing, 59.1% against the 53% floorplan target, from the tree and hold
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
`synth-top`, `place-top`, `cts-top`, `route-top` (not yet run to its end), `fp-check`.
Own checks: `make scan-shift`, `fourstate`, `flat-timing`, `metrics`, each with a `-reject` target
that must fail on a bad input. `make signoff` runs the whole sign-off of both levels; the top's fails
today because it is not routed.
