module amx_slice
  import amx_pkg::*;
(
  input  logic                   fab_clk,
  input  logic                   pc_clk,
  input  logic                   fab_rst_n,
  input  logic                   pc_rst_n,
  input  logic                   test_se,
  input  logic [7:0]             test_si,
  output logic [7:0]             test_so,
  input  logic                   slc_in_valid,
  input  logic [SLC_CMD_W-1:0]   slc_in_cmd,
  output logic                   slc_ack_valid,
  output logic [SLC_ROUTE_W-1:0] slc_ack_route,
  output logic                   slc_ack_link_down,
  output logic                   slc_credit,
  output logic                   slc_idle,
  output logic                   slc_link_up,
  input  logic [1:0]             csr_sel,
  output logic [31:0]            csr_rdata,
  output logic                   sch_cmd_valid,
  output logic [EGRESS_W-1:0]    sch_cmd_data,
  input  logic                   sch_credit,
  input  logic                   sch_rtr_valid,
  input  logic [RETIRE_W-1:0]    sch_rtr_data,
  output logic                   sch_rtr_ready,
  output logic                   sch_link_up
);

  localparam int EGRESS_COUNT_W = $clog2(EGRESS_DEPTH + 1);
  localparam int RETIRE_COUNT_W = $clog2(RETIRE_DEPTH + 1);

  // scan chains are stitched after placement
  assign test_so = '0;

  // resets and link state
  logic fab_rst;
  logic fab_link_rst;
  logic pc_link_rst;
  logic link_up_fab;

  amx_link_reset u_link_reset (
    .fab_clk      (fab_clk),
    .pc_clk       (pc_clk),
    .fab_rst_n    (fab_rst_n),
    .pc_rst_n     (pc_rst_n),
    .fab_rst      (fab_rst),
    .fab_link_rst (fab_link_rst),
    .pc_link_rst  (pc_link_rst),
    .sch_link_up  (sch_link_up),
    .link_up_fab  (link_up_fab)
  );

  assign slc_link_up = link_up_fab;

  // ingress pin registers
  logic in_valid;
  logic [SLC_CMD_W-1:0] in_cmd;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= slc_in_valid;
    end
  end

  always_ff @(posedge fab_clk) begin
    in_cmd <= slc_in_cmd;
  end

  // lookup
  logic egress_wr_valid;
  logic [EGRESS_W-1:0] egress_wr_data;
  logic [EGRESS_COUNT_W-1:0] egress_free;
  logic [EGRESS_COUNT_W-1:0] egress_count;
  logic retire_empty;
  logic [RETIRE_W-1:0] retire_head;
  logic retire_pop;
  logic lookup_accepted;
  logic lookup_replayed;
  logic [7:0] outstanding;
  logic lookup_idle;
  logic lookup_link_up;

  // link_up_fab falls one edge after the link reset, so it is masked here to keep the lookup
  // from sending a command in that cycle that the discard count would miss
  assign lookup_link_up = link_up_fab & ~fab_link_rst;

  amx_lookup u_lookup (
    .clk             (fab_clk),
    .rst             (fab_rst),
    .link_rst        (fab_link_rst),
    .link_up         (lookup_link_up),
    .test_se         (test_se),
    .in_valid        (in_valid),
    .in_cmd          (in_cmd),
    .credit          (slc_credit),
    .ack_valid       (slc_ack_valid),
    .ack_route       (slc_ack_route),
    .ack_link_down   (slc_ack_link_down),
    .egress_wr_valid (egress_wr_valid),
    .egress_wr_data  (egress_wr_data),
    .egress_free     (egress_free),
    .retire_valid    (~retire_empty),
    .retire_data     (retire_head),
    .retire_pop      (retire_pop),
    .lookup_accepted (lookup_accepted),
    .lookup_replayed (lookup_replayed),
    .outstanding     (outstanding),
    .idle            (lookup_idle)
  );

  // egress fifo, fab_clk to pc_clk
  logic egress_empty;
  logic [EGRESS_W-1:0] egress_head;
  logic egress_pop;

  amx_async_fifo #(
    .DEPTH (EGRESS_DEPTH),
    .WIDTH (EGRESS_W)
  ) u_egress_fifo (
    .wr_clk   (fab_clk),
    .wr_rst   (fab_link_rst),
    .wr_en    (egress_wr_valid),
    .wr_data  (egress_wr_data),
    .wr_free  (egress_free),
    .wr_count (egress_count),
    .test_se  (test_se),
    .rd_clk   (pc_clk),
    .rd_rst   (pc_link_rst),
    .rd_en    (egress_pop),
    .rd_data  (egress_head),
    .rd_empty (egress_empty)
  );

  // retire fifo, pc_clk to fab_clk
  logic retire_push;
  logic [RETIRE_W-1:0] retire_tail;
  logic [RETIRE_COUNT_W-1:0] retire_count;

  amx_async_fifo #(
    .DEPTH (RETIRE_DEPTH),
    .WIDTH (RETIRE_W)
  ) u_retire_fifo (
    .wr_clk   (pc_clk),
    .wr_rst   (pc_link_rst),
    .wr_en    (retire_push),
    .wr_data  (retire_tail),
    .wr_free  (),
    .wr_count (retire_count),
    .test_se  (test_se),
    .rd_clk   (fab_clk),
    .rd_rst   (fab_link_rst),
    .rd_en    (retire_pop),
    .rd_data  (retire_head),
    .rd_empty (retire_empty)
  );

  // scheduler link
  amx_link_tx u_link_tx (
    .clk           (pc_clk),
    .rst           (pc_link_rst),
    .link_up       (sch_link_up),
    .test_se       (test_se),
    .sch_credit    (sch_credit),
    .sch_rtr_valid (sch_rtr_valid),
    .sch_rtr_data  (sch_rtr_data),
    .sch_rtr_ready (sch_rtr_ready),
    .sch_cmd_valid (sch_cmd_valid),
    .sch_cmd_data  (sch_cmd_data),
    .egress_empty  (egress_empty),
    .egress_data   (egress_head),
    .egress_pop    (egress_pop),
    .retire_push   (retire_push),
    .retire_data   (retire_tail),
    .retire_count  (retire_count)
  );

  // status sideband
  amx_slice_status u_status (
    .clk             (fab_clk),
    .rst             (fab_rst),
    .link_rst        (fab_link_rst),
    .lookup_accepted (lookup_accepted),
    .lookup_replayed (lookup_replayed),
    .egress_count    (egress_count),
    .outstanding     (outstanding),
    .lookup_idle     (lookup_idle),
    .csr_sel         (csr_sel),
    .csr_rdata       (csr_rdata),
    .idle            (slc_idle)
  );

endmodule
