// A bench of the RTL's scan outputs. The interface specification, section Top ports, ties every
// scan output of the RTL to 0, and the flow stitches the chains after placement, so that in the
// routed netlist each scan output is the last register of its chain. The main bench also runs on
// that netlist and cannot hold these outputs to a value. This bench, which sign-off runs on the
// RTL in its coverage and mutants checks, holds test_so_top and test_so_slc at 0 in every half
// cycle of every clock, in functional mode and in shift mode, while the scan inputs, scan enable
// and resets move.
module amx_scan_ports_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import amx_bench_pkg::*;

  `include "amx_top_ports.svh"

  amx_top dut (.*);

  real period_ns;
  string test_name;
  bit judging;
  int checks;
  int functional_checks;
  int shift_checks;

  // clocks at their rates in the specification; scan_clk runs throughout
  initial begin
    fab_clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) fab_clk = ~fab_clk;
  end

  for (genvar i = 0; i < 8; i++) begin : g_pc_clk
    initial begin
      pc_clk[i] = 1'b0;
      #(0.05 * i);
      forever #0.625 pc_clk[i] = ~pc_clk[i];
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #0.3;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  initial begin
    scan_clk = 1'b0;
    #1.7;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Every half cycle of each clock, the scan outputs must read 0, neither 1 nor unknown.
  task automatic check_scan_outputs(string edge_name);
    if (!judging)
      return;
    checks++;
    if (test_mode)
      shift_checks++;
    else
      functional_checks++;
    if (test_so_top !== '0)
      bench_fail($sformatf("test_so_top reads %b at %s, test_mode %b test_se %b, against 0 in RTL",
                           test_so_top, edge_name, test_mode, test_se));
    if (test_so_slc !== '0)
      bench_fail($sformatf("test_so_slc reads %h at %s, test_mode %b test_se %b, against 0 in RTL",
                           test_so_slc, edge_name, test_mode, test_se));
  endtask

  always @(fab_clk)
    check_scan_outputs("a fab_clk edge");

  always @(pc_clk)
    check_scan_outputs("a pc_clk edge");

  always @(cfg_clk)
    check_scan_outputs("a cfg_clk edge");

  always @(scan_clk)
    check_scan_outputs("a scan_clk edge");

  // new scan data at every falling scan_clk edge, in both modes
  always @(negedge scan_clk) begin
    test_si_top <= 8'($urandom());
    test_si_slc <= {$urandom(), $urandom()};
  end

  // run time limit
  initial begin
    #20000.0;
    bench_fail("watchdog: the run did not finish within 20 us");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    fab_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    pc_rst_n = '0;
    test_mode = 1'b0;
    test_se = 1'b0;
    test_si_top = '0;
    test_si_slc = '0;
    cl_valid = '0;
    cl_cmd = '0;
    sch_credit = '0;
    sch_rtr_valid = '0;
    sch_rtr_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    judging = 1'b0;
    checks = 0;
    functional_checks = 0;
    shift_checks = 0;

    if ($value$plusargs("test=%s", test_name) && test_name != "scan_ports")
      bench_fail($sformatf("unknown test %s", test_name));

    // functional mode, test_se low: resets held, then released
    repeat (2) @(negedge cfg_clk);
    judging = 1'b1;
    repeat (2) @(negedge cfg_clk);
    fab_rst_n = 1'b1;
    pc_rst_n = '1;
    cfg_rst_n = 1'b1;
    repeat (20) @(negedge scan_clk);

    // shift mode: test_mode changes only while the resets are asserted
    @(negedge scan_clk);
    fab_rst_n = 1'b0;
    pc_rst_n = '0;
    cfg_rst_n = 1'b0;
    @(negedge scan_clk);
    test_mode = 1'b1;
    test_se = 1'b1;
    repeat (4) @(negedge scan_clk);
    fab_rst_n = 1'b1;
    pc_rst_n = '1;
    cfg_rst_n = 1'b1;
    // shift, one capture cycle with test_se low, shift again
    repeat (40) @(negedge scan_clk);
    test_se = 1'b0;
    @(negedge scan_clk);
    test_se = 1'b1;
    repeat (40) @(negedge scan_clk);

    // back to functional mode under reset
    fab_rst_n = 1'b0;
    pc_rst_n = '0;
    cfg_rst_n = 1'b0;
    @(negedge scan_clk);
    test_se = 1'b0;
    test_mode = 1'b0;
    @(negedge scan_clk);
    fab_rst_n = 1'b1;
    pc_rst_n = '1;
    cfg_rst_n = 1'b1;
    repeat (10) @(negedge scan_clk);
    judging = 1'b0;

    // a bench that sampled the outputs in neither mode has tested nothing
    if (functional_checks < 1000 || shift_checks < 1000)
      bench_fail($sformatf("only %0d functional and %0d shift samples of the scan outputs",
                           functional_checks, shift_checks));
    $display("note: scan outputs sampled %0d times, %0d in functional mode and %0d in shift mode",
             checks, functional_checks, shift_checks);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks", failures);
    $finish;
  end

endmodule
