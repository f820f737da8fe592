module amx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic meta;

  // assertion passes both flops too, so no foreign reset edge reaches running logic
  always_ff @(posedge clk) begin
    meta <= ~rst_n_in;
    rst_out <= meta;
  end

endmodule
