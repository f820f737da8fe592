module amx_allocator
  import amx_pkg::*;
(
  input  logic                                                      clk,
  input  logic                                                      rst,
  input  logic [NUM_SLICES-1:0]                                     slc_credit,
  input  logic [NUM_PORTS-1:0][WINDOW_DEPTH-1:0]                    entry_ready,
  input  logic [NUM_PORTS-1:0][WINDOW_DEPTH-1:0][NUM_SLICES-1:0]    entry_pc,
  input  logic [NUM_PORTS-1:0][WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0]  entry_older,
  output logic [NUM_PORTS-1:0][WINDOW_DEPTH-1:0]                    take,
  output logic [NUM_SLICES-1:0][NUM_PORTS-1:0]                      slice_take
);

  localparam int CREDIT_W = $clog2(INGRESS_DEPTH + 1);

  function automatic logic [NUM_PORTS-1:0] lowest(input logic [NUM_PORTS-1:0] bits);
    for (int l = 0; l < NUM_PORTS; l++) begin
      lowest[l] = bits[l] & ~|(bits & NUM_PORTS'((1 << l) - 1));
    end
  endfunction

  logic [NUM_SLICES-1:0][CREDIT_W-1:0]         credits;
  logic [NUM_SLICES-1:0]                       credit_ok;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]        last;

  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]        request;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]        after_last;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]        request_after;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]        grant;
  logic [NUM_PORTS-1:0][WINDOW_DEPTH-1:0]      granted;
  logic [NUM_SLICES-1:0]                       slice_taken;

  // requests per slice
  always_comb begin
    request = '0;
    for (int l = 0; l < NUM_PORTS; l++) begin
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          request[s][l] = request[s][l] | (entry_ready[l][e] & entry_pc[l][e][s] & credit_ok[s]);
        end
      end
    end
  end

  // round robin per slice
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int l = 0; l < NUM_PORTS; l++) begin
        after_last[s][l] = |(last[s] & NUM_PORTS'((1 << l) - 1));
      end
      request_after[s] = request[s] & after_last[s];
      grant[s] = (|request_after[s]) ? lowest(request_after[s]) : lowest(request[s]);
    end
  end

  // oldest grant per lane
  always_comb begin
    for (int l = 0; l < NUM_PORTS; l++) begin
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        granted[l][e] = 1'b0;
        for (int s = 0; s < NUM_SLICES; s++) begin
          granted[l][e] = granted[l][e] | (entry_pc[l][e][s] & grant[s][l]);
        end
        granted[l][e] = granted[l][e] & entry_ready[l][e];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_PORTS; l++) begin
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        take[l][e] = granted[l][e] & ~|(granted[l] & entry_older[l][e]);
      end
    end
  end

  always_comb begin
    slice_take = '0;
    for (int l = 0; l < NUM_PORTS; l++) begin
      for (int e = 0; e < WINDOW_DEPTH; e++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          slice_take[s][l] = slice_take[s][l] | (take[l][e] & entry_pc[l][e][s]);
        end
      end
    end
  end

  // credits and pointers
  logic [NUM_SLICES-1:0][CREDIT_W-1:0] credits_added;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0] credits_spent;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_taken[s] = |slice_take[s];
      credits_added[s] = credits[s] + CREDIT_W'(slc_credit[s]);
      credits_spent[s] = credits_added[s] - CREDIT_W'(1);
    end
  end

  // the counter starts empty and the slice returns its eight credits after its own reset,
  // so nothing is sent into a slice that is still in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
      credit_ok <= '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        last[s] <= NUM_PORTS'(1) << (NUM_PORTS - 1);
      end
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (slice_taken[s]) begin
          credits[s] <= credits_spent[s];
          credit_ok[s] <= credits_spent[s] != '0;
          last[s] <= slice_take[s];
        end else begin
          credits[s] <= credits_added[s];
          credit_ok[s] <= credits_added[s] != '0;
        end
      end
    end
  end

endmodule
