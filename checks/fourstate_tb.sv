`timescale 1ns/1ps
module fourstate_tb;

  localparam int CONTROLS = 42;
  localparam int RESET_CFG_CYCLES = 22;
  localparam int IDLE_CYCLES = 300;
  localparam int COMMAND_CYCLES = 300;
  localparam int KNOWN_FROM = 0;

  logic fab_clk;
  logic fab_rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic scan_clk;
  logic [7:0] pc_clk;
  logic [7:0] pc_rst_n;
  logic test_mode;
  logic test_se;
  logic [7:0] test_si_top;
  wire [7:0] test_so_top;
  logic [63:0] test_si_slc;
  wire [63:0] test_so_slc;
  logic [7:0] cl_valid;
  logic [367:0] cl_cmd;
  wire [7:0] cl_ready;
  wire [7:0] cl_ack_valid;
  wire [63:0] cl_ack_tag;
  wire [15:0] cl_ack_status;
  wire [7:0] sch_cmd_valid;
  wire [575:0] sch_cmd_data;
  logic [7:0] sch_credit;
  logic [7:0] sch_rtr_valid;
  logic [127:0] sch_rtr_data;
  wire [7:0] sch_rtr_ready;
  wire [7:0] sch_link_up;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_error;

  amx_top dut (
    .fab_clk(fab_clk), .fab_rst_n(fab_rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .scan_clk(scan_clk), .pc_clk(pc_clk), .pc_rst_n(pc_rst_n),
    .test_mode(test_mode), .test_se(test_se),
    .test_si_top(test_si_top), .test_so_top(test_so_top), .test_si_slc(test_si_slc), .test_so_slc(test_so_slc),
    .cl_valid(cl_valid), .cl_cmd(cl_cmd), .cl_ready(cl_ready),
    .cl_ack_valid(cl_ack_valid), .cl_ack_tag(cl_ack_tag), .cl_ack_status(cl_ack_status),
    .sch_cmd_valid(sch_cmd_valid), .sch_cmd_data(sch_cmd_data), .sch_credit(sch_credit),
    .sch_rtr_valid(sch_rtr_valid), .sch_rtr_data(sch_rtr_data), .sch_rtr_ready(sch_rtr_ready),
    .sch_link_up(sch_link_up),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error)
  );

  wire [CONTROLS-1:0] control = {reg_error, reg_ack, sch_link_up, sch_rtr_ready, sch_cmd_valid, cl_ack_valid, cl_ready};

  function automatic string control_name(int index);
    if (index < 8) return $sformatf("cl_ready[%0d]", index);
    if (index < 16) return $sformatf("cl_ack_valid[%0d]", index - 8);
    if (index < 24) return $sformatf("sch_cmd_valid[%0d]", index - 16);
    if (index < 32) return $sformatf("sch_rtr_ready[%0d]", index - 24);
    if (index < 40) return $sformatf("sch_link_up[%0d]", index - 32);
    if (index == 40) return "reg_ack";
    return "reg_error";
  endfunction

  // clocks with the testbench's periods and phases
  initial begin
    fab_clk = 1'b0;
    forever #0.5 fab_clk = ~fab_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #0.3;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  for (genvar i = 0; i < 8; i++) begin : g_pc_clock
    initial begin
      pc_clk[i] = 1'b0;
      #(0.11 + 0.137 * i);
      forever #0.625 pc_clk[i] = ~pc_clk[i];
    end
  end

  // unknown tracking, in fab_clk cycles counted from the reset release
  int cycle;
  int release_cycle;
  int last_unknown [CONTROLS];
  bit released;
  int late_unknown;
  int late_cycle;
  int late_index;

  initial begin
    cycle = 0;
    released = 0;
    late_unknown = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      last_unknown[i] = 0;
    end
  end

  always @(negedge fab_clk) begin
    cycle++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        last_unknown[i] = cycle;
      end
    end
  end

  // catches an unknown between samples as well
  always @(control) begin
    if (released && cycle - release_cycle >= KNOWN_FROM) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (late_unknown == 0) begin
            late_cycle = cycle - release_cycle;
            late_index = i;
          end
          late_unknown++;
        end
      end
    end
  end

  // scheduler: a credit back for every command, no retires
  for (genvar i = 0; i < 8; i++) begin : g_scheduler
    always @(negedge pc_clk[i]) begin
      sch_credit[i] <= sch_cmd_valid[i] === 1'b1;
    end
  end

  int commands_sent;
  int acks_seen;
  int link_commands;

  always @(posedge fab_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (cl_ack_valid[p] === 1'b1) begin
        acks_seen++;
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_link_count
    always @(posedge pc_clk[i]) begin
      if (sch_cmd_valid[i] === 1'b1) begin
        link_commands++;
      end
    end
  end

  // one command on a port, held until cl_ready takes it
  task automatic send(int port, bit write, logic [35:0] address, logic [7:0] tag);
    int waited;
    @(negedge fab_clk);
    cl_valid[port] = 1'b1;
    cl_cmd[46 * port +: 46] = {write, 1'b0, tag, address};
    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (cl_ready[port] !== 1'b1 && waited < 100);
    @(negedge fab_clk);
    cl_valid[port] = 1'b0;
    if (waited < 100) begin
      commands_sent++;
    end
  endtask

  bit start_commands;

  for (genvar i = 0; i < 8; i++) begin : g_client
    initial begin
      wait (start_commands);
      send(i, 1'b1, 36'h100 * i + 36'h40, 8'(2 * i));
      send(i, 1'b0, 36'h100 * i + 36'h82, 8'(2 * i + 1));
    end
  end

  string held;
  int waited;

  initial begin
    if (!$value$plusargs("hold_reset=%s", held)) begin
      held = "";
    end
    scan_clk = 1'b0;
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
    commands_sent = 0;
    start_commands = 1'b0;
    acks_seen = 0;
    link_commands = 0;

    // A case may leave one reset high throughout, which must show as unknown outputs.
    fab_rst_n = held == "fab_rst_n";
    cfg_rst_n = held == "cfg_rst_n";
    pc_rst_n = '0;
    if (held != "" && held != "fab_rst_n" && held != "cfg_rst_n") begin
      $display("FOURSTATE FAIL unknown reset %s", held);
      $finish;
    end
    if (held != "") begin
      $display("reset %s is never asserted", held);
    end

    repeat (RESET_CFG_CYCLES) @(negedge cfg_clk);
    fab_rst_n = 1'b1;
    pc_rst_n = '1;
    cfg_rst_n = 1'b1;
    release_cycle = cycle;
    released = 1;

    repeat (IDLE_CYCLES) @(negedge fab_clk);

    // a register read, four-phase
    @(negedge cfg_clk);
    reg_addr = 16'h000;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 50) begin
      @(negedge cfg_clk);
      waited++;
    end
    $display("register read CTRL: reg_ack %b after %0d cfg_clk cycles, reg_rdata %h, reg_error %b",
             reg_ack, waited, reg_rdata, reg_error);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 50) begin
      @(negedge cfg_clk);
      waited++;
    end

    // a read and a write on every port, each to its own address
    start_commands = 1'b1;
    repeat (COMMAND_CYCLES) @(negedge fab_clk);

    report();
    $finish;
  end

  task automatic report();
    int failed;
    int first_known;
    failed = 0;
    $display("%-18s %s", "output", "known from fab_clk cycle (0 = reset release)");
    for (int i = 0; i < CONTROLS; i++) begin
      first_known = last_unknown[i] + 1 - release_cycle;
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        $display("%-18s never  FAIL", control_name(i));
      end else begin
        $display("%-18s %0d%s", control_name(i), first_known, first_known > KNOWN_FROM ? "  FAIL" : "");
      end
      if (first_known > KNOWN_FROM) begin
        failed++;
      end
    end
    $display("commands sent %0d, link commands %0d, acknowledges %0d", commands_sent, link_commands, acks_seen);
    $display("simulated %0d fab_clk cycles after release", cycle - release_cycle);
    if (late_unknown > 0) begin
      $display("%s unknown in fab_clk cycle %0d after release", control_name(late_index), late_cycle);
      failed++;
    end
    if (commands_sent != 16 || acks_seen != commands_sent || link_commands != commands_sent) begin
      $display("not every command was accepted, sent on its link and acknowledged");
      failed++;
    end
    if (failed == 0) begin
      $display("FOURSTATE PASS: %0d control outputs known from fab_clk cycle %0d after release", CONTROLS, KNOWN_FROM);
    end else begin
      $display("FOURSTATE FAIL: %0d failures", failed);
    end
  endtask

endmodule
