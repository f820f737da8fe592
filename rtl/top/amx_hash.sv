module amx_hash
  import amx_pkg::*;
(
  input  logic [ADDR_W-1:0]            addr,
  input  logic [MASKS-1:0][ADDR_W-1:0] masks,
  output logic [PC_W-1:0]              pc,
  output logic [BUCKET_W-1:0]          bucket
);

  logic [MASKS-1:0] fold;

  always_comb begin
    for (int k = 0; k < MASKS; k++) begin
      fold[k] = ^(addr & masks[k]);
    end
  end

  assign pc = fold[PC_W-1:0];
  assign bucket = fold[MASKS-1:PC_W];

endmodule
