# Kirkland-AMX

Kirkland-AMX is the pseudo-channel address-match crossbar of an HBM3 controller front end, in ASAP7
at 1.0 GHz. Eight client ports deliver 46-bit commands, each is hashed to one of eight pseudo-channels
and passed through an 8x8 crossbar to that channel's match slice. The slice checks it against its
pending-read and pending-write tables (four 64x64 SRAMs), flags read-after-write, merges repeated
reads and overlapping writes, and sends it over a 72-bit credit link on its own pc_clk. Every
command is acknowledged to its port in order. The block has two levels: the top (amx_top, with eight
32x46 SRAM FIFOs) and one hardened slice (amx_slice) placed eight times.

<img src="runs/top-route-3.png" alt="The routed top, wires on M2 to M7" width="720">

The design is **not signed off** and release 1.0 has not been made. The slice, built from the
changed RTL on its frozen outline (slice-route-6), passes its whole sign-off run (`signoff run
signoff/amx_slice.toml -j 6 --record`, SIGNOFF PASS, 28 checks, again from the slice files of 83b221c on a rebuilt
machine with the same figures). The top's last routed database with an ECO (top-route-3) is of the
frozen RTL and misses setup at SS, shift-mode hold, slew, static drop and its clock targets. The top
has since been rebuilt against the slice of slice-route-6 with its port FIFOs upright again and M6
at its whole capacity in global route (top-route-5): it routes globally without overflow, its
registers get fab_clk at 603.0 to 724.5 ps at SS on global routes and setup reads -144.2 ps there.
Its detailed routing reached zero violations at the eighth iteration (top-route-4 stayed near 4,870
with the FIFOs on their side); on its own extraction setup reads -211.8 ps at SS, and there has been
no ECO or sign-off of it yet. After the freeze the slice's RTL changed for throughput
and two review findings (the specification, section RTL freeze): a read into a read bucket full of
other addresses goes without a table entry, the slice's unused merged acknowledge bit is gone, and
generations restart at 0 on a link reset.

Frozen outlines: slice 60.048 x 140.94 um (8,463.2 um2), top 577.584 x 208.44 um (120,391.6 um2,
2.77:1), both within the specification's die-area goals.

## Targets and results

