module amx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import amx_pkg::*;
  import amx_bench_pkg::*;
  import amx_scheduler_pkg::*;
  import amx_ref_pkg::*;

  `include "amx_top_ports.svh"

  amx_top dut (.*);

  // the clocks the design runs on: scan_clk everywhere while test_mode is 1
  logic fab_tick;
  logic cfg_tick;
  logic [7:0] pc_tick;

  assign fab_tick = test_mode ? scan_clk : fab_clk;
  assign cfg_tick = test_mode ? scan_clk : cfg_clk;

  typedef struct packed {
    logic [45:0] cmd;
    logic [31:0] not_before;
    logic [3:0] kind;
  } stimulus_t;

  localparam logic [15:0] REG_CTRL = 16'h000;
  localparam logic [15:0] REG_STATUS = 16'h004;
  localparam int IN_FLIGHT_LIMIT = SLOTS + PORT_FIFO_DEPTH + 2;

  string test_name;
  real period_ns;
  bit judging;
  longint fab_cycle;
  longint pc_cycle[NUM_SLICES];
  longint pc_sampled[NUM_SLICES];
  realtime pc_rise[NUM_SLICES];
  longint last_progress_cycle;

  amx_ref_model model;
  amx_link_model links[NUM_SLICES];

  stimulus_t stimulus[NUM_PORTS][$];
  logic [45:0] drive_cmd[NUM_PORTS];
  logic [7:0] next_tag[NUM_PORTS];
  longint accepts[NUM_PORTS];
  longint ack_count[NUM_PORTS];
  longint stalled_cycles[NUM_PORTS];
  int fab_reset_cycles;
  int cfg_reset_cycles;

  longint link_commands[NUM_SLICES];
  longint window_start[NUM_SLICES];
  longint window_count[NUM_SLICES];
  int window_length;
  int avoid_bucket[NUM_SLICES];

  // clocks
  initial begin
    fab_clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) fab_clk = ~fab_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #0.3;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // test_mode only changes while the resets are asserted, so it is set here at time 0
  initial begin
    scan_clk = 1'b0;
    test_mode = 1'b0;
    test_se = 1'b0;
    test_si_top = '0;
    test_si_slc = '0;
    if ($test$plusargs("test=scan_clock")) begin
      test_mode = 1'b1;
      forever #5.0 scan_clk = ~scan_clk;
    end
  end

  // link-up order
  // The fab end's flops first run at the third fab clock edge with both raw resets high, two edges
  // after its reset synchronizer, and that edge launches its report of the release. The report passes
  // two pc clock synchronizer flops before the sch_link_up flop takes it, so sch_link_up may first be
  // high after the third pc clock edge that follows.
  int fab_edges_released[NUM_SLICES];
  realtime fab_end_release[NUM_SLICES];

  always @(posedge fab_tick) begin
    fab_cycle++;
    for (int i = 0; i < NUM_SLICES; i++)
      if (!fab_rst_n || !pc_rst_n[i])
        fab_edges_released[i] = 0;
      else if (fab_edges_released[i] < 3) begin
        fab_edges_released[i]++;
        fab_end_release[i] = $realtime;
      end
  end

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_port
    assign cl_cmd[CMD_W * i +: CMD_W] = drive_cmd[i];
  end

  // scheduler side of each link
  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_link
    logic clock;
    logic tick;
    logic credit;
    logic rtr_valid;
    logic [15:0] rtr_data;
    int reset_cycles;
    longint edge_index;
    amx_link_command command;
    amx_link_command retire;
    int pc_edges_after;
    bit was_up;

    // each pc_clk gets its own phase
    initial begin
      clock = 1'b0;
      credit = 1'b0;
      rtr_valid = 1'b0;
      rtr_data = '0;
      reset_cycles = 0;
      pc_edges_after = 0;
      was_up = 0;
      #(0.11 + 0.137 * i);
      forever #0.625 clock = ~clock;
    end

    assign pc_clk[i] = clock;
    assign tick = test_mode ? scan_clk : clock;
    assign pc_tick[i] = tick;
    assign sch_credit[i] = credit;
    assign sch_rtr_valid[i] = rtr_valid;
    assign sch_rtr_data[RETIRE_W * i +: RETIRE_W] = rtr_data;

    always @(posedge tick) begin
      pc_cycle[i]++;
      pc_rise[i] = $realtime;
    end

    always @(negedge tick) begin
      edge_index = pc_cycle[i] + 1;
      pc_sampled[i] = edge_index;
      if (fab_edges_released[i] < 3)
        pc_edges_after = 0;
      else if (pc_edges_after < 3 && pc_rise[i] > fab_end_release[i])
        pc_edges_after++;
      if (judging && sch_link_up[i] === 1'b1 && !was_up && pc_edges_after < 3)
        bench_fail($sformatf("link %0d: sch_link_up rose %0d pc clock edges after the fab end left reset, at least 3 expected",
                             i, pc_edges_after));
      was_up = sch_link_up[i] === 1'b1;
      reset_cycles = (!pc_rst_n[i] || !fab_rst_n) ? reset_cycles + 1 : 0;
      if (judging && $isunknown({sch_link_up[i], sch_cmd_valid[i], sch_rtr_ready[i]}))
        bench_fail($sformatf("link %0d: unknown value on sch_link_up, sch_cmd_valid or sch_rtr_ready", i));
      if (judging && reset_cycles >= 6 && (sch_link_up[i] || sch_cmd_valid[i] || sch_rtr_ready[i]))
        bench_fail($sformatf("link %0d: sch_link_up %0b, sch_cmd_valid %0b, sch_rtr_ready %0b while the pc end is in reset",
                             i, sch_link_up[i], sch_cmd_valid[i], sch_rtr_ready[i]));

      if (!judging || sch_link_up[i] !== 1'b1) begin
        if (judging && sch_cmd_valid[i] === 1'b1 && reset_cycles < 6)
          bench_fail($sformatf("link %0d: sch_cmd_valid high while sch_link_up is low (pc cycle %0d)", i, edge_index));
        links[i].go_down();
        model.link_state(i, 1'b0, fab_cycle);
        credit = 1'b0;
        rtr_valid = 1'b0;
        rtr_data = 16'($urandom());
      end
      else begin
        links[i].come_up();
        model.link_state(i, 1'b1, fab_cycle);

        if (sch_cmd_valid[i] === 1'b1) begin
          command = links[i].command(sch_cmd_data[EGRESS_W * i +: EGRESS_W], edge_index);
          model.link_command(i, command);
          links[i].settled_check(command);
          link_commands[i]++;
          if (edge_index >= window_start[i] && edge_index < window_start[i] + window_length)
            window_count[i]++;
        end

        retire = links[i].next_retire(edge_index);
        if (retire != null) begin
          rtr_valid = 1'b1;
          rtr_data = retire.retire_word();
          if (sch_rtr_ready[i] === 1'b1)
            links[i].retire_done(fab_cycle);
        end
        else begin
          rtr_valid = 1'b0;
          rtr_data = 16'($urandom());
        end

        credit = links[i].credit_pulse(edge_index);
      end
    end
  end

  // clients and acknowledges
  // drive and sample on the falling edge: every output is a flop on the rising edge, so the value seen here is the
  // one that edge samples, and no input races the clock muxes inside the design
  always @(negedge fab_tick) begin
    longint edge_index;
    edge_index = fab_cycle + 1;
    fab_reset_cycles = fab_rst_n ? 0 : fab_reset_cycles + 1;

    if (judging && $isunknown({cl_ready, cl_ack_valid}))
      bench_fail("unknown value on cl_ready or cl_ack_valid");
    if (judging && fab_reset_cycles >= 5 && (cl_ready != 0 || cl_ack_valid != 0))
      bench_fail($sformatf("cl_ready %02h, cl_ack_valid %02h during fab reset", cl_ready, cl_ack_valid));

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (fab_rst_n && stimulus[p].size() != 0 && stimulus[p][0].not_before <= edge_index) begin
        cl_valid[p] = 1'b1;
        drive_cmd[p] = stimulus[p][0].cmd;
        if (cl_ready[p] === 1'b1) begin
          void'(model.accept(p, stimulus[p][0].cmd, edge_index, int'(stimulus[p][0].kind)));
          accepts[p]++;
          void'(stimulus[p].pop_front());
        end
        else
          stalled_cycles[p]++;
      end
      else begin
        cl_valid[p] = 1'b0;
        drive_cmd[p] = 46'({$urandom(), $urandom()});
      end
    end

    for (int p = 0; p < NUM_PORTS; p++)
      if (judging && cl_ack_valid[p] === 1'b1) begin
        model.acknowledge(p, cl_ack_tag[TAG_W * p +: TAG_W], cl_ack_status[2 * p +: 2], edge_index);
        ack_count[p]++;
        last_progress_cycle = edge_index;
      end
    for (int p = 0; p < NUM_PORTS; p++)
      if (model.in_flight(p) > IN_FLIGHT_LIMIT)
        bench_fail($sformatf("port %0d: %0d commands accepted and not acknowledged, more than rejoin slots and FIFO hold",
                             p, model.in_flight(p)));

    if (model.all_acked())
      last_progress_cycle = edge_index;
    if (judging && edge_index - last_progress_cycle > 3000) begin
      bench_fail("no acknowledge for 3000 cycles with commands outstanding");
      finish_run(0);
    end
  end

  // register port monitor
  always @(negedge cfg_tick) begin
    cfg_reset_cycles = cfg_rst_n ? 0 : cfg_reset_cycles + 1;
    if (judging && $isunknown({reg_ack, reg_error}))
      bench_fail("unknown value on reg_ack or reg_error");
    if (judging && cfg_reset_cycles >= 5 && reg_ack)
      bench_fail("reg_ack high during cfg reset");
  end

  // on scan_clk every output is a flop of the rising edge, so none may move across a falling edge
  function automatic logic [74:0] link_outputs(int i);
    return {sch_cmd_valid[i], sch_rtr_ready[i], sch_link_up[i], sch_cmd_data[EGRESS_W * i +: EGRESS_W]};
  endfunction

  always begin
    logic [NUM_PORTS * 13 - 1:0] client_before;
    logic [74:0] link_before[NUM_SLICES];
    logic [33:0] register_before;
    @(posedge scan_clk);
    #2.5;
    client_before = {cl_ready, cl_ack_valid, cl_ack_tag, cl_ack_status};
    for (int i = 0; i < NUM_SLICES; i++)
      link_before[i] = link_outputs(i);
    register_before = {reg_ack, reg_error, reg_rdata};
    @(negedge scan_clk);
    #2.5;
    if (judging && client_before !== {cl_ready, cl_ack_valid, cl_ack_tag, cl_ack_status})
      bench_fail("client port outputs changed across a falling scan_clk edge");
    for (int i = 0; i < NUM_SLICES; i++)
      if (judging && link_before[i] !== link_outputs(i))
        bench_fail($sformatf("link %0d outputs changed across a falling scan_clk edge", i));
    if (judging && register_before !== {reg_ack, reg_error, reg_rdata})
      bench_fail("register port outputs changed across a falling scan_clk edge");
  end

  // run time limit, longer for the long workload runs
  initial begin
    int limit_us = 60;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    bench_fail($sformatf("watchdog: the run did not finish within %0d us", limit_us));
    finish_run(0);
  end

  task automatic finish_run(bit drained);
    if (drained)
      model.drain_check();
    $display("note: acknowledges %0d, link_down %0d, combined %0d", model.acks, model.link_down_acks, model.combined_acks);
    for (int i = 0; i < NUM_SLICES; i++)
      $display("note: link %0d commands %0d, most outstanding %0d", i, link_commands[i], links[i].max_outstanding);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks in test %s", failures, test_name);
    $finish;
  endtask

  // stimulus helpers
  function automatic logic [35:0] random_address();
    return 36'({$urandom(), $urandom()});
  endfunction

  task automatic send(int port, bit write, bit size64, logic [35:0] addr, int kind = EXPECT_ANY, longint at = 0,
                      bit first = 0);
    stimulus_t item;
    item.cmd = '0;
    item.cmd[CMD_ADDR_LSB +: ADDR_W] = size64 ? {addr[35:1], 1'b0} : addr;
    item.cmd[CMD_TAG_LSB +: TAG_W] = next_tag[port];
    item.cmd[CMD_SIZE64] = size64;
    item.cmd[CMD_WRITE] = write;
    item.not_before = 32'(at);
    item.kind = 4'(kind);
    next_tag[port]++;
    if (first)
      stimulus[port].push_front(item);
    else
      stimulus[port].push_back(item);
  endtask

  task automatic stop_stimulus();
    for (int p = 0; p < NUM_PORTS; p++)
      stimulus[p].delete();
  endtask

  function automatic bit stimulus_empty();
    for (int p = 0; p < NUM_PORTS; p++)
      if (stimulus[p].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit links_quiet();
    for (int i = 0; i < NUM_SLICES; i++)
      if (!links[i].quiet())
        return 0;
    return 1;
  endfunction

  function automatic string oldest_unacked();
    string text;
    text = "";
    for (int p = 0; p < NUM_PORTS; p++)
      if (model.unacked[p].size() != 0)
        text = {text, ", oldest ", model.unacked[p][0].describe()};
    return text;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge fab_tick);
  endtask

  task automatic wait_until(longint cycle);
    while (fab_cycle + 1 < cycle)
      @(negedge fab_tick);
  endtask

  task automatic wait_acked(int limit, string what);
    int waited;
    waited = 0;
    while (!(stimulus_empty() && model.all_acked())) begin
      @(negedge fab_tick);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: commands not acknowledged within %0d cycles%s", what, limit, oldest_unacked()));
        return;
      end
    end
  endtask

  // every acknowledge in, every half on its link and every retire returned
  task automatic wait_quiet(int limit, string what);
    int waited;
    wait_acked(limit, what);
    waited = 0;
    while (!(model.all_resolved() && links_quiet())) begin
      @(negedge fab_tick);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: link commands or retires still pending after %0d cycles", what, limit));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic set_policy(int credit_delay, int credit_jitter, int retire_delay, int retire_jitter, bit shuffle);
    for (int i = 0; i < NUM_SLICES; i++) begin
      links[i].credit_delay = credit_delay;
      links[i].credit_jitter = credit_jitter;
      links[i].retire_delay = retire_delay;
      links[i].retire_jitter = retire_jitter;
      links[i].shuffle = shuffle;
    end
  endtask

  // A link whose falling edge has passed since its last rising edge has already sampled the next edge,
  // so its window starts at the edge after that one.
  task automatic open_window(int length);
    window_length = length;
    for (int i = 0; i < NUM_SLICES; i++) begin
      window_start[i] = pc_sampled[i] + 1;
      window_count[i] = 0;
    end
  endtask

  task automatic wait_window();
    bit open;
    open = 1;
    while (open) begin
      @(negedge fab_tick);
      open = 0;
      for (int i = 0; i < NUM_SLICES; i++)
        if (pc_sampled[i] < window_start[i] + window_length - 1)
          open = 1;
    end
  endtask

  function automatic real window_rate();
    real sum;
    sum = 0.0;
    for (int i = 0; i < NUM_SLICES; i++)
      sum += real'(window_count[i]) / real'(window_length);
    return sum * period_ns / 1.25;
  endfunction

  task automatic wait_links_up(int limit, string what);
    int waited;
    waited = 0;
    while (sch_link_up !== 8'hff || cl_ready !== 8'hff) begin
      @(negedge fab_tick);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: sch_link_up %02h, cl_ready %02h after %0d cycles", what, sch_link_up, cl_ready, limit));
        return;
      end
    end
  endtask

  // addresses on one pseudo-channel, one per bucket, skipping the bucket given
  task automatic fill_addresses(int pc, int skip_bucket, int count, output logic [35:0] list[$]);
    int bucket;
    list.delete();
    bucket = 0;
    while (list.size() < count) begin
      if (bucket != skip_bucket)
        list.push_back(model.address_for(pc, bucket, random_address()));
      bucket = (bucket + 1) % BUCKETS;
    end
  endtask

  // linear stream that skips one pseudo-channel
  task automatic send_avoiding(int port, int pc, int count, logic [35:0] start);
    logic [35:0] addr;
    addr = start;
    for (int n = 0; n < count; n++) begin
      while (model.pc_of(addr) == pc)
        addr++;
      send(port, $urandom_range(9) < 3, 1'b0, addr);
      addr++;
    end
  endtask

  function automatic bit avoided(logic [35:0] addr);
    return model.bucket_of(addr) == avoid_bucket[model.pc_of(addr)];
  endfunction

  task automatic background_traffic(int count, int spacing, bit allow64);
    logic [35:0] addr;
    longint at;
    bit size64;
    for (int p = 0; p < NUM_PORTS; p++) begin
      at = fab_cycle + 2;
      for (int n = 0; n < count; n++) begin
        size64 = allow64 && $urandom_range(3) == 0;
        addr = random_address();
        while (avoided(addr) || size64 && avoided(addr ^ 36'h1))
          addr = random_address();
        send(p, $urandom_range(9) < 3, size64, addr, EXPECT_ANY, at);
        at += spacing;
      end
    end
  endtask

  // register port
  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output bit done);
    int waited;
    bit reset_seen;
    done = 0;
    rdata = '0;
    error = 0;
    @(negedge cfg_tick);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_tick);
      if (!cfg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      waited++;
      if (waited > 40) begin
        bench_fail($sformatf("register %s of %03h: no reg_ack within 40 cfg_clk cycles", write ? "write" : "read", addr));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    error = reg_error;
    reg_req = 1'b0;
    waited = 0;
    reset_seen = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge cfg_tick);
      waited++;
      reset_seen |= !fab_rst_n || !cfg_rst_n;
      if (waited > 40) begin
        bench_fail($sformatf("register access to %03h: reg_ack did not fall within 40 cfg_clk cycles", addr));
        return;
      end
    end

    // the fab side closes the access only once reg_ack is up, and the close comes back through two
    // cfg_clk synchronizer flops, so reg_ack outlasts the first cfg_clk edge after reg_req falls
    if (waited < 2 && !reset_seen)
      bench_fail($sformatf("register access to %03h: reg_ack fell at the first cfg_clk edge after reg_req, before the fab side closed the access",
                           addr));
    done = 1;
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] rdata);
    bit error;
    bit done;
    reg_access(1'b0, addr, '0, rdata, error, done);
    if (done && error)
      bench_fail($sformatf("register read of %03h: reg_error set", addr));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata !== expected)
      bench_fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, rdata, expected));
  endtask

  task automatic reg_write_expect(logic [15:0] addr, logic [31:0] wdata, bit expect_error, string what);
    logic [31:0] rdata;
    bit error;
    bit done;
    reg_access(1'b1, addr, wdata, rdata, error, done);
    if (done && error != expect_error)
      bench_fail($sformatf("%s: write of %08h to %03h gave reg_error %0b, expected %0b", what, wdata, addr, error, expect_error));
  endtask

  function automatic logic [15:0] mask_lo(int k);
    return 16'(16'h010 + 8 * k);
  endfunction

  function automatic logic [15:0] counter_addr(int slice, int counter);
    return 16'(16'h100 + 16 * slice + 4 * counter);
  endfunction

  task automatic wait_idle_status(string what);
    logic [31:0] rdata;
    for (int attempt = 0; attempt < 20; attempt++) begin
      reg_read(REG_STATUS, rdata);
      if (rdata[0])
        return;
    end
    bench_fail($sformatf("%s: STATUS.idle stayed 0", what));
  endtask

  // a mask written while disabled and idle, mirrored in the model
  task automatic write_mask(int k, logic [35:0] value, string what);
    reg_write_expect(mask_lo(k), value[31:0], 1'b0, what);
    reg_write_expect(mask_lo(k) + 16'h4, {28'h0, value[35:32]}, 1'b0, what);
    model.masks[k] = value;
  endtask

  // resets
  task automatic pulse_fab_reset(int cycles);
    model.flushing = 1;
    @(negedge fab_tick);
    fab_rst_n = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++)
      model.link_reset(s, fab_cycle);
    wait_cycles(cycles);
    model.reset_state();
    fab_rst_n = 1'b1;
  endtask

  task automatic pulse_pc_reset(int slice, int cycles);
    @(negedge pc_tick[slice]);
    pc_rst_n[slice] = 1'b0;
    model.link_reset(slice, fab_cycle);
    repeat (cycles) @(negedge pc_tick[slice]);
    pc_rst_n[slice] = 1'b1;
  endtask

  // release 0.1 ns ahead of a pc clock edge and at least 0.6 ns ahead of the next fab clock edge, which
  // lets the pc end leave reset before the fab end
  task automatic pulse_pc_reset_ahead(int slice, int cycles);
    real phase;
    @(negedge pc_tick[slice]);
    pc_rst_n[slice] = 1'b0;
    model.link_reset(slice, fab_cycle);
    repeat (cycles) @(negedge pc_tick[slice]);
    do begin
      @(posedge pc_tick[slice]);
      phase = ($realtime + 1.15) / period_ns - 0.5;
      phase -= $floor(phase);
    end while (phase > 0.4);
    #1.15;
    pc_rst_n[slice] = 1'b1;
  endtask

  task automatic wait_link_up(int slice, int limit, string what);
    int waited;
    waited = 0;
    while (sch_link_up[slice] !== 1'b1) begin
      @(negedge pc_tick[slice]);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: sch_link_up[%0d] did not rise within %0d pc_clk cycles", what, slice, limit));
        return;
      end
    end
  endtask

  `include "amx_tb_tests.svh"

  initial begin
    judging = 0;
    fab_cycle = 0;
    last_progress_cycle = 0;
    window_length = 0;
    fab_reset_cycles = 0;
    cfg_reset_cycles = 0;
    cl_valid = '0;
    fab_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    pc_rst_n = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    model = new();
    for (int i = 0; i < NUM_SLICES; i++) begin
      links[i] = new(i);
      pc_cycle[i] = 0;
      pc_sampled[i] = 0;
      pc_rise[i] = 0.0;
      link_commands[i] = 0;
      window_start[i] = 64'h7fff_ffff_ffff_0000;
      window_count[i] = 0;
      avoid_bucket[i] = -1;
      fab_edges_released[i] = 0;
      fab_end_release[i] = 0.0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      drive_cmd[p] = '0;
      next_tag[p] = 8'($urandom());
      accepts[p] = 0;
      ack_count[p] = 0;
      stalled_cycles[p] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // all resets for 22 cfg_clk cycles
    repeat (10) @(negedge cfg_tick);
    judging = 1;
    repeat (12) @(negedge cfg_tick);
    fab_rst_n = 1'b1;
    pc_rst_n = '1;
    cfg_rst_n = 1'b1;
    wait_links_up(300, "after reset");

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "hazards": test_hazards();
      "split_dup": test_split_dup();
      "slots": test_slots();
      "reset_fab": test_reset_fab();
      "reset_pc": test_reset_pc();
      "reset_cfg": test_reset_cfg();
      "link_down": test_link_down();
      "regs": test_regs();
      "scan_clock": test_scan_clock();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run(1);
  end

endmodule
