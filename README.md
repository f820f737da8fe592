# Kirkland-AMX

Kirkland-AMX is the pseudo-channel address-match crossbar of an HBM3 controller front end, in ASAP7
at 1.0 GHz. Eight client ports deliver 46-bit commands, each is hashed to one of eight pseudo-channels
and passed through an 8x8 crossbar to that channel's match slice. The slice checks it against its
pending-read and pending-write tables (four 64x64 SRAMs), flags read-after-write, merges repeated
reads and overlapping writes, and sends it over a 72-bit credit link on its own pc_clk. Every
command is acknowledged to its port in order. The block has two levels: the top (amx_top, with eight
32x46 SRAM FIFOs) and one hardened slice (amx_slice) placed eight times.

![The top placed, slices in a row along the south edge](runs/top-place.png)

The routed slice on its new power grid, with its wires on M2 to M6 (slice-route-4):

<img src="runs/slice-route-4.png" alt="The routed slice" width="240">

The design is **not signed off**, and its RTL is frozen (commit d0ef163; the specification, section
RTL freeze). Both levels have their final database, a GDS and a whole sign-off run in both modes at
every corner. The slice, rebuilt on its new power grid (slice-route-4), passed its whole sign-off run
(SIGNOFF PASS). The top (top-route-3) is routed, repaired by its ECO after routing and streamed to
GDS with no router marker; it meets hold in the functional mode at every corner, and misses setup at
SS, hold in the shift mode, slew, static IR drop, its clock targets and its size, each listed in
signoff/pending with its figure. The top's new power grid (power-grid-1) is committed but not yet built through
routing.

![The top after its ECO, wires on M2 to M7 without cell outlines](runs/top-route-3.png)