Each figure names the run that gave it; the records are in runs/ and the run table in
runs/index.rst. The top's routed figures come from top-route-3 (routing at 374a804, ECO, final stage
and GDS at 65f8cec, sign-off at 2c16c36, frozen RTL), its global-route figures from top-route-5
(floorplan at 30fa76c, global route at 7c85b51) and top-cts-9 (7c85b51), and the slice's from slice-route-6 (2889736, changed RTL), unless the row says
otherwise. Sign-off of the slice: `signoff run signoff/amx_slice.toml -j 6 --record` on
slice-route-6, SIGNOFF PASS. Sign-off of the top: `signoff run signoff/amx_top.toml -j 10 --record`
on top-route-3, SIGNOFF FAIL (ir, slack, clocks, electrical, levels and goals open), judged then
against the earlier locked limits; the rows below are judged against the current ones (top cells
120,000, static drop 2.4% top and 0.6% slice, die-area goals).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, linear 32-byte streams, lowest of four offset draws | 6.4 commands per cycle | 6.3940 (missed; draws 6.4000, 6.3940, 6.3950, 6.4000) | bench-workload at df59f17 |
| Throughput, random addresses | none | 5.4633 commands per cycle | bench-workload at df59f17 |
| Acceptance to acknowledge, uncontended | 13 cycles | 12 (32-byte 11) | bench: latency |
| Slice size | 21,000 cells planned | 20,935 synthesized | slice-route-6 sign-off |
| Top size | 60,000 planned, 120,000 locked | 62,910 synthesized, 57,478 routed | synth-count-1, top-route-3 |
| Line and branch coverage | 90% | passed at both levels, in CI | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30 and 20 of 20 at both levels | bench-workload at df59f17 |
| Slice setup, SS / TT / FF, extracted | met | +6.1 / +173.1 / +221.3 ps | slice-route-6 |
| Slice hold, SS / TT / FF | met | +29.1 / +16.2 / +5.2 ps | slice-route-6 |
| Slice router markers, DRC, LVS | none | 0 markers, drc and lvs passed | slice-route-6 |
| Slice static IR drop | 0.6% | 0.558% VDD, 0.535% VSS | slice-route-6 |
| Slice fab_clk insertion and skew | 260 ps, 100 ps | 252.0 ps, 39.6 ps | slice-route-6 |
| pc_clk insertion and skew within the slice | 350 ps, 80 ps | 159.6 ps, 18.3 ps | slice-route-6 |
| fab_clk insertion and skew across the hierarchy, SS | 600 ps, 100 ps | 628.9 to 867.6 ps, 238.7 ps routed (missed); 561.8 to 652.7 ps, 90.8 ps at the tree stage, and 603.0 to 724.5 ps at the top's registers (121.5 ps) with the slices' pins at 391.8 to 407.5 ps on the flow's global routes | flat-timing-3, top-route-5 |
| Hold-buffer area per level | 8% of cell area | slice 7.29%, top 16.33% routed (missed); the tree stage alone adds 5.56% at the top with its chains in clock-leaf order (9.73% without) | slice-route-6, hold-buffers, top-cts-9, top-route-5 |
| SLVT share | 32% of cells | slice 19.8%, top 18.3% | slice-route-6, metrics-3 |
| Slice utilization (floorplan target) | 53% | 52.0% placed, 59% routed (missed) | CI placement, slice-route-6 |
| Top channels | at most 12 um | 8.10 to 10.80 um | metrics-3 |
| Top global-route overflow | none | 0 with the FIFOs upright and M6 at its whole capacity; 147 after thirty rounds with the platform's M6 reserve, 532 to 820 earlier, all over the fourth port FIFO | top-route-5, top-route-1, top-cts-5 |
| Top setup, extracted, SS | met | -252.6 ps, 1179 endpoints (missed; TT +29.0, FF +169.3 ps); -144.2 ps (421) on the flow's global routes | top-route-3, top-route-5 |
| Top hold, extracted, SS / TT / FF | met | func +22.1 / +14.7 / +1.8 ps; shift -619.5 / -529.2 / -485.6 ps, output hold -463.9 ps (missed) | top-route-3 |
| Top slew and capacitance | Liberty limits | 157 pins over 320 ps at SS, 2 over 46.08 fF (missed) | top-route-3 |
| Top port-register clock spread and clock slew | 50 ps, 60 ps at TT | 151.2 ps, 224.2 ps on 201 pins (missed) | top-route-3 |
| Top static IR drop | 2.4% | 8.50% VDD, 6.17% VSS (missed); committed grid, macros alone 1.91% / 1.42% | top-route-3, power-grid-1 |
| Top LVS and routing | clean | passed; drc on 244 of 1,218 windows | top-route-3 |
| Scan shift through every chain | all chains | 8 of 8 slice (slice-route-6), 72 of 72 top (top-cts-7 tree database) | scan-shift-5 |
| Four-state simulation | no unknown after reset | 42 of 42 | fourstate-1 |
| Flat timing across the hierarchy, SS | met | setup -347.9 ps, hold +22.1 ps, shift hold -617.2 ps (missed) | flat-timing-3 |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the Murphi models (model/, with
the no-entry read rule and a one-way variant), the RTL of both levels with all 40 SRAMs, the
testbench with its reference model, coverage and mutants at both levels, the constraints of both
levels by mode, and the flow of both levels from synthesis to GDS with scripted ECOs on the routed
databases. The slice passes its whole sign-off on the changed RTL and its frozen outline
(slice-route-6). The top routes globally without overflow (top-route-5). The hand-off targets write
every view an integrator needs (`make views`, record views-1) and the hold-buffer report per level
(`make hold-report`, record hold-buffers). The project's own checks run with reject cases: scan
shift, the four-state simulation, flat timing, the metrics, the views and the hold-buffer report.

Open, each with its figure in signoff/pending:

