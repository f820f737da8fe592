module amx_regfile
  import amx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              acc_valid,
  input  logic                              acc_write,
  input  logic [15:0]                       acc_addr,
  input  logic [31:0]                       acc_wdata,
  output logic                              resp_valid,
  output logic [31:0]                       resp_rdata,
  output logic                              resp_error,

  output logic [MASKS-1:0][ADDR_W-1:0]      masks,
  output logic                              ctrl_enable,
  input  logic                              hub_idle,
  input  logic [NUM_SLICES-1:0]             slice_idle,
  input  logic [NUM_SLICES-1:0]             link_up,
  output logic [1:0]                        csr_sel,
  input  logic [NUM_SLICES-1:0][31:0]       csr_rdata
);

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_MASK = 16'h0010;
  localparam logic [15:0] ADDR_COUNTER = 16'h0100;

  // csr_sel flop, slice pin register, slice csr_rdata flop
  localparam int CSR_LATENCY = 3;

  logic                  status_idle;
  logic [NUM_SLICES-1:0] status_link_up;

  logic                  hit_ctrl;
  logic                  hit_status;
  logic [MASKS-1:0]      hit_mask_low;
  logic [MASKS-1:0]      hit_mask_high;
  logic                  hit_counter;
  logic                  mask_write_allowed;

  logic [31:0]           read_data;
  logic                  access_error;

  logic                  counter_pending;
  logic [1:0]            counter_wait;
  logic [$clog2(NUM_SLICES)-1:0] counter_slice;

  // status inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      status_idle <= 1'b0;
      status_link_up <= '0;
    end else begin
      status_idle <= hub_idle & (&slice_idle);
      status_link_up <= link_up;
    end
  end

  // address decode
  always_comb begin
    hit_ctrl = acc_addr == ADDR_CTRL;
    hit_status = acc_addr == ADDR_STATUS;
    for (int k = 0; k < MASKS; k++) begin
      hit_mask_low[k] = acc_addr == ADDR_MASK + 16'(8 * k);
      hit_mask_high[k] = acc_addr == ADDR_MASK + 16'(8 * k + 4);
    end
    hit_counter = acc_addr[15:7] == ADDR_COUNTER[15:7] && acc_addr[1:0] == 2'b00;
    mask_write_allowed = ~ctrl_enable & status_idle;
  end

  always_comb begin
    read_data = '0;
    access_error = 1'b0;
    if (hit_ctrl) begin
      read_data[0] = ctrl_enable;
    end else if (hit_status) begin
      read_data[0] = status_idle;
      read_data[15:8] = status_link_up;
      access_error = acc_write;
    end else if (|hit_mask_low || |hit_mask_high) begin
      for (int k = 0; k < MASKS; k++) begin
        if (hit_mask_low[k]) begin
          read_data = masks[k][31:0];
        end
        if (hit_mask_high[k]) begin
          read_data[ADDR_W-33:0] = masks[k][ADDR_W-1:32];
        end
      end
      access_error = acc_write & ~mask_write_allowed;
    end else if (hit_counter) begin
      access_error = acc_write;
    end else begin
      access_error = 1'b1;
    end

    if (acc_write) begin
      read_data = '0;
    end
  end

  // control and mask registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b1;
      for (int k = 0; k < MASKS; k++) begin
        masks[k] <= (ADDR_W'(1) << k) | (ADDR_W'(1) << (k + 9)) | (ADDR_W'(1) << (k + 18)) | (ADDR_W'(1) << (k + 27));
      end
    end else if (acc_valid && acc_write) begin
      if (hit_ctrl) begin
        ctrl_enable <= acc_wdata[0];
      end
      for (int k = 0; k < MASKS; k++) begin
        if (hit_mask_low[k] && mask_write_allowed) begin
          masks[k][31:0] <= acc_wdata;
        end
        if (hit_mask_high[k] && mask_write_allowed) begin
          masks[k][ADDR_W-1:32] <= acc_wdata[ADDR_W-33:0];
        end
      end
    end
  end

  // slice counter read
  always_ff @(posedge clk) begin
    if (rst) begin
      csr_sel <= '0;
      counter_pending <= 1'b0;
      counter_wait <= '0;
    end else if (acc_valid && hit_counter && !acc_write) begin
      csr_sel <= acc_addr[3:2];
      counter_pending <= 1'b1;
      counter_wait <= 2'(CSR_LATENCY - 1);
    end else if (counter_pending) begin
      counter_wait <= counter_wait - 1'b1;
      if (counter_wait == '0) begin
        counter_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid && hit_counter && !acc_write) begin
      counter_slice <= acc_addr[6:4];
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= (acc_valid && !(hit_counter && !acc_write)) || (counter_pending && counter_wait == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (counter_pending && counter_wait == '0) begin
      resp_rdata <= csr_rdata[counter_slice];
      resp_error <= 1'b0;
    end else if (acc_valid) begin
      resp_rdata <= read_data;
      resp_error <= access_error;
    end
  end

endmodule
