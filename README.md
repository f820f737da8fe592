# Kirkland-AMX

Kirkland-AMX is the pseudo-channel address-match crossbar of an HBM3 controller front end, in ASAP7
at 1.0 GHz. Eight client ports deliver 46-bit commands, each is hashed to one of eight pseudo-channels
and passed through an 8x8 crossbar to that channel's match slice. The slice checks it against its
pending-read and pending-write tables (four 64x64 SRAMs), flags read-after-write, merges repeated
reads and overlapping writes, and sends it over a 72-bit credit link on its own pc_clk. Every
command is acknowledged to its port in order. The block has two levels: the top (amx_top, with eight
32x46 SRAM FIFOs) and one hardened slice (amx_slice) placed eight times.

<img src="runs/top-route-5-routed.png" alt="The routed top (top-route-5), wires on M2 to M7" width="720">

The design is **not signed off**. Release 1.0 (tag v1.0) hands off the routed top of top-route-5
before its ECO with the routed slice of slice-route-6; the release section below gives its sign-off
verdicts and what stays open. The slice, built from the changed RTL on its frozen outline, passes
its whole sign-off. The top is routed with zero router violations, but its sign-off fails: setup
-211.8 ps at SS, hold in both modes, slew and capacitance, static drop and throughput are open. Its
ECO, which repairs both modes at both corners, did not finish detailed routing: in top-route-5 its
incremental global route took the wires off every net, and with the wires kept (top-route-6) the
router still stalled at 3,239 violations after four iterations, where 1,483 hold buffers of the
tree stage and the ECO crowd a 40 x 20 um box at the register bridge. After the freeze the slice's
RTL changed for throughput and two review findings (the specification, section RTL freeze): a read
into a read bucket full of other addresses goes without a table entry, the slice's unused merged
acknowledge bit is gone, and generations restart at 0 on a link reset.

Since the release, the top's constraints, rows and tree stage have changed for shift mode, the
static-drop band and the hold buffers (0a1f042 to 2bc7a41; runs shift-domains-1, ir-band-1 and
top-route-7), and the top is rebuilt with them and routed, before its ECO. Its figures below
are still those of release 1.0 unless a row names top-route-7.

Frozen outlines: slice 60.048 x 140.94 um (8,463.2 um2), top 577.584 x 208.44 um (120,391.6 um2,
2.77:1), both within the specification's die-area goals.

## Targets and results

