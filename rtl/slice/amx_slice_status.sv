module amx_slice_status
  import amx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 link_rst,
  input  logic                                 lookup_accepted,
  input  logic                                 lookup_replayed,
  input  logic [$clog2(EGRESS_DEPTH+1)-1:0]    egress_count,
  input  logic [7:0]                           outstanding,
  input  logic                                 lookup_idle,
  input  logic [1:0]                           csr_sel,
  output logic [31:0]                          csr_rdata,
  output logic                                 idle
);

  // event counters
  logic [31:0] lookups;
  logic [31:0] replays;
  logic [31:0] discarded;
  logic link_rst_seen;
  logic link_dropping;

  always_ff @(posedge clk) begin
    link_rst_seen <= link_rst;
  end

  // the fab end enters link reset, so no retire returns for any outstanding command
  assign link_dropping = link_rst & ~link_rst_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookups <= '0;
      replays <= '0;
      discarded <= '0;
    end else begin
      if (lookup_accepted) begin
        lookups <= lookups + 1'b1;
      end
      if (lookup_replayed) begin
        replays <= replays + 1'b1;
      end
      if (link_dropping) begin
        discarded <= discarded + 32'(outstanding);
      end
    end
  end

  // register sideband
  logic [1:0] csr_sel_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      csr_sel_pin <= '0;
      csr_rdata <= '0;
    end else begin
      csr_sel_pin <= csr_sel;
      case (csr_sel_pin)
        2'd0: csr_rdata <= lookups;
        2'd1: csr_rdata <= replays;
        2'd2: csr_rdata <= discarded;
        default: csr_rdata <= {24'd0, outstanding};
      endcase
    end
  end

  // slice idle
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= lookup_idle && egress_count == '0;
    end
  end

endmodule
