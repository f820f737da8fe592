module amx_lookup
  import amx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              link_rst,
  input  logic                              link_up,
  input  logic                              test_se,
  input  logic                              in_valid,
  input  logic [SLC_CMD_W-1:0]              in_cmd,
  output logic                              credit,
  output logic                              ack_valid,
  output logic [SLC_ROUTE_W-1:0]            ack_route,
  output logic                              ack_link_down,
  output logic                              egress_wr_valid,
  output logic [EGRESS_W-1:0]               egress_wr_data,
  input  logic [$clog2(EGRESS_DEPTH+1)-1:0] egress_free,
  input  logic                              retire_valid,
  input  logic [RETIRE_W-1:0]               retire_data,
  output logic                              retire_pop,
  output logic                              lookup_accepted,
  output logic                              lookup_replayed,
  output logic [7:0]                        outstanding,
  output logic                              idle
);

  // ingress queue and l0
  logic issue_valid;
  logic [SLC_CMD_W-1:0] issue_cmd;
  logic accept;
  logic replay;
  logic queue_empty;

  amx_ingress_queue u_queue (
    .clk         (clk),
    .rst         (rst),
    .test_se     (test_se),
    .in_valid    (in_valid),
    .in_cmd      (in_cmd),
    .issue_valid (issue_valid),
    .issue_cmd   (issue_cmd),
    .accept      (accept),
    .replay      (replay),
    .credit      (credit),
    .empty       (queue_empty)
  );

  // l1 to l3
  logic [BUCKET_W-1:0] bucket;
  logic [3:0] live;
  logic [1:0][GEN_W-1:0] write_generation;
  logic [3:0][GEN_W-1:0] generation_next;
  logic outstanding_full;
  logic [3:0] update;
  logic pipe_busy;

  amx_match_pipe u_pipe (
    .clk              (clk),
    .rst              (rst),
    .link_rst         (link_rst),
    .link_up          (link_up),
    .test_se          (test_se),
    .issue_valid      (issue_valid),
    .issue_cmd        (issue_cmd),
    .accept           (accept),
    .replay           (replay),
    .bucket           (bucket),
    .live             (live),
    .write_generation (write_generation),
    .generation_next  (generation_next),
    .outstanding_full (outstanding_full),
    .update           (update),
    .egress_free      (egress_free),
    .egress_wr_valid  (egress_wr_valid),
    .egress_wr_data   (egress_wr_data),
    .ack_valid        (ack_valid),
    .ack_route        (ack_route),
    .ack_link_down    (ack_link_down),
    .lookup_accepted  (lookup_accepted),
    .lookup_replayed  (lookup_replayed),
    .busy             (pipe_busy)
  );

  // valid, generation and outstanding state
  logic state_busy;

  amx_entry_state u_state (
    .clk              (clk),
    .link_rst         (link_rst),
    .test_se          (test_se),
    .bucket           (bucket),
    .live             (live),
    .write_generation (write_generation),
    .generation_next  (generation_next),
    .update           (update),
    .retire_valid     (retire_valid),
    .retire_data      (retire_data),
    .retire_pop       (retire_pop),
    .outstanding      (outstanding),
    .outstanding_full (outstanding_full),
    .busy             (state_busy)
  );

  // idle
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= queue_empty && !in_valid && !pipe_busy && !state_busy && outstanding == '0;
    end
  end

endmodule