Each figure names the run that gave it; the records are in runs/ and the run table in
runs/index.rst. The top's routed figures come from top-route-5 (floorplan to tree stage at 30fa76c,
global route at 7c85b51, the same stages' files again at 1874790), its routed database before any
ECO (build/flow/amx_top_preeco), and the release run on it (release-1.0: `make -j2 -O signoff
SIGNOFF_FLAGS="--record -j 5"` from a clean checkout of 255bd4c); the top's timing, slew and
drop rows read the same in the release run as in the run at 1874790's files unless the row says
otherwise. views-2, hold-buffers, metrics-4, scan-shift-6 and flat-timing-4/-5 are on the same
database; rows that name top-route-3 (frozen RTL, after its ECO) or a global-route figure say so.
The slice's figures come from slice-route-6 (2889736, changed RTL), SIGNOFF PASS in the release
run. The rows are judged against
the current locked limits (top cells 120,000, static drop 2.4% top and 0.6% slice, die-area goals).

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
| fab_clk insertion and skew across the hierarchy, SS | 600 ps, 100 ps | 561.6 to 697.3 ps, 135.8 ps over the registers, routed before the ECO (missed; 453.9 to 555.9 ps, 102.0 ps at TT and 396.9 to 478.8 ps, 81.8 ps at FF, flat-timing-5); 536.4 to 703.6 ps to every sink with the SRAM clock pins (views-2); 628.9 to 867.6 ps on top-route-3; 561.8 to 652.7 ps, 90.8 ps at the tree stage | flat-timing-4, views-2, flat-timing-3, top-route-5 |
| Hold-buffer area per level | 8% of cell area | slice 7.29%; top 10.03% routed before the ECO (16,741 buffers, missed; 16.33% after top-route-3's ECO); 5.51% (8,735) on the rebuilt top, routed before its ECO, with its chains in clock-leaf order | hold-buffers, top-route-5, top-route-7 |
| SLVT share | 32% of cells | slice 19.8%, top 17.9% | slice-route-6, metrics-4 (top-route-5 before the ECO) |
| Slice utilization (floorplan target) | 53% | 52.0% placed, 59% routed (missed) | CI placement, slice-route-6 |
| Top channels | at most 12 um | 8.10 to 10.80 um | metrics-4 |
| Top global-route overflow | none | 0 with the FIFOs upright and M6 at its whole capacity; 147 after thirty rounds with the platform's M6 reserve, 532 to 820 earlier, all over the fourth port FIFO | top-route-5, top-route-1, top-cts-5 |
| Top setup, extracted, SS | met | -211.8 ps, 771 endpoints before the ECO (missed); -222.0 ps (966) on the rebuilt top before its ECO (top-route-7, the flow's extraction); -252.6 ps (1179) after top-route-3's ECO; -171.3 ps after the threshold swaps of the stopped ECO, on global routes of the edited nets | top-route-5, top-route-3 |
| Top hold, extracted, SS / TT / FF | met | before the ECO: func met / -7.5 / -31.5 ps (2 and 40 endpoints); shift -133.4 / -73.9 / -31.7 ps (85 / 87 / 128 endpoints, reg_addr into the register bridge) (missed) | top-route-5 |
| Top slew and capacitance | Liberty limits | before the ECO: 144 pins over 320 ps at SS (worst 423.1 ps, crossbar), 1 at TT and FF; 1 crossbar output at 48.0 fF against 46.08 (missed) | top-route-5 |
| Top port-register clock spread and clock slew | 50 ps, 60 ps at TT | 61.1 ps at SS (2 of 480 over), 175.8 ps at TT on 28 of 11,618 clock pins (missed); 151.2 ps, 224.2 ps on 201 pins on top-route-3 | release-1.0, top-route-3 |
| Top static IR drop | 2.4% | 3.96% VDD, 7.56% VSS in the hub (missed; 4.07% / 7.67% in the run at 1874790's files; 8.50% / 6.17% at the FIFOs on top-route-3) | release-1.0, top-route-5 |
| Top LVS and routing | clean | passed: no router markers, lvs, drc on 244 of 1,218 windows (before the ECO) | top-route-5 |
| Scan shift through every chain | all chains | 8 of 8 slice (slice-route-6), 72 of 72 top (top-route-5 routed, before its ECO) | scan-shift-6 |
| Four-state simulation | no unknown after reset | 42 of 42 | fourstate-1 |
| Flat timing across the hierarchy | met | before the top's ECO: SS setup -263.5 ps (872), func hold -2.1 / -9.3 / -31.9 ps at SS / TT / FF (1 / 3 / 44), shift hold -168.7 / -93.0 / -40.3 ps (587 / 274 / 226) (missed) | flat-timing-4 (SS), flat-timing-5 (TT, FF) |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the Murphi models (model/, with
the no-entry read rule and a one-way variant), the RTL of both levels with all 40 SRAMs, the
testbench with its reference model, coverage and mutants at both levels, the constraints of both
levels by mode, and the flow of both levels from synthesis to GDS with scripted ECOs on the routed
databases. The slice passes its whole sign-off on the changed RTL and its frozen outline
(slice-route-6). The top routes globally without overflow (top-route-5). The hand-off targets write
every view an integrator needs (`make views`, record views-2 from top-route-5 before its ECO) and the hold-buffer report per level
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
  Routed and extracted, before the ECO, fab_clk reaches the hierarchy's registers at 561.6 to
  697.3 ps at SS (135.8 ps; flat-timing-4, 628.9 to 867.6 ps on top-route-3).
- shift mode at the top. On top-route-5's routed database before any ECO, shift hold misses by
  -133.4 / -73.9 / -31.7 ps at SS / TT / FF (85 to 128 endpoints at the register bridge), against
  -619.5 ps on top-route-3. The cause was the reference: every functional port counted its shift
  budget from the mean scan_clk arrival over all registers, while the register port's registers
  are clocked about 180 ps later. From 0a1f042 shift mode gives each domain a generated scan clock
  at its clock mux, and each port group and scan port counts from its own domain; the 34 cfg_clk
  D pins that the fabric feeds carry a hold exception with its proof (a scan flop stores SI alone
  while test_se is 1). On the same database this reads +0.04 ps at SS in the sign-off's view, and
  0.0 ps at SS and -13.2 ps (24 endpoints) at FF in the ECO's view, once each corner's shift scene
  has a mode of its own (shift-domains-1). Not yet signed off on a routed top. Shift hold inside the
  slices in flat timing is open too (flat-timing-4 and -5).
- the top's ECO. Its repairs ran (repair_design with margins, 2,284 threshold swaps taking setup
  from -218.0 to -171.3 ps on the edited nets' global routes, 1,708 hold buffers in both modes), but
  its detailed routing does not converge. In top-route-5 the incremental global route took the wires
  off every net, so the router routed the whole top again (3,604 violations after six iterations);
  the ECO now keeps the wires of every net whose pins are unchanged (design review C6), and in
  top-route-6 the router started from 89,747 routed nets and still stood at 3,239 violations after
  four iterations, mostly shorts on M2. 933 of the ECO's 2,052 new or moved cells sit in one
  40 x 20 um box at the register bridge, which then holds 1,483 hold buffers chained into the SE
  and D pins of 85 of its scan flops: the flow mode's repair from test_se, which neither signed-off
  mode times, and the shift-mode hold from reg_addr. Both causes are fixed in the constraints
  (0a1f042: the flow mode gives test_se no budget, and shift mode times each domain on its own scan
  clock), and the top is rebuilt with them from synthesis (top-route-7, routed with zero router
  violations in nine iterations); its ECO has not run yet.
- the top's slew (144 pins at SS, worst 423.1 ps in the crossbar) and capacitance (1 crossbar output
  at 48.0 fF), before the ECO (top-route-5)
- the top's static drop, 3.96% on VDD and 7.56% on VSS against 2.4%, before the ECO (release-1.0,
  with the slices counted at 0 W because the slice's folder was being emptied when the top read it;
  4.07% / 7.67% with the slices' power). The cause is four supply rails beside the slice row, the
  first above and the last below it, which met M5 only in the channels between slices (18 stacks,
  70.8 um apart, instead of 107), because the taps' one-row halo left a row where the slice grid's
  0.54 um halo had cut the M5 straps back. With the stacks added to a copy of the database, the
  sign-off's own drop scripts read 2.05% / 1.71%. From 6cb2a85 the rows stop three rows from a
  macro's north and south edges, so no cell sits on those rails (ir-band-1); not yet read on a
  routed top.
- the top's hold buffers, 10.03% against 8% on top-route-5 before any ECO (all 16,741 from the tree
  stage; hold-buffers, metrics-4), 16.33% after top-route-3's ECO. Scan inputs held 59.1% of the
  area, because the chains are stitched before the tree and neighbours hang on different leaves.
  From 2bc7a41 the tree stage stitches each top chain again leaf by leaf and repairs slew and
  capacitance right after, which removes the setup cost that top-cts-9 saw. The top rebuilt with it
  (top-route-7) holds 8,735 hold buffers, 5.51%, on global routes and after detailed routing (zero
  router violations), with setup at -144.5 ps on global routes (-144.2 ps before) and -222.0 ps
  extracted (-211.8 ps before); its ECO is still to come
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
- the top's shift constraints need timing views of the slice. With the slice as a black box (no
  Liberty), the scan output of a chain that ends in a slice cannot be traced to its scan clock and
  the SDC stops with an error, as CI's early check did at 2bc7a41. CI now gives that check views of
  the placed slice (make early-slice-views). Changing the SDC to take a slice without views would
  rebuild the top, so it waits for the top's next constraint change
