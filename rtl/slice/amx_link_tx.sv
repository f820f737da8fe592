module amx_link_tx
  import amx_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                link_up,
  input  logic                                test_se,
  input  logic                                sch_credit,
  input  logic                                sch_rtr_valid,
  input  logic [RETIRE_W-1:0]                 sch_rtr_data,
  output logic                                sch_rtr_ready,
  output logic                                sch_cmd_valid,
  output logic [EGRESS_W-1:0]                 sch_cmd_data,
  input  logic                                egress_empty,
  input  logic [EGRESS_W-1:0]                 egress_data,
  output logic                                egress_pop,
  output logic                                retire_push,
  output logic [RETIRE_W-1:0]                 retire_data,
  input  logic [$clog2(RETIRE_DEPTH+1)-1:0]   retire_count
);

  localparam int CREDIT_W = $clog2(SCH_CREDITS + 1);
  localparam int ROOM_W = $clog2(RETIRE_DEPTH + 3);

  // pin registers
  logic credit_pin;
  logic rtr_valid_pin;
  logic [RETIRE_W-1:0] rtr_data_pin;
  logic rtr_ready_driven;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pin <= 1'b0;
      rtr_valid_pin <= 1'b0;
      rtr_ready_driven <= 1'b0;
    end else begin
      credit_pin <= sch_credit;
      rtr_valid_pin <= sch_rtr_valid;
      rtr_ready_driven <= sch_rtr_ready;
    end
  end

  always_ff @(posedge clk) begin
    rtr_data_pin <= sch_rtr_data;
  end

  // retire intake
  logic [ROOM_W-1:0] retire_claimed;

  assign retire_push = rtr_valid_pin & rtr_ready_driven & ~rst;
  assign retire_data = rtr_data_pin;

  // a retire may already be in the pin register and another on the pins, neither counted yet
  assign retire_claimed = ROOM_W'(retire_count) + ROOM_W'(retire_push) + ROOM_W'(sch_rtr_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      sch_rtr_ready <= 1'b0;
    end else begin
      sch_rtr_ready <= link_up && retire_claimed < ROOM_W'(RETIRE_DEPTH);
    end
  end

  // command credits
  logic [CREDIT_W-1:0] credits;
  logic send;

  assign send = link_up & ~rst & ~egress_empty & (credits != '0);
  assign egress_pop = send;

  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      credits <= CREDIT_W'(SCH_CREDITS);
    end else begin
      credits <= credits + CREDIT_W'(credit_pin) - CREDIT_W'(send);
    end
  end

  // command launch
  logic cmd_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      sch_cmd_valid <= 1'b0;
    end else begin
      sch_cmd_valid <= send;
    end
  end

  amx_clock_gate u_cmd_gate (
    .clk     (clk),
    .enable  (send),
    .test_se (test_se),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    sch_cmd_data <= egress_data;
  end

endmodule
