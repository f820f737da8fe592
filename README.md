# Kirkland-AMX

Kirkland-AMX is the pseudo-channel address-match crossbar of an HBM3 controller front end, in ASAP7
at 1.0 GHz. Eight client ports deliver 46-bit commands, each is hashed to one of eight pseudo-channels
and passed through an 8x8 crossbar to that channel's match slice. The slice checks it against its
pending-read and pending-write tables (four 64x64 SRAMs), flags read-after-write, merges repeated
reads and overlapping writes, and sends it over a 72-bit credit link on its own pc_clk. Every
command is acknowledged to its port in order. The block has two levels: the top (amx_top, with eight
32x46 SRAM FIFOs) and one hardened slice (amx_slice) placed eight times.

![The top placed, slices in a row along the south edge](runs/top-place.png)

The design is **not signed off**. It is placed at both levels and the slice has its clock tree; the
top's clock tree, routing and GDS are not built yet.

## Targets and results

Figures come from commits d0ef163 to 9114a06, and each names the run that gave it (records in runs/,
table in runs/index.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, linear 32-byte streams | 6.4 commands per cycle | 6.3415 (missed) | bench: workload, seed 1 |
| Throughput, random addresses | none | 5.3573 commands per cycle | bench: random |
| Acceptance to acknowledge, uncontended | 13 cycles | 12 (32-byte 11) | bench: latency |
| Slice size | 21,000 cells planned | 20,926 cells at EGRESS_DEPTH 17 | synth-count-1 |
| Top size | 32,000 cells locked, 48,000 accepted | 62,910 cells (missed) | synth-count-1 |
| Slice placed timing at SS, fab_clk | WNS no worse than -50 ps | +14.0 ps | slice-place-3 |
| Slice placed timing at SS, pc_clk | WNS no worse than -62 ps | +497.4 ps | slice-place-3 |
| Top placed timing at SS, fab_clk | WNS no worse than -50 ps | +3.2 ps | top-place-3 |
| Top placed timing at SS, pc_clk | WNS no worse than -62 ps | +604.9 ps | top-place-3 |
| Top strip congestion after placement | no overflow | 160 global-route overflows | top-place-3 |
| Top channels | at most 12 um | 10.8 um by construction | top-place-3 |
| Slice utilization | 53% | 52% after placement | slice-place-3 |
| Line and branch coverage | 90% | passed | signoff coverage, d0ef163 |
| Mutants | 26 of 30, 14 of 20 control | passed, 2 survivors | signoff mutants, d362960 |
| Slice after its clock tree: setup and hold, SS and FF | met | setup +13.2 / +202.1 ps, hold +24.3 / +8.3 ps (placement parasitics) | slice-cts-1 |
| Slice fab_clk insertion (its 260 ps share) and skew | 260 ps, 100 ps | 260.4 ps max (0.4 ps over the share), 43.8 ps | slice-cts-1 |
| pc_clk insertion and skew within the slice | 350 ps, 80 ps | 165.1 ps max, 20.3 ps | slice-cts-1 |
| fab_clk insertion and skew across the hierarchy | 600 ps, 100 ps | not measured, the top's tree did not finish | top-cts-1 |
| Slice hold-buffer area | 8% of cell area | 6.04% | slice-cts-1 |
| Slice SLVT share | 32% of cells | 18.4% | slice-cts-1 |
| Setup and hold at SS, TT, FF after routing | met | not run | none |
| Static IR drop | 1.0% slice, 2.0% top | not run | none |

## What is closed and what is open

Closed: the specification and interface (doc/), the two Murphi models (model/), the RTL of both
levels at full size with all 40 SRAMs, the self-checking testbench with its reference model, coverage
and mutants, the constraints of both levels and modes, and the flow through detailed placement with
scan stitched by location at both levels.

Open, each with its figure in signoff/pending:

- throughput: 6.3415 against 6.4; the slices' two-way tables fill under linear streams and the replays
  starve them (runs/bench-workload.rst)
- top size: 62,910 cells against 48,000 (runs/synth-count-1.rst)
- the top's clock tree (its first attempt stopped in setup repair at -1,682.8 ps on a slice input,
  not yet diagnosed), routing, GDS, the slice's timing views per corner written after its tree, the
  full sign-off run of both levels, and the project's own scripts for scan shift, four-state
  simulation, flat timing, and the hold-buffer, insertion, skew and SLVT figures of the top
- two surviving mutants: when reg_ack falls after reg_req, which no port shows, and an L1 that
  misses a retire freeing its entry in the same cycle, which the hazards run catches only when
  every slice carries the mutant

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
(`$FLOW_HOME`), Yosys, Verilator and KLayout as installed on the build machine. `make model` also
needs the Debian package rumur.

The test command is `make ci`. It runs the bench, coverage and mutants through
`signoff run --only lock,design,bench,mutants,coverage`, places the slice and fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
holds the placed slice to the floorplan and scan plan with flow/check_floorplan.py (and shows that
check rejecting tests/cases/fp_check_signal_m6.mk), and runs `signoff run --early` on the placed slice
and on the synthesized top. `.ci/run` installs what it needs and calls it.

Other targets: `make bench`, `make synth-slice`, `make place-slice`, `make cts-slice`, `make synth-top`,
`make place-top`, `make cts-top` (unfinished), `make fp-check`, `make model`, and `make signoff`, which runs the full sign-off of
both levels and fails today because nothing is routed.
