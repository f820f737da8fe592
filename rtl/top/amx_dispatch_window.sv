module amx_dispatch_window
  import amx_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      test_se,
  input  logic                                      wr_valid,
  input  logic                                      wr_marker,
  input  logic [PC_W-1:0]                           wr_pc,
  input  logic [SLC_CMD_W-1:0]                      wr_cmd,
  input  logic [WINDOW_DEPTH-1:0]                   take,
  input  logic [NUM_SLICES-1:0]                     release_pc,
  output logic [WINDOW_DEPTH-1:0]                   entry_ready,
  output logic [WINDOW_DEPTH-1:0][NUM_SLICES-1:0]   entry_pc,
  output logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] entry_older,
  output logic [NUM_SLICES-1:0]                     pc_busy,
  output logic                                      launch_valid,
  output logic [SLC_CMD_W-1:0]                      launch_cmd,
  output logic [NUM_SLICES-1:0]                     launch_pc,
  output logic [1:0]                                credit_return,
  output logic                                      empty
);

  function automatic logic [WINDOW_DEPTH-1:0] lowest(input logic [WINDOW_DEPTH-1:0] bits);
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      lowest[e] = bits[e] & ~|(bits & WINDOW_DEPTH'((1 << e) - 1));
    end
  endfunction

  logic [WINDOW_DEPTH-1:0]                   valid;
  logic [WINDOW_DEPTH-1:0]                   marker;
  logic [WINDOW_DEPTH-1:0]                   released;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] depends;
  logic [WINDOW_DEPTH-1:0][SLC_CMD_W-1:0]    payload;

  logic [NUM_SLICES-1:0]                     wr_pc_onehot;
  logic [WINDOW_DEPTH-1:0]                   write;
  logic [WINDOW_DEPTH-1:0]                   same_pc;
  logic [WINDOW_DEPTH-1:0]                   release_hit;
  logic [WINDOW_DEPTH-1:0]                   drop;
  logic [WINDOW_DEPTH-1:0]                   leave;
  logic [WINDOW_DEPTH-1:0]                   valid_next;
  logic [WINDOW_DEPTH-1:0]                   marker_next;
  logic [WINDOW_DEPTH-1:0]                   released_next;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] depends_next;
  logic [WINDOW_DEPTH-1:0]                   ready_next;

  // entry write
  always_comb begin
    wr_pc_onehot = '0;
    wr_pc_onehot[wr_pc] = 1'b1;
  end

  assign write = wr_valid ? lowest(~valid) : '0;

  for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [NUM_SLICES-1:0] pc_stored;
    logic [SLC_CMD_W-1:0]  cmd_stored;

    amx_clock_gate u_gate (
      .clk     (clk),
      .enable  (write[e]),
      .test_se (test_se),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pc_stored <= wr_pc_onehot;
      cmd_stored <= wr_cmd;
    end

    assign entry_pc[e] = pc_stored;
    assign payload[e] = cmd_stored;
  end

  // entries leaving
  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      release_hit[e] = valid[e] & marker[e] & (|(entry_pc[e] & release_pc));
    end
  end

  // one released marker leaves per cycle, so at most two credits return together
  assign drop = lowest(released);
  assign leave = take | drop;

  // next state
  always_comb begin
    for (int f = 0; f < WINDOW_DEPTH; f++) begin
      same_pc[f] = valid[f] & (|(entry_pc[f] & wr_pc_onehot));
    end
  end

  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      valid_next[e] = write[e] | (valid[e] & ~leave[e]);
      marker_next[e] = write[e] ? wr_marker : marker[e];
      released_next[e] = ~write[e] & (released[e] | release_hit[e]) & ~drop[e];
      depends_next[e] = (write[e] ? same_pc : depends[e]) & ~leave;
      ready_next[e] = valid_next[e] & ~marker_next[e] & ~|depends_next[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      marker <= '0;
      released <= '0;
      entry_ready <= '0;
    end else begin
      valid <= valid_next;
      marker <= marker_next;
      released <= released_next;
      entry_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    depends <= depends_next;
  end

  // age order
  always_ff @(posedge clk) begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      for (int f = 0; f < WINDOW_DEPTH; f++) begin
        if (write[e]) begin
          entry_older[e][f] <= valid[f];
        end else if (write[f]) begin
          entry_older[e][f] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    pc_busy = '0;
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      pc_busy = pc_busy | ({NUM_SLICES{valid[e]}} & entry_pc[e]);
    end
  end

  // launch register
  // Only the taken entry's index is registered. Its payload is read from the window in the
  // next cycle, which keeps the 62-bit launch mux off the allocation path; an entry written
  // at that edge is a new command and is sampled only after it.
  logic [WINDOW_DEPTH-1:0] launch_entry;

  always_ff @(posedge clk) begin
    launch_entry <= take;
  end

  always_comb begin
    launch_cmd = '0;
    launch_pc = '0;
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      launch_cmd = launch_cmd | ({SLC_CMD_W{launch_entry[e]}} & payload[e]);
      launch_pc = launch_pc | ({NUM_SLICES{launch_entry[e]}} & entry_pc[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_valid <= 1'b0;
      credit_return <= '0;
    end else begin
      launch_valid <= |take;
      credit_return <= {(|take) & (|drop), (|take) ^ (|drop)};
    end
  end

  assign empty = ~|valid & ~launch_valid;

endmodule
