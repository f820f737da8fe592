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
RTL freeze). Both levels now have a routed database, a GDS and a whole sign-off run in both modes at
every corner. The slice (slice-route-3) passed every check but one and is open on static IR drop
alone. The top (top-route-2) is routed to GDS, but its ECO after routing did not finish, so the
database that sign-off judged is the routed one before the ECO (`make final-top-preeco`, signed off
with `-D top_run=amx_top_preeco`): it misses setup, hold, slew, IR drop and clock insertion and skew,
and has one short, each listed in signoff/pending with its figure.

![The routed top before its ECO, wires on M2 to M7 without cell outlines](runs/top-route-2.png)

Frozen outlines: slice 60.048 x 140.94 um (8,463.2 um2, 53% utilization target), top 577.584 x
208.44 um (120,391.6 um2, 2.77:1; a 3:1 outline leaves the hub too little strip, as the
specification's section RTL freeze explains).

## Targets and results

Figures come from commits d0ef163 to 1590c95 and each names the run that gave it (records in runs/,
table in runs/index.rst). The whole build was repeated from synthesis on an empty machine at commits
dcf75a1 to 3d4c954; the top's routing, final stage and sign-off ran at 374a804 to 1590c95. Sign-off of the slice: `signoff run signoff/amx_slice.toml --record` on
slice-route-3, 25 checks passed, failed on slack only because signoff/pending still listed the old
setup miss, open on ir; with that row removed `--only slack` passed (runs/slice-route-3.rst). Sign-off of the
top: `signoff run signoff/amx_top.toml -D top_run=amx_top_preeco` on the routed top before its ECO
(top-route-2), SIGNOFF FAIL: sixteen checks failed only on pending rows that the run showed stale (since
removed), and size, routing, ir, lvs, slack, clocks, electrical, levels, goals and record are open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, linear 32-byte streams | 6.4 commands per cycle | 6.3415 (missed) | bench: workload, seed 1 |
| Throughput, random addresses | none | 5.3573 commands per cycle | bench: random |
| Acceptance to acknowledge, uncontended | 13 cycles | 12 (32-byte 11) | bench: latency |
| Slice size | 21,000 cells planned | 20,922 cells synthesized | slice sign-off |
| Top size | 32,000 cells locked, 48,000 accepted | 62,910 synthesized, 57,478 routed (missed) | synth-count-1, top sign-off |
| Line and branch coverage | 90% | passed at both levels, in CI | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | passed at both levels; survivors listed below | signoff mutants |
| Slice setup, SS / TT / FF, extracted | met | +2.8 / +169.0 / +235.5 ps (sign-off 2.77 ps) | slice-route-3 |
| Slice hold, SS / TT / FF | met | +29.1 / +11.4 / +0.2 ps (sign-off 4.2 ps) | slice-route-3 |
| Slice router markers, DRC, LVS | none | 0 markers; drc and lvs passed | slice-route-3, slice sign-off |
| Slice static IR drop | 1.0% | 1.21% VDD, 1.33% VSS (missed) | slice sign-off |
| Slice fab_clk insertion (its 260 ps share) and skew | 260 ps, 100 ps | 248.5 ps, 38.8 ps | slice-route-3 |
| pc_clk insertion and skew within the slice | 350 ps, 80 ps | 163.3 ps, 18.1 ps | slice-route-3 |
| fab_clk insertion and skew across the hierarchy | 600 ps, 100 ps | SS 630.3 to 868.8 ps, skew 238.5 ps; FF 441.7 to 624.9 ps, 183.2 ps (missed) | flat-timing-2 |
| Slice hold-buffer area | 8% of cell area | 7.12% | slice-route-3, metrics |
| Top hold-buffer area | 8% of cell area | 12.89% on the routed top before its ECO (missed) | top-route-2, metrics-2 |
| SLVT share | 32% of cells | slice 20.5%, top 15.5% (routed, before its ECO) | slice-route-3, metrics-2 |
| Slice utilization | 53% | 52% placed, 59.2% routed (missed) | slice-place-3, metrics |
| Top channels | at most 12 um | 8.10 to 10.80 um | metrics-2 |
| Top placed timing at SS, fab_clk | WNS no worse than -50 ps | +3.2 ps | top-place-3 |
| Top setup and hold after the tree, SS / FF, placement parasitics | met | setup -68.7 ps (131 endpoints, missed), hold +13.7 / +9.8 ps | top-cts-3 |
| Top global-route overflow | none | 532 (M4 283, M6 165, M2 77), over the fourth port FIFO | top-route-1, top-route-2 |
| Top detailed routing | no violations | 1 short on M6 after 20 iterations (2 h) | top-route-2 |
| Top setup, extracted, SS | met | -283.0 ps, 2078 endpoints (missed) | top-route-2, top sign-off |
| Top hold, extracted, SS / TT / FF | met | func -73.0 / -86.6 / -102.9 ps, shift -619.7 ps at SS (missed; no ECO) | top-route-2, top sign-off |
| Top slew and capacitance | Liberty limits | 622 pins over 320 ps at SS, 3 over 46.08 fF (missed) | top sign-off |
| Top port-register clock spread and clock slew | 50 ps, 60 ps | 151.3 ps at SS, 221.4 ps slew at TT on 216 pins (missed) | top sign-off |
| Top static IR drop | 2.0% | 8.49% VDD, 6.14% VSS at the north-edge port FIFOs (missed) | top sign-off |
| Top LVS and routing | clean | 1 short on M6 (the router's marker); drc passed on 244 of 1,218 windows | top sign-off |
| Scan shift through every chain | all chains | 8 of 8 slice, 72 of 72 top, both routed | scan-shift-3 |
| Four-state simulation, control outputs after reset | no unknown | 42 of 42 known from reset release | fourstate-1 |
| Flat timing across the hierarchy, SS | met | setup -414.2 ps, hold -73.0 ps; shift hold -617.3 ps (missed) | flat-timing-2 |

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
move. The top is routed to GDS (detailed routing stops after twenty iterations,
flow/scripts/top_route_limit.tcl), and both levels have had a whole sign-off run in both modes at every
corner. The project's own checks (checks/) run with reject cases: scan shift through every chain, the
four-state simulation (in CI), flat timing, and the metrics of hold buffers, SLVT share,
utilization and channels.

Open, each with its figure in signoff/pending:

- the top's ECO after routing: three attempts stopped (a crash in getProperty during a second
  threshold swap, a failed register lookup in the useful-skew step, and DRT-1231, a register that lost
  pin access beside the ECO's 6,970 hold buffers, 13 minutes into its detailed route); the first two
  are fixed or worked round in the top's stage, the third is not, and the ECO's detailed route looks as
  long as the first routing (2 h). The top's figures are therefore those of the routed database
  before the ECO (runs/top-route-2.rst)
- the top's clock tree once routed: fab_clk reaches the registers at 630.3 to 868.8 ps at SS (238.5 ps
  of skew) against 538.6 to 656.3 ps after the tree stage, which times clock wires on M5 while the
  router gives the clock nets any layer; the hub's gated window branch, clocked about 306 ps after
  the slices' fab_clk pins, gives the setup miss (-283.0 ps at the top, -414.2 ps flat) and most hold
  misses, in shift mode too (-617.3 ps)
- the top's slew (622 pins over 320 ps at SS) and three crossbar outputs over their capacitance
  limit: repair_design runs only at global route
- the top's static drop, 8.49% on VDD and 6.14% on VSS against 2%, at the north-edge port FIFOs (cause
  not read)
