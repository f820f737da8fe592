module amx_link_reset (
  input  logic fab_clk,
  input  logic pc_clk,
  input  logic fab_rst_n,
  input  logic pc_rst_n,
  output logic fab_rst,
  output logic fab_link_rst,
  output logic pc_link_rst,
  output logic sch_link_up,
  output logic link_up_fab
);

  logic pc_rst_at_fab;
  logic pc_rst;
  logic fab_rst_at_pc;

  // raw resets into each clock
  amx_reset_sync u_fab_rst_sync (
    .clk      (fab_clk),
    .rst_n_in (fab_rst_n),
    .rst_out  (fab_rst)
  );

  amx_reset_sync u_pc_rst_fab_sync (
    .clk      (fab_clk),
    .rst_n_in (pc_rst_n),
    .rst_out  (pc_rst_at_fab)
  );

  amx_reset_sync u_pc_rst_sync (
    .clk      (pc_clk),
    .rst_n_in (pc_rst_n),
    .rst_out  (pc_rst)
  );

  amx_reset_sync u_fab_rst_pc_sync (
    .clk      (pc_clk),
    .rst_n_in (fab_rst_n),
    .rst_out  (fab_rst_at_pc)
  );

  // either reset takes down both ends
  assign fab_link_rst = fab_rst | pc_rst_at_fab;
  assign pc_link_rst = pc_rst | fab_rst_at_pc;

  // fab end reports its release to the pc end
  logic fab_end_ready;
  logic fab_end_ready_at_pc;

  always_ff @(posedge fab_clk) begin
    fab_end_ready <= ~fab_link_rst;
  end

  amx_sync u_fab_ready_sync (
    .clk (pc_clk),
    .rst (pc_link_rst),
    .d   (fab_end_ready),
    .q   (fab_end_ready_at_pc)
  );

  always_ff @(posedge pc_clk) begin
    if (pc_link_rst) begin
      sch_link_up <= 1'b0;
    end else begin
      sch_link_up <= fab_end_ready_at_pc;
    end
  end

  // fab view of the link
  amx_sync u_link_up_sync (
    .clk (fab_clk),
    .rst (fab_link_rst),
    .d   (sch_link_up),
    .q   (link_up_fab)
  );

endmodule
