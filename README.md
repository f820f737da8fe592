# Kirkland-AMX

Kirkland-AMX is the pseudo-channel address-match crossbar of an HBM3 controller front end, in ASAP7
at 1.0 GHz. Eight client ports deliver 46-bit commands, each is hashed to one of eight pseudo-channels
and passed through an 8x8 crossbar to that channel's match slice. The slice checks it against its
pending-read and pending-write tables (four 64x64 SRAMs), flags read-after-write, merges repeated
reads and overlapping writes, and sends it over a 72-bit credit link on its own pc_clk. Every
command is acknowledged to its port in order. The block has two levels: the top (amx_top, with eight
32x46 SRAM FIFOs) and one hardened slice (amx_slice) placed eight times.

<img src="runs/top-route-8-routed.png" alt="The routed top (top-route-8), wires on M2 to M7" width="720">

The design is **not signed off**. Both levels were built again from the committed files on a new
build machine (top-route-8). The slice, built from the changed RTL on its frozen outline with its
scan chains stitched again in clock-leaf order, repeats slice-route-7 exactly and passes its whole
sign-off. The top, whose global route now repairs slew with the ECO's margins, is routed with zero
router violations. One M4 spacing spot that the top's sign-off found there, where the flow's router
had counted none, is gone since 185 nets are routed again on the routed database (route-fix-1), and
the top's routing and drc checks pass. Its sign-off on that database before any ECO fails on setup
(-231.1 ps at SS), hold (-24.1 ps at FF), slew (55 pins at SS, 206 before the margins), the port
registers' clock spread and clock slew, and throughput, each on the pending list. Its static drop
(2.05% / 1.71%), its capacitance and its hold buffers (5.52%) meet their limits. The top's ECO, which repairs both modes
at both corners on the extraction, has not finished its detailed routing on any top (top-route-5 to
top-route-7) and was not run on this one. Release 1.0 (tag v1.0) hands off the earlier routed top of
top-route-5 before its ECO; the release section below gives its verdicts. After the freeze the
slice's RTL changed for throughput and two review findings (the specification, section RTL freeze):
a read into a read bucket full of other addresses goes without a table entry, the slice's unused
merged acknowledge bit is gone, and generations restart at 0 on a link reset.

Frozen outlines: slice 60.048 x 140.94 um (8,463.2 um2), top 577.584 x 208.44 um (120,391.6 um2,
2.77:1), both within the specification's die-area goals.

## Targets and results

