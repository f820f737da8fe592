# Kirkland-AMX

Kirkland-AMX is the pseudo-channel address-match crossbar of an HBM3 controller front end, in ASAP7
at 1.0 GHz. Eight client ports deliver 46-bit commands, each is hashed to one of eight pseudo-channels
and passed through an 8x8 crossbar to that channel's match slice. The slice checks it against its
pending-read and pending-write tables (four 64x64 SRAMs), flags read-after-write, merges repeated
reads and overlapping writes, and sends it over a 72-bit credit link on its own pc_clk. Every
command is acknowledged to its port in order. The block has two levels: the top (amx_top, with eight
32x46 SRAM FIFOs) and one hardened slice (amx_slice) placed eight times.

<img src="runs/top-route-3.png" alt="The routed top, wires on M2 to M7" width="720">

The design is **not signed off** and release 1.0 has not been made. The slice (slice-route-4, frozen
RTL) passed its whole sign-off run; the top (top-route-3) is routed and streamed to GDS but misses
setup at SS, shift-mode hold, slew, static drop and its clock targets. After the freeze the slice's
RTL changed once, for throughput and two review findings (the specification, section RTL freeze): a
read into a read bucket full of other addresses goes without a table entry, the slice's unused
merged acknowledge bit is gone, and generations restart at 0 on a link reset. The slice is built
from the changed RTL to its views (slice-route-5), and its sign-off run (`signoff run
signoff/amx_slice.toml -j 6`, not recorded) passed 27 checks and failed slack (-3.6 ps at SS) and the
die-area goal (8,479.4 um2, since its floorplan added a row for the changed RTL; the outline is now
kept at the frozen 60.048 x 140.94 um). The top is built against it to global route (top-cts-6) and stops there on 521 overflows over the fourth port FIFO.

Frozen outlines: slice 60.048 x 140.94 um (8,463.2 um2), top 577.584 x 208.44 um (120,391.6 um2,
2.77:1), both within the specification's die-area goals.

## Targets and results

Each figure names the run that gave it; the records are in runs/ and the run table in
runs/index.rst. The top's figures come from top-route-3 (routing at 374a804, ECO, final stage and
GDS at 65f8cec, sign-off at 2c16c36) and the slice's from slice-route-4 (3bce471), both on the frozen
RTL, unless the row says otherwise. Sign-off of the slice: `signoff run signoff/amx_slice.toml -j 8
--record` on slice-route-4, SIGNOFF PASS. Sign-off of the top: `signoff run signoff/amx_top.toml -j
10 --record` on top-route-3, SIGNOFF FAIL (routing, lvs and record failed only on pending rows since
removed; ir, slack, clocks, electrical, levels and goals open). The locked limits changed after these
runs (top cells 120,000, static drop 2.4% top and 0.6% slice, die-area goals); the rows below are
judged against the new ones.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, linear 32-byte streams, lowest of four offset draws | 6.4 commands per cycle | 6.3940 (missed; draws 6.4000, 6.3940, 6.3950, 6.4000) | bench-workload at df59f17 |
| Throughput, random addresses | none | 5.4633 commands per cycle | bench-workload at df59f17 |
| Acceptance to acknowledge, uncontended | 13 cycles | 12 (32-byte 11) | bench: latency |
| Slice size | 21,000 cells planned | 20,922 synthesized | slice sign-off |
| Top size | 60,000 planned, 120,000 locked | 62,910 synthesized, 57,478 routed | synth-count-1, top-route-3 |
| Line and branch coverage | 90% | passed at both levels, in CI | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30 and 20 of 20 at both levels | bench-workload at df59f17 |
| Slice setup, SS / TT / FF, extracted | met | +2.8 / +169.0 / +235.5 ps; changed RTL -3.6 / +190.0 / +238.9 ps (missed) | slice-route-4, slice-route-5 |
| Slice hold, SS / TT / FF | met | +29.1 / +11.4 / +0.2 ps; changed RTL +28.2 / +15.4 / +0.3 ps | slice-route-4, slice-route-5 |
| Slice router markers, DRC, LVS | none | 0 markers, drc and lvs passed; changed RTL 0 markers | slice-route-4, slice-route-5 |
| Slice static IR drop | 0.6% | 0.45% VDD, 0.43% VSS | slice-route-4 |
| Slice fab_clk insertion and skew | 260 ps, 100 ps | 248.5 ps, 38.8 ps; changed RTL 246.8 ps, 45.9 ps | slice-route-4, slice-route-5 |
| pc_clk insertion and skew within the slice | 350 ps, 80 ps | 163.3 ps, 18.1 ps | slice-route-3 |
| fab_clk insertion and skew across the hierarchy, SS | 600 ps, 100 ps | 628.9 to 867.6 ps, 238.7 ps (missed); redesigned tree 565.3 to 671.7 ps, 106.5 ps on placement parasitics, 654.2 to 842.8 ps at the top's registers (188.6 ps) on global routes; changed RTL 678.5 to 821.7 ps (143.2 ps) | flat-timing-3, top-cts-4, top-cts-5, top-cts-6 |
| Hold-buffer area per level | 8% of cell area | slice 7.12% (changed RTL 6.91%), top 16.33% (missed) | hold-buffers, slice-route-5 |
| SLVT share | 32% of cells | slice 20.5%, top 18.3% | metrics-3 |
| Slice utilization (floorplan target) | 53% | 52% placed, 59.2% routed | slice-place-3, metrics |
| Top channels | at most 12 um | 8.10 to 10.80 um | metrics-3 |
| Top global-route overflow | none | 532 over the fourth port FIFO; 820 and 521 over the same FIFO (missed) | top-route-1, top-cts-5, top-cts-6 |
| Top setup, extracted, SS | met | -252.6 ps, 1179 endpoints (missed; TT +29.0, FF +169.3 ps) | top-route-3 |
| Top hold, extracted, SS / TT / FF | met | func +22.1 / +14.7 / +1.8 ps; shift -619.5 / -529.2 / -485.6 ps, output hold -463.9 ps (missed) | top-route-3 |
| Top slew and capacitance | Liberty limits | 157 pins over 320 ps at SS, 2 over 46.08 fF (missed) | top-route-3 |
| Top port-register clock spread and clock slew | 50 ps, 60 ps at TT | 151.2 ps, 224.2 ps on 201 pins (missed) | top-route-3 |
| Top static IR drop | 2.4% | 8.50% VDD, 6.17% VSS (missed); committed grid, macros alone 1.91% / 1.42% | top-route-3, power-grid-1 |
| Top LVS and routing | clean | passed; drc on 244 of 1,218 windows | top-route-3 |
| Scan shift through every chain | all chains | 8 of 8 slice, 72 of 72 top | scan-shift-4 |
| Four-state simulation | no unknown after reset | 42 of 42 | fourstate-1 |
| Flat timing across the hierarchy, SS | met | setup -347.9 ps, hold +22.1 ps, shift hold -617.2 ps (missed) | flat-timing-3 |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the Murphi models (model/, with
the no-entry read rule and a one-way variant), the RTL of both levels with all 40 SRAMs, the
testbench with its reference model, coverage and mutants at both levels, the constraints of both
levels by mode, and the flow of both levels from synthesis to GDS with scripted ECOs on the routed
databases. The slice passes its whole sign-off on the frozen RTL (slice-route-4). The hand-off
targets write every view an integrator needs (`make views`, record views-1) and the hold-buffer
report per level (`make hold-report`, record hold-buffers). The project's own checks run with
reject cases: scan shift, the four-state simulation, flat timing, the metrics, the views and the
hold-buffer report.

