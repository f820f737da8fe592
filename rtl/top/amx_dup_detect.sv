module amx_dup_detect
  import amx_pkg::*;
(
  input  logic [NUM_PORTS-1:0]                 read_valid,
  input  logic [NUM_PORTS-1:0][ADDR_W-1:0]     addr,
  input  logic [NUM_PORTS-1:0][PC_W-1:0]       pc,
  input  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] pc_busy,
  output logic [NUM_PORTS-1:0]                 marker,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  partner
);

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] same;
  logic [NUM_PORTS-1:0]                crowded;
  logic [NUM_PORTS-1:0]                pc_free;

  // lower lanes reading the same address
  always_comb begin
    same = '0;
    for (int j = 1; j < NUM_PORTS; j++) begin
      for (int i = 0; i < j; i++) begin
        same[j][i] = read_valid[i] & read_valid[j] & (addr[i] == addr[j]);
      end
    end
  end

  // two or more lower matches
  always_comb begin
    crowded = '0;
    for (int j = 2; j < NUM_PORTS; j++) begin
      for (int a = 0; a < j - 1; a++) begin
        for (int b = a + 1; b < j; b++) begin
          crowded[j] = crowded[j] | (same[j][a] & same[j][b]);
        end
      end
    end
  end

  // the second lane merges only when its window holds nothing for that pseudo-channel,
  // because an older entry there would otherwise be passed by the merged read
  always_comb begin
    for (int j = 0; j < NUM_PORTS; j++) begin
      pc_free[j] = ~pc_busy[j][pc[j]];
      marker[j] = (|same[j]) & ~crowded[j] & pc_free[j];
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int j = 0; j < NUM_PORTS; j++) begin
        partner[i][j] = marker[j] & same[j][i];
      end
    end
  end

endmodule
