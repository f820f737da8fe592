module amx_cfg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        fab_clk,
  input  logic        fab_rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        answer_seen;

  logic        request_seen;
  logic        busy;
  logic        withdrawn;
  logic        answer;
  logic [31:0] answer_rdata;
  logic        answer_error;

  // cfg side
  amx_sync u_answer_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (answer),
    .q   (answer_seen)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
    end else if (!request && !reg_ack) begin
      if (reg_req && !answer_seen) begin
        request <= 1'b1;
      end
    end else if (request) begin
      if (answer_seen) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
        reg_error <= answer_error;
      end
    end else if (!reg_req && !answer_seen) begin
      reg_ack <= 1'b0;
    end
  end

  // address and data stay put until the fab side has answered
  always_ff @(posedge cfg_clk) begin
    if (!request && !reg_ack && reg_req) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (request && answer_seen) begin
      reg_rdata <= answer_rdata;
    end
  end

  // fab side
  amx_sync u_request_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      acc_valid <= 1'b0;
      busy <= 1'b0;
      withdrawn <= 1'b0;
      answer <= 1'b0;
    end else begin
      acc_valid <= request_seen && !busy && !answer;
      if (request_seen && !busy && !answer) begin
        busy <= 1'b1;
      end else if (busy && resp_valid) begin
        busy <= 1'b0;
      end

      // a request that falls during the access was dropped by a cfg reset or already answered before a
      // fab reset, so no answer is raised for it, even if a new request has risen meanwhile
      if (request_seen && !busy && !answer) begin
        withdrawn <= 1'b0;
      end else if (busy && !request_seen) begin
        withdrawn <= 1'b1;
      end

      if (busy && resp_valid) begin
        answer <= request_seen && !withdrawn;
      end else if (!request_seen) begin
        answer <= 1'b0;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (request_seen && !busy && !answer) begin
      acc_write <= request_write;
      acc_addr <= request_addr;
      acc_wdata <= request_wdata;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (busy && resp_valid) begin
      answer_rdata <= resp_rdata;
      answer_error <= resp_error;
    end
  end

endmodule
