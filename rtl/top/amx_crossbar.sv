module amx_crossbar
  import amx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [NUM_SLICES-1:0][NUM_PORTS-1:0] slice_take,
  input  logic [NUM_PORTS-1:0][SLC_CMD_W-1:0]  launch_cmd,
  output logic [NUM_SLICES-1:0]                slc_in_valid,
  output logic [NUM_SLICES-1:0][SLC_CMD_W-1:0] slc_in_cmd
);

  logic [NUM_SLICES-1:0][NUM_PORTS-1:0] select;

  // select registered beside the launch registers
  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
    end else begin
      select <= slice_take;
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      slc_in_valid[s] = |select[s];
      slc_in_cmd[s] = '0;
      for (int l = 0; l < NUM_PORTS; l++) begin
        slc_in_cmd[s] = slc_in_cmd[s] | ({SLC_CMD_W{select[s][l]}} & launch_cmd[l]);
      end
    end
  end

endmodule