Frozen outlines: slice 60.048 x 140.94 um (8,463.2 um2, 53% utilization target), top 577.584 x
208.44 um (120,391.6 um2, 2.77:1; a 3:1 outline leaves the hub too little strip, as the
specification's section RTL freeze explains).

## Targets and results

Figures come from commits d0ef163 to 3bce471 and each names the run that gave it (records in runs/,
table in runs/index.rst). The whole build was repeated from synthesis on an empty machine at commits
dcf75a1 to 3d4c954; the top's routing ran at 374a804, its ECO, final stage and GDS at 65f8cec and its
sign-off at 2c16c36; the slice was rebuilt from its power grid at 3bce471 (slice-route-4). The top's
power grid of power-grid-1 (commit abd3f27) is in the flow but in no built layout yet: `make
route-top` now rebuilds the top from its floorplan. Sign-off of the slice: `signoff run
signoff/amx_slice.toml -j 8 --record` on slice-route-4, SIGNOFF PASS (runs/slice-route-4.rst). Sign-off of the top:
`signoff run signoff/amx_top.toml -j 10 --record` on top-route-3, SIGNOFF FAIL: 20 checks passed,
routing, lvs and record failed only on pending rows that the run showed stale (since removed; see
runs/top-route-3.rst for the check without them), and size, ir, slack, clocks, electrical, levels
and goals are open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, linear 32-byte streams | 6.4 commands per cycle | 6.3415 (missed) | bench: workload, seed 1 |
| Throughput, random addresses | none | 5.3573 commands per cycle | bench: random |
| Acceptance to acknowledge, uncontended | 13 cycles | 12 (32-byte 11) | bench: latency |
| Slice size | 21,000 cells planned | 20,922 cells synthesized | slice sign-off |
| Top size | 32,000 cells locked, 48,000 accepted | 62,910 synthesized, 57,478 routed, buffers and ties aside (missed) | synth-count-1, top sign-off |
| Line and branch coverage | 90% | passed at both levels, in CI | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | slice 29 of 30 and 19 of 20, top 30 of 30 and 20 of 20; survivors listed below | slice: `--only mutants` at 2c16c36; top sign-off of top-route-3 |
| Slice setup, SS / TT / FF, extracted | met | +2.8 / +169.0 / +235.5 ps (sign-off 2.77 ps) | slice-route-4 (as slice-route-3) |
| Slice hold, SS / TT / FF | met | +29.1 / +11.4 / +0.2 ps (sign-off 4.2 ps) | slice-route-4 (as slice-route-3) |
| Slice router markers, DRC, LVS | none | 0 markers; drc and lvs passed | slice-route-4, slice sign-off |
| Slice static IR drop | 1.0% | 0.45% VDD, 0.43% VSS (1.21% and 1.33% on the grid of slice-route-3) | slice-route-4, slice sign-off |
| Slice fab_clk insertion (its 260 ps share) and skew | 260 ps, 100 ps | 248.5 ps, 38.8 ps | slice-route-3 |
| pc_clk insertion and skew within the slice | 350 ps, 80 ps | 163.3 ps, 18.1 ps | slice-route-3 |
| fab_clk insertion and skew across the hierarchy | 600 ps, 100 ps | SS 628.9 to 867.6 ps, skew 238.7 ps; FF 441.5 to 613.1 ps, 171.6 ps (missed) | flat-timing-3 |
| Slice hold-buffer area | 8% of cell area | 7.12% | slice-route-3, metrics |
| Top hold-buffer area | 8% of cell area | 16.33% (missed; 12.89% before the ECO) | top-route-3, metrics-3 |
| SLVT share | 32% of cells | slice 20.5%, top 18.3% | slice-route-3, top-route-3, metrics-3 |
| Slice utilization | 53% | 52% placed, 59.2% routed (missed) | slice-place-3, metrics |
| Top channels | at most 12 um | 8.10 to 10.80 um | metrics-3 |
| Top placed timing at SS, fab_clk | WNS no worse than -50 ps | +3.2 ps | top-place-3 |
| Top setup and hold after the tree, SS / FF, placement parasitics | met | setup -68.7 ps (131 endpoints, missed), hold +13.7 / +9.8 ps | top-cts-3 |
| Top global-route overflow | none | 532 (M4 283, M6 165, M2 77), over the fourth port FIFO | top-route-1, top-route-2 |
| Top detailed routing | no violations | none after the ECO's route (16 iterations, 1 h 57 min) | top-route-3 |
| Top setup, extracted, SS | met | -252.6 ps, 1179 endpoints (missed; TT +29.0, FF +169.3 ps) | top-route-3, top sign-off |
| Top hold, extracted, SS / TT / FF | met | func +22.1 / +14.7 / +1.8 ps; shift -619.5 / -529.2 / -485.6 ps and output hold -463.9 ps at SS (missed) | top-route-3, top sign-off |
| Top slew and capacitance | Liberty limits | 157 pins over 320 ps at SS (worst 1.065 ns, the scan_clk net to the pc_clk muxes), 2 over 46.08 fF (missed; 622 and 3 before the ECO) | top sign-off |
| Top port-register clock spread and clock slew | 50 ps, 60 ps | 151.2 ps at SS, 224.2 ps slew at TT on 201 pins (missed) | top sign-off |
| Top static IR drop | 2.0% | 8.50% VDD, 6.17% VSS at the north-edge port FIFOs (missed); new grid, macros alone: 1.91% / 1.42% | top sign-off, power-grid-1 |
| Top LVS and routing | clean | passed (no router marker); drc passed on 244 of 1,218 windows | top sign-off |
| Scan shift through every chain | all chains | 8 of 8 slice, 72 of 72 top, both final | scan-shift-4 |
| Four-state simulation, control outputs after reset | no unknown | 42 of 42 known from reset release | fourstate-1 |
| Flat timing across the hierarchy, SS | met | setup -347.9 ps, hold +22.1 ps; shift hold -617.2 ps (missed) | flat-timing-3 |

## What is closed and what is open

Closed: the specification and interface (doc/), the Murphi models (model/), the RTL of both levels
at full size with all 40 SRAMs, now frozen, the testbench with its reference model, coverage and
mutants at both levels, the constraints of both levels with a second SDC per level for the shift
mode's scan ports, and the flow of the slice from synthesis to GDS: scan swap and stitch, its clock
tree, global and detailed routing, a scripted ECO on the routed database that ends its setup repair
with a threshold swap (flow/scripts/vt_swap.tcl), the GDS and a timing view per corner written in a
session of its own from an SDC without driving cells. The slice meets setup and hold at every corner
after extraction and passes its whole sign-off run (slice-route-4). The top's power grid reaches
M9 and its supplies are fed at bump pads on the M9 straps (flow/bump_sources.py writes
signoff/amx_top.bumps.toml). The top's tree stage builds the planned trunk, H-tree and
delay-matched branches and repairs setup by threshold swap and hold in batches
(flow/scripts/top_repair.tcl, hold_batch.tcl), since repair_timing retimed the whole top for every
move. The top is routed (detailed routing stops after twenty iterations, flow/scripts/top_route_limit.tcl)
and repaired by a scripted ECO on the routed database (flow/scripts/top_eco.tcl: tie fan-out,
repair_design, threshold swap, hold batches, pin access before its incremental global route, and a
routing retry on DRT-1231), which leaves no router marker and meets hold in the functional mode at
every corner. Both levels have GDS and a whole sign-off run in both modes at every corner on their
final databases. The project's own checks (checks/) run with reject cases: scan shift through every
chain, the four-state simulation (in CI), flat timing, and the metrics of hold buffers, SLVT share,
utilization and channels. New power grids for both levels and the top's tie split at its floorplan
are committed and judged at placement and global route (power-grid-1); the slice is rebuilt on its
grid and signed off (slice-route-4), the top is not yet rebuilt.

Open, each with its figure in signoff/pending:

- the top's clock tree once routed: fab_clk reaches the registers at 628.9 to 867.6 ps at SS (238.7 ps
  of skew, flat-timing-3) against 538.6 to 656.3 ps after the tree stage. The tree stage times every
  clock wire on M5, but the global router keeps its clock layers (M4 to M7) only for clock nets
  without a register sink, so the leaves and the hub's gated branch, whose leaf nets to the clock
  gates run up to 320 um, take M2 to M4. The gated window registers are then clocked about 206 ps
  after the ungated hub registers they feed, which gives the setup miss (-252.6 ps at the top,
  -347.9 ps flat), the port-register spread (151.2 ps against 50) and the hold buffers; raising the
  clock layer range moves only the non-leaf nets (runs/top-route-3.rst)