Each figure names the run that gave it; the records are in runs/ and the run table in
runs/index.rst. The top's routed figures come from top-route-8 (every stage with the flow files of
5c75da3) and route-fix-1: its routed database before any ECO with the nets of
flow/amx_top/reroute.txt routed again (build/flow/amx_top_preeco, `make route-top-preeco` with the
files of 7ecbed7) and its sign-off (`signoff run signoff/amx_top.toml -D top_run=amx_top_preeco -j 10
--record`, which wrote runs/signoff.csv). hold-buffers, metrics-6, scan-shift-8 and flat-timing-7 are
on top-route-8's database before the reroute, and views-4 on route-fix-1's. Rows that name top-route-5
(release 1.0) or top-route-3 (frozen RTL) say so. The slice's figures come from slice-route-7 (the
flow files of 90ad124, SIGNOFF PASS), which the rebuild of top-route-8 repeats with the same figures
(`make signoff-amx_slice SIGNOFF_FLAGS="-j 4 --record"`, SIGNOFF PASS). The rows are judged against
the current locked limits (top cells 120,000, static drop 2.4% top and 0.6% slice, die-area goals).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, linear 32-byte streams, 30% writes, lowest of 1,024 offset draws of 3,000 pc_clk cycles (`make workload`) | 6.4 commands per cycle | 6.2059 (missed; another 1,024 draws gave no less; sign-off's own four draws of 800 cycles read 6.3940) | workload-1 at 5948496 |
| Throughput, random addresses | none | 5.4633 commands per cycle | bench-workload at df59f17 |
| Acceptance to acknowledge, uncontended | 13 cycles | 12 (32-byte 11) | bench: latency |
| Slice size | 21,000 cells planned | 20,935 synthesized | slice-route-7 sign-off |
| Top size | 60,000 planned, 120,000 locked | 62,910 synthesized, 57,478 routed | synth-count-1, top-route-3 |
| Line and branch coverage | 90% | passed at both levels, in CI | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30 and 20 of 20 at both levels | bench-workload at df59f17 |
| Scan outputs in RTL | 0 (the interface specification, section Top ports) | 0 in all 18,262 samples over both modes; the scan-output bench fails with test_so_top, or the slice's test_so, tied to 1 | scan-ports-1 |
| Slice setup, SS / TT / FF, extracted | met | +11.4 / +172.1 / +212.5 ps | slice-route-7 |
| Slice hold, SS / TT / FF | met | +31.2 / +16.6 / +8.3 ps | slice-route-7 |
| Slice router markers, DRC, LVS | none | 0 markers, drc and lvs passed | slice-route-7 |
| Slice static IR drop | 0.6% | 0.56% VDD, 0.53% VSS | slice-route-7 |
| Slice fab_clk insertion and skew | 260 ps, 100 ps | 255.5 ps, 37.2 ps | slice-route-7 |
| pc_clk insertion and skew within the slice | 350 ps, 80 ps | 158.5 ps, 15.8 ps | slice-route-7 |
| fab_clk insertion and skew across the hierarchy, SS | 600 ps, 100 ps | top-route-8: 536.2 to 674.3 ps, 138.2 ps over the registers, routed before any ECO (missed; 430.2 to 540.2 ps, 110.0 ps at TT and 374.0 to 466.1 ps, 92.1 ps at FF); 511.8 to 680.0 ps to every sink with the SRAM clock pins (views-4, route-fix-1); 555.1 to 690.8 ps on top-route-7; 562.1 to 650.7 ps, 88.6 ps at the tree stage (top-route-7) | flat-timing-7, views-4, flat-timing-6, top-route-7 |
| Hold-buffer area per level | 8% of cell area | slice 3.14% (7.29% on slice-route-6); top 5.52% (8,769 buffers, all from the tree stage, chains in clock-leaf order), against 10.03% on top-route-5 and 16.33% after top-route-3's ECO | hold-buffers, slice-route-7, top-route-8 |
| SLVT share | 32% of cells | slice 22.0%, top 19.9% | slice-route-7, metrics-6 |
| Slice utilization (floorplan target) | 53% | 52.0% placed, 57.3% routed (missed; 59.4% on slice-route-6, before its chains were stitched again leaf by leaf; 54.9% in a trial without trees below the generation gates, which failed clock slew; 54.83% with those gates as ICGx5, passing every sign-off check but record, in a trial not on main) | CI placement, slice-route-7, slice-cts-3, slice-cts-4 |
| Top channels | at most 12 um | 8.10 to 10.80 um | metrics-6 |
| Top global-route overflow | none | 0 with the FIFOs upright and M6 at its whole capacity (top-route-7 and top-route-8); 147 after thirty rounds with the platform's M6 reserve, 532 to 820 earlier, all over the fourth port FIFO | top-route-8, top-route-5, top-route-1 |
| Top setup, extracted, SS | met | -231.1 ps, 850 endpoints, before any ECO, and cl_ack_tag[1] -25.4 ps against its output budget (missed; -231.8 ps on 848 before the reroute, -222.0 ps on 965 on top-route-7, -211.8 ps on 771 on top-route-5); -155.0 ps after the threshold swaps of top-route-7's stopped ECO, on global routes of the edited nets | route-fix-1, top-route-8, top-route-7 |
| Top hold, extracted, SS / TT / FF | met | before any ECO, func -24.0 / -21.8 / -24.1 ps (5 / 10 / 41 endpoints), shift the same (5 / 10 / 42) (missed; the same before the reroute); -15.2 / -13.3 / -22.5 ps on top-route-7; shift -133.4 / -73.9 / -31.7 ps on top-route-5 before shift mode was timed by domain | route-fix-1, top-route-8, top-route-7, top-route-5 |
| Top slew and capacitance | Liberty limits | before any ECO: 55 pins over 320 ps at SS (worst 445.3 ps in the register file, 442.5 ps before the reroute), 32 at TT and 31 at FF (worst 402.5 ps, window entries' cmd_stored[48] D pins); capacitance passes (missed; 206 / 34 / 29 pins and 1 output at 46.68 fF on top-route-7, before the global route repaired with margins) | route-fix-1, top-route-8, top-route-7 |
| Top port-register clock spread and clock slew | 50 ps, 60 ps at TT | 68.1 ps at SS (8 of 480 over), 135.05 ps at TT on 50 of 11,618 clock pins (missed; 68.0 ps and 135.04 ps before the reroute); 69.2 ps and 133.4 ps on 58 pins on top-route-7, 61.1 ps and 175.8 ps on 28 pins on top-route-5 | route-fix-1, top-route-8, top-route-7, release-1.0 |
| Top static IR drop | 2.4% | 2.05% VDD, 1.71% VSS (passes, as on top-route-7; 4.07% / 7.67% on top-route-5, whose first rails beside the slice row met M5 only in the channels) | top-route-8, ir-band-1 |
| Top LVS and routing | clean | no router markers from the flow; lvs, routing and drc pass with the 185 nets of flow/amx_top/reroute.txt routed again (drc on 244 of the 1,218 windows); before the reroute the sign-off's routing check and drc both found one M4 spacing violation between VDD and a rejoin net | route-fix-1, top-route-8 |
| Scan shift through every chain | all chains | 8 of 8 slice (slice-route-7 as rebuilt), 72 of 72 top (top-route-8 routed, chains in clock-leaf order) | scan-shift-8 |
| Four-state simulation | no unknown after reset | 42 of 42 | fourstate-1 |
| Flat timing across the hierarchy | met | top-route-8 before its ECO and before the reroute: SS setup -289.3 ps (936), func hold -26.9 / -24.6 / -26.3 ps at SS / TT / FF (5 / 11 / 42), shift hold -90.9 / -42.1 / -26.3 ps (595 / 324 / 133; at SS 588 inside the slices, fab_clk into pc_clk D pins) (missed; top-route-7: -291.9 ps setup, -88.8 ps shift hold at SS) | flat-timing-7, flat-timing-6 |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the Murphi models (model/, with
the no-entry read rule and a one-way variant), the RTL of both levels with all 40 SRAMs, the
testbench with its reference model, a bench of the RTL's scan outputs, coverage and mutants at both levels, the constraints of both
levels by mode, and the flow of both levels from synthesis to GDS with scripted ECOs on the routed
databases. Both levels build again from the committed files on a new machine, the slice with the
same figures (top-route-8). The slice passes its whole sign-off on the changed RTL and its frozen
outline (slice-route-7, with 3.14% of hold buffers). The top routes globally without overflow and
in detail with zero router violations (top-route-7, top-route-8), and with the nets of
flow/amx_top/reroute.txt routed again on the routed database its routing and drc checks pass
(route-fix-1). On the routed top the static drop
(2.05% / 1.71% against 2.4%), the capacitance and the hold buffers (5.52% against 8%) meet their
limits, and shift mode is timed by domain, each port group and scan port counted from its own
domain's scan clock (shift-domains-1, top-route-7). The
hand-off targets write every view an integrator needs (`make views`, record views-4 from
route-fix-1) and the hold-buffer report per level (`make hold-report`, record
hold-buffers). The project's own checks run with reject cases: scan shift, the four-state
simulation, flat timing, the metrics, the views and the hold-buffer report.

Open, each with its figure in signoff/pending:

- fab_clk across the hierarchy (600 ps and 100 ps at SS; 536.2 to 674.3 ps, flat-timing-7) and the
  top's setup (-231.1 ps at SS on 850 endpoints, route-fix-1, with one output, cl_ack_tag[1],
  25.4 ps over its budget), port-register spread (68.1 ps against 50) and clock slew (135.05 ps at
  TT on 50 pins, against 60). Four redesigns of the top's tree (top-cts-4 to top-cts-8: gate
  copies per cluster, a lifted H-tree, bounded clusters, a buffered trunk, a bounded tree over the
  clock gates) bring the tree stage to about 562 to 651 ps across the hierarchy, but on the flow's
  global routes the top's registers spread further (606.6 to 704.2 ps on top-route-7, 620.0 to
  788.9 ps on top-cts-8). No single estimated clock wire fits the routed tree: the trunk and
  H-tree route faster than M3 and the hub's own trees slower than the platform's clock wire, with
  three times the estimated spread (top-cts-8). Balancing leaf by leaf on global routes inside the
  flow, and bounding the hub's ungated trees, is what remains. The worst setup path on top-route-8
  runs from a hub window's launch register through the crossbar into slice 7's command input,
  launched at 668.1 ps of clock and captured at the slice's pin at 323.9 ps.
