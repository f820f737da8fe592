// the kit has no mux cell, so the hierarchy is kept to give the constraints one fixed output pin
(* keep_hierarchy *)
module amx_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk_test : clk_func;

endmodule