- shift-mode hold at the top: -619.5 ps from cfg_clk to fab_clk registers in the cfg bridge and
  -463.9 ps at the outputs, both scan_clk in shift but about 600 ps apart in arrival; the ECO repairs
  hold in the functional mode only
- shift-mode hold inside each slice from pc_clk to fab_clk registers, up to 262.0 ps (flat-timing-3):
  in shift both are scan_clk but reach the slice by the top's fab_clk tree and by the pc_clk pin
- the top's slew: 157 pins over 320 ps at SS, the worst (1.065 ns) on the scan_clk port net, which
  feeds the eight pc_clk muxes along the slice row unbuffered, and 149 signal pins up to 605 ps; two
  crossbar outputs at 48.15 fF against 46.08 fF
- the top's static drop, 8.50% on VDD and 6.17% on VSS against 2%, at the north-edge port FIFOs; the
  committed grid solves to 1.91% / 1.42% with the macros' currents alone (power-grid-1) and must be
  built through routing and signed off. The slice's grid of the same change took the slice from
  1.21% / 1.33% to 0.45% / 0.43% in sign-off (slice-route-4)
- the top's congestion strip over the fourth port FIFO (532 global-route overflows, review 11): the
  FIFO obstructs M1 to M4 where 1,506 of the hub's nets cross the north strip; the ECO's route ended
  clean, but the fix is a floorplan one. The tie split at the floorplan raised the placed top's
  overflow from 160 to 306 (power-grid-1)
- the top's hold buffers, 16.33% of its cell area against 8%, from the same clock spread
- throughput: 6.3415 against 6.4; the slices' two-way tables fill under linear streams and the replays
  starve them (runs/bench-workload.rst)
- top size: 62,910 cells synthesized, 57,478 routed, against 48,000 (runs/synth-count-1.rst)
- slice utilization after routing, 59.2% against the 53% floorplan target, from the tree and hold
  buffers
- surviving mutants of the slice's draw: the merged-at-slice acknowledge bit, which no port carries
  since the top does not pass it on (only a bench of the slice alone could see it), and a generation
  clock-gate enable during link reset, which changes only a generation value that the specification
  leaves free. The bench now catches the other four listed before (link-up order, STATUS.idle,
  reg_ack's close and the L1 same-cycle retire); the top's draw has no survivor
- drc ran on 244 of the top's 1,218 windows and 36 of the slice's 105, as sign-off's deck samples
  them; the other windows are unchecked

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
`synth-top`, `place-top`, `cts-top`, `route-top` (`make -o views-slice route-top` keeps the slice as
built), `final-top-preeco` (final stage and GDS of the routed top before its ECO), `fp-check`. Each
stage runs again when the content of its inputs changes (flow/run_stages.py).
Own checks: `make scan-shift`, `fourstate`, `flat-timing`, `metrics`, each with a `-reject` target
that must fail on a bad input. `make signoff` runs the whole sign-off of both levels.