- hold at the top: -24.0 / -21.8 / -24.1 ps at SS / TT / FF in both modes (5 to 42 endpoints, scan
  hops such as a port register into a rejoin tag's scan input), before any ECO (top-route-8 and
  route-fix-1; -15.2 / -13.3 / -22.5 ps on top-route-7). Shift hold was -133.4 ps on top-route-5.
- the top's ECO. Its repairs run (on top-route-7: repair_design with margins, 2,345 threshold
  swaps taking setup on the edited nets' global routes to -155.0 ps, 414 hold buffers in both
  modes), but no ECO has finished its detailed routing. top-route-5's went 48,778 to 3,604
  violations in six iterations with every net rerouted, top-route-6's 17,158 to 3,239 in four with
  the wires kept (design review C6), and top-route-7's stopped on DRT-1231 in its first iteration,
  restarted, and stood at 34,002 after it and 27,621 halfway through the second, when it was
  stopped so that the sign-off run could finish in the session. The router's first pass reroutes far
  more than the 729 edited nets, although the others keep their wires; every net still carries a
  guide from the incremental global route, and whether that is the cause was not read. The ECO was
  not run on top-route-8. A router session that opens the routed top stops on DRT-1231 at a
  scan-enable pin of a hub window whose net keeps its wires, with no edit at all (route-fix-1); the
  reroute gets past it by routing the windows' scan-enable nets again, and the ECO's routing, which
  stopped on such a pin on top-route-7, does not do so yet.
