module amx_ingress_queue
  import amx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_se,
  input  logic                 in_valid,
  input  logic [SLC_CMD_W-1:0] in_cmd,
  output logic                 issue_valid,
  output logic [SLC_CMD_W-1:0] issue_cmd,
  input  logic                 accept,
  input  logic                 replay,
  output logic                 credit,
  output logic                 empty
);

  localparam int INDEX_W = $clog2(INGRESS_DEPTH);
  localparam int POINTER_W = INDEX_W + 1;
  localparam int STARTUP_WAIT = 3;
  localparam int STARTUP_W = $clog2(INGRESS_DEPTH + STARTUP_WAIT + 1);
  localparam logic [STARTUP_W-1:0] STARTUP_CREDITS = STARTUP_W'(INGRESS_DEPTH);

  // pointers
  logic [POINTER_W-1:0] head_ptr;
  logic [POINTER_W-1:0] issue_ptr;
  logic [POINTER_W-1:0] write_ptr;
  logic waiting;

  assign waiting = issue_ptr != write_ptr;
  assign issue_valid = waiting || in_valid;
  assign empty = head_ptr == write_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ptr <= '0;
      issue_ptr <= '0;
      write_ptr <= '0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (accept) begin
        head_ptr <= head_ptr + 1'b1;
      end
      if (replay) begin
        issue_ptr <= head_ptr;
      end else if (issue_valid) begin
        issue_ptr <= issue_ptr + 1'b1;
      end
    end
  end

  // entries
  logic [SLC_CMD_W-1:0] entries [INGRESS_DEPTH];

  for (genvar entry = 0; entry < INGRESS_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [SLC_CMD_W-1:0] cmd;

    amx_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid && write_ptr[INDEX_W-1:0] == INDEX_W'(entry)),
      .test_se (test_se),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      cmd <= in_cmd;
    end

    assign entries[entry] = cmd;
  end

  // l0 select, pin register when nothing older waits
  assign issue_cmd = waiting ? entries[issue_ptr[INDEX_W-1:0]] : in_cmd;

  // credits
  // the eight initial pulses start four cycles after reset release, because the hub's
  // reset synchronizer can release one cycle later and would lose an earlier pulse
  logic [STARTUP_W-1:0] startup_count;
  logic startup_due;

  assign startup_due = startup_count != '0 && startup_count <= STARTUP_CREDITS;

  always_ff @(posedge clk) begin
    if (rst) begin
      startup_count <= STARTUP_W'(INGRESS_DEPTH + STARTUP_WAIT);
      credit <= 1'b0;
    end else begin
      credit <= accept || startup_due;
      if (startup_count > STARTUP_CREDITS || (startup_due && !accept)) begin
        startup_count <= startup_count - 1'b1;
      end
    end
  end

endmodule