Open, each with its figure in signoff/pending:

- fab_clk across the hierarchy (600 ps and 100 ps at SS) and the top's setup, port-register spread
  and clock slew. Routing made the top's tree 80 to 210 ps slower than the tree stage timed it,
  because the trunk and H-tree nets detour 1.5 to 2.7 times their length through the rows above the
  slices and the gated leaf nets ran up to 320 um on M2 to M4 (top-route-3). The redesign copies
  clock gates per cluster of their registers, lifts the H-tree into the strip and bounds the sink
  clusters: skew on placement parasitics fell from 88.8 to 63.2 ps at the top, but balancing again
  on global routes diverged (top-cts-4). The trunk and H-tree alone take 414 to 464 ps to the
  slices' pins on global routes, against the 340 ps that the slices' own trees leave. top-cts-5
  carries the redesign without the route rounds to global route; it has not been routed.
- shift mode at the top: hold from cfg_clk to fab_clk registers (-619.5 ps), at the outputs (-463.9
  ps) and inside the slices from pc_clk to fab_clk (-262.0 ps), and scan_clk's port skew (607.8 ps
  against 500). scan_clk now has a buffered spine and delayed test inputs at the pc_clk and cfg_clk
  muxes, which meet the fab_clk registers within about 20 ps on placement parasitics (top-cts-5);
  this is not yet routed or signed off.
- the top's slew (157 pins) and capacitance (2 outputs): the ECO's repair_design now runs with
  margins and again after its hold repair; not yet run on a routed top
- the top's static drop, 8.50% / 6.17% against 2.4%: the committed grid is not yet built through
  routing
- the top's congestion over the fourth port FIFO
- the top's hold buffers, 16.33% against 8% (top-route-3); the redesigned tree stage adds 9.12%
  where it added 12.92% (top-cts-6, top-cts-3), before the ECO. Scan inputs hold 61.6% of their area, port FIFO inputs
  7.6% and slice inputs 5.6% (hold-buffers); about 1,240 sit on link inputs into the slices, whose
  budgets count from the pc_clk pin because the top has no pc_clk register
- throughput (6.3940 against 6.4 in the lowest of four draws): full write buckets still stall a slice, and with it every
  port's rejoin slots (runs/bench-workload.rst)
- the no-entry read rule departs from the statement of work's wording that a lookup merges repeated
  reads and inserts the entry (design review F11); no data is wrong
- the slice from the changed RTL (slice-route-5): setup -3.6 ps at SS on 7 endpoints (a 45 ps swap
  margin made it -9.4 ps) and its die area one row over the frozen outline, which the floorplan now
  keeps; to be rebuilt, and the top rebuilt against it
- drc samples 244 of the top's 1,218 windows and 36 of the slice's 105

Release 1.0 is not made: it waits for both levels' final databases and a `make signoff` from a clean
checkout.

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
Own checks: `make scan-shift`, `fourstate`, `flat-timing`, `metrics`, `hold-report`, each with a
`-reject` target that must fail on a bad input. Hand-off: `make views` (`views-reject`) writes GDS,
LEF, Liberty per mode and corner, netlists, SPEF, integrator SDC and a copy of the database of each
level under build/views (`TOP_RUN` names another top work folder). `make signoff` builds both levels
from the committed files and runs the whole sign-off of each.