- fab_clk across the hierarchy (600 ps and 100 ps at SS) and the top's setup, port-register spread
  and clock slew. Four redesigns of the top's tree (top-cts-4 to top-cts-8: gate copies per
  cluster, a lifted H-tree, bounded clusters, a buffered trunk, a bounded tree over the clock
  gates) bring the tree stage to 561.0 to 643.4 ps (82.4 ps) across the hierarchy, but on the
  flow's global routes the top's registers spread from 620.0 to 788.9 ps (top-cts-8, was 641.7 to
  850.1 in top-cts-7). No single estimated clock wire fits the routed tree: the trunk and H-tree
  route faster than M3 and the hub's own trees slower than the platform's clock wire, with three
  times the estimated spread, and branch balancing on global routes leaves that spread (top-cts-8).
  Balancing leaf by leaf on global routes inside the flow, and bounding the hub's ungated trees, is
  what remains. With the FIFOs upright and M6 at its whole capacity the hub's nets detour less, and
  on global routes the top's registers span 603.0 to 724.5 ps and the slices' pins 391.8 to 407.5 ps
  (top-route-5); setup there is -144.2 ps, still from an ungated hub window register into slice 7.
- shift mode at the top: hold from cfg_clk to fab_clk registers (-619.5 ps), at the outputs (-463.9
  ps) and inside the slices from pc_clk to fab_clk (-262.0 ps), and scan_clk's port skew (607.8 ps
  against 500), all on top-route-3. scan_clk has a buffered spine and delayed test inputs at the
  pc_clk and cfg_clk muxes, which meet the fab_clk registers within about 20 ps on placement
  parasitics (top-cts-5); not yet routed or signed off. The flow mode leaves part of shift hold
  untimed (85 misses at the cfg_clk registers on the tree database of top-cts-8), so the top's ECO
  now times and repairs func and shift at every corner (flow/scripts/top_modes.tcl); tried on that
  database, not yet in a whole ECO.
- the top's detailed routing on the changed RTL. In top-route-4 it stayed near 4,870 violations at
  the port FIFOs' pins, which on their side lie 0.096 um apart along an edge M4 cannot reach. The
  FIFOs stand upright again with a cell-free channel above each, and global route keeps M6 at its
  whole capacity, since over a FIFO only M6 crosses (top-route-5: no overflow). Detailed routing then reached zero violations at its eighth
  iteration (top-route-4: 5,590 after the third, here 461). The ECO with both modes, the final stage
  and the top's sign-off on it are still to come.
- the top's slew (157 pins) and capacitance (2 outputs) on top-route-3: the ECO's repair_design now
  runs with margins and again after its hold repair; not yet run on a routed top
- the top's static drop, 8.50% / 6.17% against 2.4% on top-route-3: with the FIFOs upright the
  committed grid has their M5 straps of power-grid-1 again, which solved to 1.91% / 1.42% with the
  macros' currents alone (2.28% / 1.65% in top-cts-7's comparison), not yet built through routing
- the top's hold buffers, 16.33% against 8% (top-route-3). The tree stage alone added 9.73% on
  top-route-5's placement, 5.56% with the chains stitched again in clock-leaf order (top-cts-9),
  which costs setup at the tree stage (-129.4 against -63.6 ps) because a long new hop can load a
  flop's QN; a bound on hop length is the next step. The stage's own count had missed the buffers
  inside the port columns (top-cts-8 had 10.14%, not 9.11%). Scan inputs hold 61.6% of their area, port FIFO inputs 7.6% and slice inputs 5.6%
  (hold-buffers); about 1,240 sit on link inputs into the slices, whose budgets count from the
  pc_clk port because the top has no pc_clk register, while the slices capture about 200 ps later
- the slice's utilization, 59% routed against the floorplan's 53% (tree, repair and hold buffers)
- throughput (6.3940 against 6.4 in the lowest of four draws): writes into full write buckets still
  replay and stall a slice, and with it every port's rejoin slots (runs/bench-workload.rst). A
  second attempt that displaces the pending write into a two-entry set reaches 6.4000 in all twelve
  draws with a bench that checks the new rule (mutants 30/30 and 20/20 at both levels), but its
  slice missed setup by 6.1 ps, so it was kept on branches off main, which were lost with the build
  machine and must be written again (runs/throughput-2.rst)
- the no-entry read rule departs from the statement of work's wording that a lookup merges repeated
  reads and inserts the entry (design review F11); no data is wrong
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
