module amx_async_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 16
) (
  input  logic                       wr_clk,
  input  logic                       wr_rst,
  input  logic                       wr_en,
  input  logic [WIDTH-1:0]           wr_data,
  output logic [$clog2(DEPTH+1)-1:0] wr_free,
  output logic [$clog2(DEPTH+1)-1:0] wr_count,
  input  logic                       test_se,
  input  logic                       rd_clk,
  input  logic                       rd_rst,
  input  logic                       rd_en,
  output logic [WIDTH-1:0]           rd_data,
  output logic                       rd_empty
);

  localparam int POINTER_W = $clog2(2 * DEPTH);
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // the 2*DEPTH pointer states are the middle of the reflected gray sequence, so the wrap
  // from LAST to FIRST also changes one bit when DEPTH is not a power of two
  localparam int FIRST_INDEX = (2 ** POINTER_W - 2 * DEPTH) / 2;
  localparam logic [POINTER_W-1:0] FIRST = POINTER_W'(FIRST_INDEX);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(FIRST_INDEX + 2 * DEPTH - 1);
  localparam logic [POINTER_W-1:0] FIRST_GRAY = FIRST ^ (FIRST >> 1);
  localparam logic [ADDR_W-1:0] LAST_ADDR = ADDR_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0] FREE_MAX = COUNT_W'(DEPTH);
  localparam logic [COUNT_W-1:0] WRAP = COUNT_W'(2 * DEPTH);

  function automatic logic [POINTER_W-1:0] next_index(input logic [POINTER_W-1:0] index);
    if (index == LAST) begin
      return FIRST;
    end
    return index + 1'b1;
  endfunction

  // every code is xored with the gray value of FIRST, so the reset state is all zeros like amx_sync
  function automatic logic [POINTER_W-1:0] to_code(input logic [POINTER_W-1:0] index);
    return index ^ (index >> 1) ^ FIRST_GRAY;
  endfunction

  function automatic logic [POINTER_W-1:0] to_index(input logic [POINTER_W-1:0] code);
    logic [POINTER_W-1:0] gray;
    logic [POINTER_W-1:0] index;
    gray = code ^ FIRST_GRAY;
    index[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      index[i] = index[i+1] ^ gray[i];
    end
    return index;
  endfunction

  // write pointer
  logic [POINTER_W-1:0] wr_index;
  logic [POINTER_W-1:0] wr_index_next;
  logic [POINTER_W-1:0] wr_code;
  logic [ADDR_W-1:0] wr_addr;

  assign wr_index_next = wr_en ? next_index(wr_index) : wr_index;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_index <= FIRST;
      wr_code <= '0;
      wr_addr <= '0;
    end else if (wr_en) begin
      wr_index <= wr_index_next;
      wr_code <= to_code(wr_index_next);
      wr_addr <= (wr_addr == LAST_ADDR) ? '0 : wr_addr + 1'b1;
    end
  end

  // occupancy after this edge's write
  logic [POINTER_W-1:0] rd_code;
  logic [POINTER_W-1:0] rd_code_seen;
  logic [POINTER_W-1:0] rd_index_seen;
  logic [COUNT_W-1:0] wr_used;

  amx_sync #(
    .WIDTH (POINTER_W)
  ) u_rd_code_sync (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (rd_code),
    .q   (rd_code_seen)
  );

  assign rd_index_seen = to_index(rd_code_seen);
  assign wr_used = COUNT_W'(wr_index_next - rd_index_seen) + (wr_index_next < rd_index_seen ? WRAP : '0);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_count <= '0;
      wr_free <= FREE_MAX;
    end else begin
      wr_count <= wr_used;
      wr_free <= FREE_MAX - wr_used;
    end
  end

  // storage
  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] word;

    amx_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (wr_en && wr_addr == ADDR_W'(entry)),
      .test_se (test_se),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entries[entry] = word;
  end

  // read pointer
  logic [POINTER_W-1:0] rd_index;
  logic [POINTER_W-1:0] rd_index_next;
  logic [ADDR_W-1:0] rd_addr;
  logic [POINTER_W-1:0] wr_code_seen;

  assign rd_index_next = next_index(rd_index);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_index <= FIRST;
      rd_code <= '0;
      rd_addr <= '0;
    end else if (rd_en) begin
      rd_index <= rd_index_next;
      rd_code <= to_code(rd_index_next);
      rd_addr <= (rd_addr == LAST_ADDR) ? '0 : rd_addr + 1'b1;
    end
  end

  amx_sync #(
    .WIDTH (POINTER_W)
  ) u_wr_code_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_code),
    .q   (wr_code_seen)
  );

  assign rd_empty = rd_code == wr_code_seen;
  assign rd_data = entries[rd_addr];

endmodule
