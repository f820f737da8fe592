scan-ports-1: a bench of the RTL's scan outputs
===============================================

The interface specification, section Top ports, says that in RTL the scan outputs are tied to 0 and
that the flow stitches the chains. A one-line fault that ties test_so_top to 1 in rtl/top/amx_top.sv
passed every test of ``make ci`` at 32b2528: the main bench (tb/amx_tb.sv) never compared a scan
output with a value.

The main bench cannot take that comparison. Sign-off's gate simulation runs every run of the main
bench on the synthesized netlist and on the routed one too, and in the routed netlist each scan
output is driven by the last register of its chain, not by 0. So a bench of its own,
tb/amx_scan_ports_tb.sv (run scan_ports), holds test_so_top and test_so_slc at 0 with ``!==`` at
every edge of fab_clk, of each pc_clk, of cfg_clk and of scan_clk: first in functional mode
(test_mode and test_se low) through a reset and 20 scan_clk cycles after it, then in shift mode (test_mode
set under reset, test_se high, resets released, 40 shift cycles, one capture cycle with test_se
low, 40 more), then back in functional mode. New random scan inputs arrive at every falling scan_clk
edge. The run fails if it took fewer than 1,000 samples in either mode. signoff/amx_top.toml names it
as an extra bench.

What was run
------------

- The bench alone under Verilator 5.046 (outside sign-off, with the cell models that sign-off's bench
  check wrote), on the RTL of 32b2528 and on two copies with one line changed:

  ::

     RTL as committed:     note: scan outputs sampled 18262 times, 5190 in functional mode and 13072 in shift mode
                           BENCH PASS
     amx_top.sv line 113,  BENCH FAIL test_so_top reads 11111111 at a pc_clk edge, test_mode 0 test_se 0,
     test_so_top = '1:       against 0 in RTL (20.300 ns)
     amx_slice.sv line 34, BENCH FAIL test_so_slc reads ffffffffffffffff at a pc_clk edge, test_mode 0 test_se 0,
     test_so = '1:           against 0 in RTL (20.300 ns)

  The run takes about 2 s of simulation.

- ``signoff run signoff/amx_top.toml --only design,bench,coverage,mutants -j 4`` on a copy of the
  tree with test_so_top tied to 1: bench passes (25 of 25; the main bench's twelve runs), coverage and
  mutants fail on the new run:

  ::

     PASS  bench        25 of 25 items passed, 182 s
     ERROR coverage     1 of 2 items passed, 174 s
             error run: run test=scan_ports of amx_scan_ports_tb does not pass: BENCH FAIL test_so_top reads
             11111111 at a pc_clk edge, test_mode 0 test_se 0, against 0 in RTL (20.300 ns)
     ERROR mutants      0 of 1 items passed, 347 s
             error run: with no mutant on, run test=scan_ports of amx_scan_ports_tb does not pass on the RTL
             as Yosys reads it: BENCH FAIL test_so_top reads 11111111 ...

  ``make ci`` runs these checks (``make mutants``), so it now fails on that fault.

- ``signoff run signoff/amx_top.toml --only design,coverage -j 4`` on a copy with the slice's test_so
  tied to 1 (rtl/slice/amx_slice.sv, line 34): coverage fails on the new run.

  ::

     ERROR coverage     1 of 2 items passed, 93 s
             error run: run test=scan_ports of amx_scan_ports_tb does not pass: BENCH FAIL test_so_slc reads
             ffffffffffffffff at a pc_clk edge, test_mode 0 test_se 0, against 0 in RTL (20.300 ns)

- ``signoff run signoff/amx_top.toml --only design,coverage,mutants -j 4`` on the tree as committed:
  design, coverage and mutants pass. Lines 99.7% (700 of 702), branches 99.6% (244 of 245), mutants
  30 of 30 and 20 of 20, with the same figures by the main bench alone. After this run the bench's
  header comment was reworded and the port declarations of both benches moved to
  tb/amx_top_ports.svh. ``.ci/run`` on a clean clone of that commit (e94a0b5) gave the same: bench
  25 of 25, coverage 700 of 702 lines and 244 of 245 branches, mutants 30 of 30 and 20 of 20, and
  ``make ci`` ended with rc 0. The slice's ``--only design,bench`` passes with the shared
  declarations (bench 16 of 16).

- ``signoff run signoff/amx_top.toml --only design,bench``: the bench check runs only the main
  bench's twelve runs (25 items, as before).

- ``signoff run signoff/amx_top.toml --only gatesim -j 4`` with the placed slice's views of CI's
  early check: on the synthesized top the gate simulation ran the main bench's twelve runs from three
  random starts and from all ones (48 runs, all passed) and not the new bench. The routed netlist
  was not at hand on this machine (no routed top after the machine was replaced), so that half of
  the check failed on the missing database and was not seen.

What it does not cover
----------------------

- A release run counts only the main bench for coverage and mutants, so there the fault is not
  caught.
- The slice level's own coverage and mutants checks (signoff/amx_slice.toml) run the main bench
  alone. The slice's tie is caught only through test_so_slc at the top, by the top's checks, which
  ``make ci`` runs.
- The scan chains themselves are checked on the routed databases by the scan shift simulation
  (``make scan-shift``), not by this bench.
