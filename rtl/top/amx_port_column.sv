module amx_port_column
  import amx_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_se,
  input  logic             cl_valid,
  input  logic [CMD_W-1:0] cl_cmd,
  output logic             cl_ready,
  input  logic             enable,
  output logic             col_valid,
  output logic [CMD_W-1:0] col_cmd,
  input  logic [1:0]       win_credit_return,
  input  logic             slot_free,
  output logic             idle
);

  localparam int PTR_W = $clog2(PORT_FIFO_DEPTH);
  localparam int COUNT_W = $clog2(PORT_FIFO_DEPTH + 1);
  localparam int WINDOW_W = $clog2(WINDOW_DEPTH + 1);
  localparam int SLOT_COUNT_W = $clog2(SLOTS + 1);

  logic                    accept;
  logic                    input_clk;
  logic                    in_valid;
  logic [CMD_W-1:0]        in_cmd;

  logic [PTR_W-1:0]        wr_ptr;
  logic [PTR_W-1:0]        rd_ptr;
  logic [PTR_W-1:0]        read_addr;
  logic [COUNT_W-1:0]      count;
  logic [COUNT_W-1:0]      count_next;
  logic                    stored;
  logic                    read_enable;
  logic                    head_ready;
  logic [CMD_W-1:0]        head_cmd;
  logic                    push;
  logic                    pop;

  logic                    hold;
  logic                    candidate_valid;
  logic                    need_two;
  logic                    window_ok;
  logic                    send;
  logic [WINDOW_W-1:0]     window_credits;
  logic [WINDOW_W-1:0]     window_used;
  logic [SLOT_COUNT_W-1:0] slot_credits;

  // input register
  assign accept = cl_valid & cl_ready;

  amx_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (accept),
    .test_se (test_se),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_cmd <= cl_cmd;
  end

  // send to the hub
  assign stored = count != '0;
  assign candidate_valid = stored ? head_ready : in_valid;
  assign col_cmd = stored ? head_cmd : in_cmd;
  assign need_two = col_cmd[CMD_SIZE64];
  assign window_ok = need_two ? (window_credits >= WINDOW_W'(2)) : (window_credits != '0);
  assign send = candidate_valid & window_ok & (slot_credits != '0) & ~hold;
  assign col_valid = send;

  // port fifo
  assign pop = send & stored;
  assign push = in_valid & ~(send & ~stored);
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);
  assign read_addr = pop ? rd_ptr + PTR_W'(1) : rd_ptr;
  assign read_enable = stored | in_valid;

  amx_regfile_32x46 u_fifo (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_addr),
    .rd_data (head_cmd),
    .wr_en   (push),
    .wr_addr (wr_ptr),
    .wr_data (in_cmd)
  );

  // a read of the word written at the same edge is undefined, so the head is read again
  // one cycle later before it counts as ready
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      head_ready <= 1'b0;
      hold <= 1'b0;
    end else begin
      in_valid <= accept;
      wr_ptr <= wr_ptr + PTR_W'(push);
      rd_ptr <= rd_ptr + PTR_W'(pop);
      count <= count_next;
      head_ready <= read_enable & ~(push & (wr_ptr == read_addr));
      hold <= send & need_two;
    end
  end

  // credits
  assign window_used = send ? (need_two ? WINDOW_W'(2) : WINDOW_W'(1)) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_credits <= WINDOW_W'(WINDOW_DEPTH);
      slot_credits <= SLOT_COUNT_W'(SLOTS);
    end else begin
      window_credits <= window_credits - window_used + WINDOW_W'(win_credit_return);
      slot_credits <= slot_credits - SLOT_COUNT_W'(send) + SLOT_COUNT_W'(slot_free);
    end
  end

  // ready and idle
  // cl_valid arrives late in the cycle, so both outcomes of the room check are formed
  // first and cl_valid only selects between them
  logic room_for_one;
  logic room_for_two;

  assign room_for_one = count_next < COUNT_W'(PORT_FIFO_DEPTH);
  assign room_for_two = count_next < COUNT_W'(PORT_FIFO_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      cl_ready <= 1'b0;
      idle <= 1'b1;
    end else begin
      cl_ready <= enable & (accept ? room_for_two : room_for_one);
      idle <= ~accept & (count_next == '0);
    end
  end

endmodule
