module amx_hub
  import amx_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   test_se,

  input  logic [NUM_PORTS-1:0]                   col_valid,
  input  logic [NUM_PORTS-1:0][CMD_W-1:0]        col_cmd,
  output logic [NUM_PORTS-1:0][1:0]              win_credit_return,
  output logic [NUM_PORTS-1:0]                   slot_free,
  input  logic [NUM_PORTS-1:0]                   col_idle,
  output logic                                   ctrl_enable,

  output logic [NUM_SLICES-1:0]                  slc_in_valid,
  output logic [NUM_SLICES-1:0][SLC_CMD_W-1:0]   slc_in_cmd,
  input  logic [NUM_SLICES-1:0]                  slc_ack_valid,
  input  logic [NUM_SLICES-1:0][SLC_ROUTE_W-1:0] slc_ack_route,
  input  logic [NUM_SLICES-1:0]                  slc_ack_link_down,
  input  logic [NUM_SLICES-1:0]                  slc_credit,
  input  logic [NUM_SLICES-1:0]                  slc_idle,
  input  logic [NUM_SLICES-1:0]                  slc_link_up,
  output logic [1:0]                             csr_sel,
  input  logic [NUM_SLICES-1:0][31:0]            csr_rdata,

  output logic [NUM_PORTS-1:0]                   cl_ack_valid,
  output logic [NUM_PORTS*TAG_W-1:0]             cl_ack_tag,
  output logic [NUM_PORTS*2-1:0]                 cl_ack_status,

  input  logic                                   acc_valid,
  input  logic                                   acc_write,
  input  logic [15:0]                            acc_addr,
  input  logic [31:0]                            acc_wdata,
  output logic                                   resp_valid,
  output logic [31:0]                            resp_rdata,
  output logic                                   resp_error
);

  localparam int PORT_W = $clog2(NUM_PORTS);

  logic [MASKS-1:0][ADDR_W-1:0]                             masks;

  logic [NUM_PORTS-1:0]                                     transport_valid;
  logic [NUM_PORTS-1:0]                                     lane_valid;
  logic [NUM_PORTS-1:0]                                     lane_half;
  logic [NUM_PORTS-1:0]                                     lane_write;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]                         lane_addr;
  logic [NUM_PORTS-1:0][PC_W-1:0]                           lane_pc;
  logic [NUM_PORTS-1:0][BUCKET_W-1:0]                       lane_bucket;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]                         lane_slot;
  logic [NUM_PORTS-1:0][SLC_CMD_W-1:0]                      lane_entry;

  logic [NUM_PORTS-1:0]                                     alloc_valid;
  logic [NUM_PORTS-1:0][TAG_W-1:0]                          alloc_tag;
  logic [NUM_PORTS-1:0]                                     alloc_is64;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]                         alloc_slot;

  logic [NUM_PORTS-1:0]                                     marker;
  logic [NUM_PORTS-1:0]                                     dup_mark;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                      partner;

  logic [NUM_PORTS-1:0][WINDOW_DEPTH-1:0]                   entry_ready;
  logic [NUM_PORTS-1:0][WINDOW_DEPTH-1:0][NUM_SLICES-1:0]   entry_pc;
  logic [NUM_PORTS-1:0][WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] entry_older;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]                     pc_busy;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]                     release_pc;
  logic [NUM_PORTS-1:0][WINDOW_DEPTH-1:0]                   take;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]                     slice_take;
  logic [NUM_PORTS-1:0]                                     launch_valid;
  logic [NUM_PORTS-1:0][SLC_CMD_W-1:0]                      launch_cmd;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]                     launch_pc;
  logic [NUM_PORTS-1:0]                                     window_empty;

  logic                                                     rejoin_idle;
  logic                                                     hub_idle;

  // transport register and hash stage, one lane per port
  for (genvar l = 0; l < NUM_PORTS; l++) begin : g_lane
    logic              transport_clk;
    logic              valid;
    logic              half;
    logic              split;
    logic [CMD_W-1:0]  cmd;
    logic [SLOT_W-1:0] held_slot;

    amx_clock_gate u_transport_gate (
      .clk     (clk),
      .enable  (col_valid[l]),
      .test_se (test_se),
      .gclk    (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
      cmd <= col_cmd[l];
    end

    // a 64-byte command stays one more cycle as its second half
    assign split = valid & cmd[CMD_SIZE64] & ~half;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        half <= 1'b0;
      end else begin
        valid <= col_valid[l] | split;
        half <= split;
      end
    end

    // hash stage
    // The fold and the duplicate decision did not fit one cycle behind the strip's long wire,
    // so the fold is registered here and the decision and window write follow at the next edge.
    logic [ADDR_W-1:0]   address;
    logic [PC_W-1:0]     pc;
    logic [BUCKET_W-1:0] bucket;
    logic                hashed_valid;
    logic                hashed_half;
    logic                hashed_clk;
    logic                hashed_write;
    logic                hashed_is64;
    logic [TAG_W-1:0]    hashed_tag;
    logic [ADDR_W-1:0]   hashed_addr;
    logic [PC_W-1:0]     hashed_pc;
    logic [BUCKET_W-1:0] hashed_bucket;

    assign address = cmd[CMD_SIZE64] ? {cmd[ADDR_W-1:1], half} : cmd[ADDR_W-1:0];

    amx_hash u_hash (
      .addr   (address),
      .masks  (masks),
      .pc     (pc),
      .bucket (bucket)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        hashed_valid <= 1'b0;
      end else begin
        hashed_valid <= valid;
      end
    end

    amx_clock_gate u_hashed_gate (
      .clk     (clk),
      .enable  (valid),
      .test_se (test_se),
      .gclk    (hashed_clk)
    );

    always_ff @(posedge hashed_clk) begin
      hashed_half <= half;
      hashed_write <= cmd[CMD_WRITE];
      hashed_is64 <= cmd[CMD_SIZE64];
      hashed_tag <= cmd[CMD_TAG_LSB +: TAG_W];
      hashed_addr <= address;
      hashed_pc <= pc;
      hashed_bucket <= bucket;
    end

    // both halves share the slot taken by the first
    always_ff @(posedge clk) begin
      if (hashed_valid && hashed_is64 && !hashed_half) begin
        held_slot <= alloc_slot[l];
      end
    end

    assign transport_valid[l] = valid;
    assign lane_valid[l] = hashed_valid;
    assign lane_half[l] = hashed_half;
    assign lane_write[l] = hashed_write;
    assign lane_addr[l] = hashed_addr;
    assign lane_pc[l] = hashed_pc;
    assign lane_bucket[l] = hashed_bucket;
    assign lane_slot[l] = hashed_half ? held_slot : alloc_slot[l];

    assign alloc_valid[l] = hashed_valid & ~hashed_half;
    assign alloc_tag[l] = hashed_tag;
    assign alloc_is64[l] = hashed_is64;
  end

  // duplicate reads
  amx_dup_detect u_dup_detect (
    .read_valid (lane_valid & ~lane_write),
    .addr       (lane_addr),
    .pc         (lane_pc),
    .pc_busy    (pc_busy),
    .marker     (marker),
    .partner    (partner)
  );

  // window entries
  always_comb begin
    for (int l = 0; l < NUM_PORTS; l++) begin
      lane_entry[l] = '0;
      lane_entry[l][SLC_ADDR_LSB +: ADDR_W] = lane_addr[l];
      lane_entry[l][SLC_WRITE] = lane_write[l];
      lane_entry[l][SLC_BUCKET_LSB +: BUCKET_W] = lane_bucket[l];
      lane_entry[l][SLC_PORT_LSB +: PORT_W] = PORT_W'(l);
      lane_entry[l][SLC_SLOT_LSB +: SLOT_W] = lane_slot[l];
      lane_entry[l][SLC_HALF] = lane_half[l];
      lane_entry[l][SLC_DUP] = |partner[l];
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (partner[l][j]) begin
          lane_entry[l][SLC_DUP_PORT_LSB +: PORT_W] = lane_entry[l][SLC_DUP_PORT_LSB +: PORT_W] | PORT_W'(j);
        end
        lane_entry[l][SLC_DUP_SLOT_LSB +: SLOT_W] = lane_entry[l][SLC_DUP_SLOT_LSB +: SLOT_W] | ({SLOT_W{partner[l][j]}} & lane_slot[j]);
        lane_entry[l][SLC_DUP_HALF] = lane_entry[l][SLC_DUP_HALF] | (partner[l][j] & lane_half[j]);
      end
    end
  end

  // a launched duplicate frees the marker that its partner lane holds for that pseudo-channel
  always_comb begin
    release_pc = '0;
    for (int l = 0; l < NUM_PORTS; l++) begin
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (launch_valid[l] && launch_cmd[l][SLC_DUP] && launch_cmd[l][SLC_DUP_PORT_LSB +: PORT_W] == PORT_W'(j)) begin
          release_pc[j] = release_pc[j] | launch_pc[l];
        end
      end
    end
  end

  for (genvar l = 0; l < NUM_PORTS; l++) begin : g_window
    amx_dispatch_window u_window (
      .clk           (clk),
      .rst           (rst),
      .test_se       (test_se),
      .wr_valid      (lane_valid[l]),
      .wr_marker     (marker[l]),
      .wr_pc         (lane_pc[l]),
      .wr_cmd        (lane_entry[l]),
      .take          (take[l]),
      .release_pc    (release_pc[l]),
      .entry_ready   (entry_ready[l]),
      .entry_pc      (entry_pc[l]),
      .entry_older   (entry_older[l]),
      .pc_busy       (pc_busy[l]),
      .launch_valid  (launch_valid[l]),
      .launch_cmd    (launch_cmd[l]),
      .launch_pc     (launch_pc[l]),
      .credit_return (win_credit_return[l]),
      .empty         (window_empty[l])
    );
  end

  // allocation and crossbar
  amx_allocator u_allocator (
    .clk         (clk),
    .rst         (rst),
    .slc_credit  (slc_credit),
    .entry_ready (entry_ready),
    .entry_pc    (entry_pc),
    .entry_older (entry_older),
    .take        (take),
    .slice_take  (slice_take)
  );

  amx_crossbar u_crossbar (
    .clk          (clk),
    .rst          (rst),
    .slice_take   (slice_take),
    .launch_cmd   (launch_cmd),
    .slc_in_valid (slc_in_valid),
    .slc_in_cmd   (slc_in_cmd)
  );

  // both lanes of a duplicate report combined
  always_comb begin
    for (int l = 0; l < NUM_PORTS; l++) begin
      dup_mark[l] = lane_valid[l] & (marker[l] | (|partner[l]));
    end
  end

  // rejoin and registers
  amx_rejoin u_rejoin (
    .clk           (clk),
    .rst           (rst),
    .test_se       (test_se),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .alloc_is64    (alloc_is64),
    .alloc_slot    (alloc_slot),
    .dup_mark      (dup_mark),
    .dup_slot      (lane_slot),
    .ack_valid     (slc_ack_valid),
    .ack_route     (slc_ack_route),
    .ack_link_down (slc_ack_link_down),
    .cl_ack_valid  (cl_ack_valid),
    .cl_ack_tag    (cl_ack_tag),
    .cl_ack_status (cl_ack_status),
    .slot_free     (slot_free),
    .idle          (rejoin_idle)
  );

  assign hub_idle = (&col_idle) & ~|transport_valid & ~|lane_valid & (&window_empty) & rejoin_idle;

  amx_regfile u_regfile (
    .clk         (clk),
    .rst         (rst),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .resp_valid  (resp_valid),
    .resp_rdata  (resp_rdata),
    .resp_error  (resp_error),
    .masks       (masks),
    .ctrl_enable (ctrl_enable),
    .hub_idle    (hub_idle),
    .slice_idle  (slc_idle),
    .link_up     (slc_link_up),
    .csr_sel     (csr_sel),
    .csr_rdata   (csr_rdata)
  );

endmodule