- two failures of the release run that the run at 5ab1323 on the same database did not have. rtl:
  8 of 730 outputs (cl_ack_valid) differ and 72 registers' next states were left undecided, the
  tool naming 8 RTL registers cl_ack_valid without a partner in the netlist. levels: the top's run
  found no run of the slice that had judged the slice's GDS, since the two runs started together
  and the slice's run was writing its folder; the top now starts after the slice's run (Makefile).
  Run again alone afterwards (`signoff run signoff/amx_top.toml -D top_run=amx_top_preeco --only
  rtl,levels --out build/signoff/amx_top-rtl`, 409 s, 8b59902's files), both passed: rtl 7 of 7
  items, with 376 of 37,561 compare points resting on 20,000 random cycles rather than a proof. Why
  the release run's rtl item, under the load of two top runs and flat timing, found registers
  without a partner was not read. The top's sdc, constrained and exceptions items, which had timed
  out at 60 minutes before, passed in the release run (patience 6).

## Release 1.0

Release 1.0 (tag v1.0) hands off the routed slice of slice-route-6 (build/flow/amx_slice) and the
routed top of top-route-5 before its ECO (build/flow/amx_top_preeco), with their views (views-2),
the hold-buffer report (hold-buffers) and the integration notes (doc/integration.rst). The slice is
signed off; the top is not, and every item above stays open with its figure and cause in
signoff/pending. Its sign-off, from a clean checkout of 255bd4c (the commits after it up to the release
change records, docs, the pending list's wording and, in the Makefile, only the order of the two
sign-off runs; runs/release-1.0.rst):

- `make -j2 -O signoff SIGNOFF_FLAGS="--record -j 5"`: amx_slice SIGNOFF PASS (28 checks);
  amx_top SIGNOFF FAIL (22 checks passed; open as listed: slack, electrical, ir, clocks, goals;
  failed: rtl and levels, above; 11,526 s for the whole target)
- `signoff run signoff/amx_slice.toml --release`: SIGNOFF PASS (29 checks, 5,236 s)
- `signoff run signoff/amx_top.toml -D top_run=amx_top_preeco --release`: SIGNOFF FAIL (24 checks
  passed, 8,308 s, from the same clean clone after two earlier tries were stopped). It fails the
  open items (slack, electrical, ir, clocks, goals) and record, whose power figure was written by
  the whole target's run with the slices counted at 0 W (87.764 mW, where this run reads
  394.02 mW). rtl and levels pass. A release run of the top cannot pass while anything is open.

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
built), `route-top-preeco` (the top routed, then its final stage and GDS before the ECO in
build/flow/amx_top_preeco, run again only when their inputs' content changes; `final-top-preeco`
runs them unconditionally), `fp-check`. Each
stage runs again when the content of its inputs changes (flow/run_stages.py).
Own checks: `make scan-shift`, `fourstate`, `flat-timing`, `metrics`, `hold-report`, each with a
`-reject` target that must fail on a bad input. Hand-off: `make views` (`views-reject`) writes GDS,
LEF, Liberty per mode and corner, netlists, SPEF, integrator SDC and a copy of the database of each
level under build/views (`TOP_RUN` names another top work folder). `make signoff` builds both levels
from the committed files and runs the whole sign-off of each; `make -j2 signoff` runs the two side
by side, and `SIGNOFF_FLAGS` passes options such as `--record -j 5` to both (the tool refuses
`--release` with `--record`). The top is judged on its routed database before the ECO
(`TOP_SIGNOFF=preeco`, the default, since the ECO does not route); `TOP_SIGNOFF=eco` judges the
database after the ECO. A release run per level: `signoff run signoff/amx_slice.toml --release` and
`signoff run signoff/amx_top.toml -D top_run=amx_top_preeco --release`, each with an `--out` of its
own when it runs beside `make signoff`.
