module amx_entry_state
  import amx_pkg::*;
(
  input  logic                         clk,
  input  logic                         link_rst,
  input  logic                         test_se,
  input  logic [BUCKET_W-1:0]          bucket,
  output logic [3:0]                   live,
  output logic [1:0][GEN_W-1:0]        write_generation,
  output logic [3:0][GEN_W-1:0]        generation_next,
  input  logic [3:0]                   update,
  input  logic                         retire_valid,
  input  logic [RETIRE_W-1:0]          retire_data,
  output logic                         retire_pop,
  output logic [7:0]                   outstanding,
  output logic                         outstanding_full,
  output logic                         busy
);

  // entries are numbered {table, way}: rd0, rd1, wr0, wr1
  logic [3:0][BUCKETS-1:0] valid;
  logic [3:0][BUCKETS-1:0][GEN_W-1:0] generations;

  // retire match, taken against the flops in the cycle of the pop
  // Comparing the generation a cycle early keeps the 64:1 generation mux off the L1 decision.
  // An L1 update of that entry at the same edge makes the generation stale, so it cancels the match.
  logic [1:0] pop_entry;
  logic [BUCKET_W-1:0] pop_bucket;
  logic pop_match;

  assign retire_pop = retire_valid;
  assign pop_entry = {retire_data[RTR_TABLE], retire_data[RTR_WAY]};
  assign pop_bucket = retire_data[RTR_BUCKET_LSB +: BUCKET_W];
  assign pop_match = retire_valid
                     && valid[pop_entry][pop_bucket]
                     && generations[pop_entry][pop_bucket] == retire_data[RTR_GEN_LSB +: GEN_W]
                     && !(update[pop_entry] && bucket == pop_bucket);

  // retire register
  logic retire_match;
  logic retire_clk;
  logic [RETIRE_W-1:0] retire_word;

  always_ff @(posedge clk) begin
    if (link_rst) begin
      retire_match <= 1'b0;
    end else begin
      retire_match <= pop_match;
    end
  end

  amx_clock_gate u_retire_gate (
    .clk     (clk),
    .enable  (retire_valid),
    .test_se (test_se),
    .gclk    (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    retire_word <= retire_data;
  end

  logic [1:0] retire_entry;
  logic [BUCKET_W-1:0] retire_bucket;
  logic [3:0][BUCKETS-1:0] retire_frees;

  assign retire_entry = {retire_word[RTR_TABLE], retire_word[RTR_WAY]};
  assign retire_bucket = retire_word[RTR_BUCKET_LSB +: BUCKET_W];

  always_comb begin
    retire_frees = '0;
    retire_frees[retire_entry][retire_bucket] = retire_match;
  end

  // l1 bucket view, a retire freeing an entry in this cycle already counts
  for (genvar e = 0; e < 4; e++) begin : g_view
    assign live[e] = valid[e][bucket] && !retire_frees[e][bucket];
    assign generation_next[e] = generations[e][bucket] + 1'b1;
  end

  assign write_generation[0] = generations[2][bucket];
  assign write_generation[1] = generations[3][bucket];

  // valid and generation flops
  // an l1 update of the entry wins over its retire, which is then dropped. the generations
  // are reset with the valid flops because a retire compares them as control state
  logic [BUCKETS-1:0] bucket_select;

  always_comb begin
    bucket_select = '0;
    bucket_select[bucket] = 1'b1;
  end

  // every generation of one way takes the same data, so each bucket's register only needs its own clock gate
  logic [3:0][GEN_W-1:0] generation_load;

  for (genvar e = 0; e < 4; e++) begin : g_table_way
    assign generation_load[e] = link_rst ? '0 : generation_next[e];

    for (genvar b = 0; b < BUCKETS; b++) begin : g_bucket
      logic write;
      logic generation_clk;
      logic [GEN_W-1:0] generation;

      assign write = update[e] && bucket_select[b];

      always_ff @(posedge clk) begin
        if (link_rst) begin
          valid[e][b] <= 1'b0;
        end else if (write) begin
          valid[e][b] <= 1'b1;
        end else if (retire_frees[e][b]) begin
          valid[e][b] <= 1'b0;
        end
      end

      amx_clock_gate u_generation_gate (
        .clk     (clk),
        .enable  (write | link_rst),
        .test_se (test_se),
        .gclk    (generation_clk)
      );

      always_ff @(posedge generation_clk) begin
        generation <= generation_load[e];
      end

      assign generations[e][b] = generation;
    end
  end

  // outstanding counter, +1 per sent command and -1 per popped retire
  logic send;

  assign send = |update;
  assign outstanding_full = outstanding == 8'(OUTSTANDING_MAX);

  always_ff @(posedge clk) begin
    if (link_rst) begin
      outstanding <= '0;
    end else if (send && !retire_pop) begin
      outstanding <= outstanding + 1'b1;
    end else if (!send && retire_pop) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  assign busy = retire_match || |valid;

endmodule