- the top's slew: 55 pins over 320 ps at SS (worst 445.3 ps in the register file), 32 at TT and 31
  at FF (worst the D pins of window entries' cmd_stored[48], 402.5 ps), before any ECO
  (route-fix-1; 442.5 ps and 402.2 ps on top-route-8). The global route's repair now takes the ECO's margins, which took the SS count from
  206 and cleared the one capacitance miss of top-route-7. The pins over at TT and FF were not read
  further.
- flat timing across the routed hierarchy (flat-timing-7, top-route-8 before any ECO and before the
  reroute): setup -289.3 ps at SS (936 endpoints), func hold -26.9 / -24.6 / -26.3 ps at SS / TT /
  FF, and shift hold -90.9 / -42.1 / -26.3 ps, at SS 588 of the 595 misses inside the slices on the
  link transmitter's pc_clk D pins fed from fab_clk registers (design review C2)
- the slice's utilization, 57.3% routed against the floorplan's 53% (at most 55%). Its chains are
  now stitched again leaf by leaf after the tree, which took its hold buffers from 7.29% to 3.14%
  and its utilization from 59.4% (slice-cts-2, slice-route-7). What remains over 55% (193 um2) is
  mostly the register clock tree, 1,199 BUFx12 of its 1,320 buffers, and timing repair. Of three
  trials on that tree (slice-cts-3), leaving the 256 generation gates to drive their eight registers
  each takes the slice to 54.9%, but the gates' clock slew (113.75 ps at TT against 60) fails its
  sign-off and their registers reach 281.2 ps against the slice's 260 ps share, so it is not kept.
  With those gates swapped to ICGx5 before the tree and slew repaired on the extraction in the ECO
  (slice-cts-4, a worktree trial), the slice reads 54.83% and its sign-off passes every check but
  record, whose cell area and wire length moved (clock slew 30.96 ps at TT, setup +10.8 ps). It is
  not on main: the top must be built again from its tree stage against its views, which did not fit
  in the session, and its generation registers still reach 277.2 ps against the 260 ps share
- throughput (6.2059 against 6.4, the lowest of 1,024 draws at 30% writes, workload-1): writes into
  full write buckets still replay and stall a slice, and with it every port's rejoin slots
  (runs/bench-workload.rst). The rate falls as the write share rises, to 5.9355 in the worst of 256
  draws with half writes (workload-1). `make workload` runs the case and fails until the goal is
  met. A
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
  the placed slice (make early-slice-views), so the SDC was left as it is
- flat timing (flat-timing-7) ran on top-route-8's database before the reroute of route-fix-1,
  whose 185 rerouted nets it does not see; the views (views-4) are of route-fix-1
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

Release 1.0 (tag v1.0) hands off the routed slice of slice-route-6 and the routed top of top-route-5
before its ECO (the work folders build/flow/amx_slice and build/flow/amx_top_preeco, which now hold
slice-route-7 and top-route-8), with their views (views-2), the hold-buffer report (hold-buffers as
of the tag) and the integration notes (doc/integration.rst). The slice is signed off; the top is
not, and every item open then stays open with its figure and cause in signoff/pending. Its sign-off,
from a clean checkout of 255bd4c (the commits after it up to the release change records, docs, the
pending list's wording and, in the Makefile, only the order of the two sign-off runs;
runs/release-1.0.rst):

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
| tb/ | the top-level testbench, reference model and scheduler model, and a bench of the RTL's scan outputs |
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
`signoff run --only lock,design,bench,coverage,mutants` (coverage and mutants also run the bench of
the RTL's scan outputs, tb/amx_scan_ports_tb.sv, which holds them at 0), places the slice and fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
holds the placed slice to the floorplan and scan plan with flow/check_floorplan.py (and shows that
check rejecting tests/cases/fp_check_signal_m6.mk), runs `signoff run --early` on the placed slice
and on the synthesized top, and runs the four-state simulation and its reject case. `.ci/run`
installs what it needs and calls it.

Flow targets: `make synth-slice`, `place-slice`, `cts-slice`, `route-slice`, `views-slice`,
`synth-top`, `place-top`, `cts-top`, `route-top` (`make -o views-slice route-top` keeps the slice as
built), `route-top-preeco` (the top routed, then the nets of flow/amx_top/reroute.txt routed
again, its final stage and GDS before the ECO in build/flow/amx_top_preeco, run again only when their inputs' content changes; `final-top-preeco`
runs them unconditionally), `fp-check`. Each
stage runs again when the content of its inputs changes (flow/run_stages.py).
Throughput: `make -j6 workload` runs the bench's workload test at run seeds 1 to 32, 32 draws of
3,000 pc_clk cycles each with 30% writes (`WORKLOAD_SEEDS` and `WORKLOAD_WRITES` change them),
prints the lowest draw and fails below the goal of 6.4, as it does now (workload-1). It takes about
80 minutes of simulation and stays outside CI.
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