- one short on M6 over the fourth port FIFO, the only marker after 20 router iterations, inside the
  top's congestion strip; the strip's cause is now found (runs/top-route-2.rst, review 11): the FIFO
  obstructs M1 to M4 where 1,506 of the hub's nets cross the north strip, against 859 at the mirrored
  fifth FIFO; the fix is a floorplan one and reruns the top from its floorplan
- the top's hold buffers, 12.89% of its cell area against 8%, from the same clock spread
- shift-mode hold inside each slice from pc_clk to fab_clk registers, up to 263.0 ps (flat-timing-2):
  in shift both are scan_clk but reach the slice by the top's fab_clk tree and by the pc_clk pin
- the slice's static drop, 1.21% and 1.33% against 1.0%, at an SRAM; the slice grid needs closer
  straps there, which reruns the slice from its power grid and the top from its floorplan
- throughput: 6.3415 against 6.4; the slices' two-way tables fill under linear streams and the replays
  starve them (runs/bench-workload.rst)
- top size: 62,910 cells synthesized, 57,478 routed, against 48,000 (runs/synth-count-1.rst)
- slice utilization after routing, 59.2% against the 53% floorplan target, from the tree and hold
  buffers
- surviving mutants: the slice's link-ready and idle terms, its merged-at-slice acknowledge bit, which
  the top does not pass on, a generation clock-gate enable during link reset, reg_ack's fall time,
  and an L1 that misses a same-cycle retire, caught only when every slice carries it
- the slice's ECO stamp: eco.tcl gained a switch for its useful-skew step after slice-route-3 was
  built; the slice's path through it is unchanged, but `make route-slice` will run the slice's ECO
  again, and the top from its tree if the slice's views then differ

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
`synth-top`, `place-top`, `cts-top`, `route-top` (its ECO has not yet finished; `make -o views-slice
route-top` keeps the slice as built), `final-top-preeco` (final stage and GDS of the routed top before
its ECO), `fp-check`. Each stage
runs again when the content of its inputs changes (flow/run_stages.py).
Own checks: `make scan-shift`, `fourstate`, `flat-timing`, `metrics`, each with a `-reject` target
that must fail on a bad input. `make signoff` runs the whole sign-off of both levels; the top's needs its
ECO's database, which does not exist yet: `signoff run signoff/amx_top.toml -D top_run=amx_top_preeco`
judges the routed top before its ECO.
