module amx_match_pipe
  import amx_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               link_rst,
  input  logic                               link_up,
  input  logic                               test_se,
  input  logic                               issue_valid,
  input  logic [SLC_CMD_W-1:0]               issue_cmd,
  output logic                               accept,
  output logic                               replay,
  output logic [BUCKET_W-1:0]                bucket,
  input  logic [3:0]                         live,
  input  logic [1:0][GEN_W-1:0]              write_generation,
  input  logic [3:0][GEN_W-1:0]              generation_next,
  input  logic                               outstanding_full,
  output logic [3:0]                         update,
  input  logic [$clog2(EGRESS_DEPTH+1)-1:0]  egress_free,
  output logic                               egress_wr_valid,
  output logic [EGRESS_W-1:0]                egress_wr_data,
  output logic                               ack_valid,
  output logic [SLC_ROUTE_W-1:0]             ack_route,
  output logic                               ack_link_down,
  output logic                               lookup_accepted,
  output logic                               lookup_replayed,
  output logic                               busy
);

  localparam int WORD_W = 64;
  localparam int EGRESS_COUNT_W = $clog2(EGRESS_DEPTH + 1);
  localparam int SEQUENCE_W = EGRESS_W - LNK_SEQ_LSB;

  // l1 command register
  logic l1_valid;
  logic l1_clk;
  logic [SLC_CMD_W-1:0] l1_cmd;

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= issue_valid && !replay;
    end
  end

  amx_clock_gate u_l1_gate (
    .clk     (clk),
    .enable  (issue_valid),
    .test_se (test_se),
    .gclk    (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_cmd <= issue_cmd;
  end

  logic [ADDR_W-1:0] l1_addr;
  logic l1_write;
  logic [SLC_ROUTE_W-1:0] l1_route;

  assign l1_addr = l1_cmd[SLC_ADDR_LSB +: ADDR_W];
  assign l1_write = l1_cmd[SLC_WRITE];
  assign bucket = l1_cmd[SLC_BUCKET_LSB +: BUCKET_W];
  assign l1_route = l1_cmd[SLC_ROUTE_LSB +: SLC_ROUTE_W];

  // l2 and l3 word registers
  logic [3:0] l2_word_write;
  logic [BUCKET_W-1:0] l2_bucket;
  logic [ADDR_W-1:0] l2_addr;
  logic l2_mergeable;
  logic [3:0] l3_word_write;
  logic [BUCKET_W-1:0] l3_bucket;
  logic [ADDR_W-1:0] l3_addr;
  logic l3_mergeable;

  // table srams, read at l0 and written from l2
  logic [BUCKET_W-1:0] read_bucket;
  logic [WORD_W-1:0] read_word;
  logic [WORD_W-1:0] write_word;
  logic [3:0][WORD_W-1:0] sram_word;

  assign read_bucket = issue_cmd[SLC_BUCKET_LSB +: BUCKET_W];
  assign read_word = {{(WORD_W - ADDR_W - 1){1'b0}}, l2_mergeable, l2_addr};
  assign write_word = {{(WORD_W - ADDR_W){1'b0}}, l2_addr};

  amx_regfile_64x64 u_rd_way0 (
    .clk     (clk),
    .rd_en   (issue_valid),
    .rd_addr (read_bucket),
    .rd_data (sram_word[0]),
    .wr_en   (l2_word_write[0]),
    .wr_addr (l2_bucket),
    .wr_data (read_word)
  );

  amx_regfile_64x64 u_rd_way1 (
    .clk     (clk),
    .rd_en   (issue_valid),
    .rd_addr (read_bucket),
    .rd_data (sram_word[1]),
    .wr_en   (l2_word_write[1]),
    .wr_addr (l2_bucket),
    .wr_data (read_word)
  );

  amx_regfile_64x64 u_wr_way0 (
    .clk     (clk),
    .rd_en   (issue_valid),
    .rd_addr (read_bucket),
    .rd_data (sram_word[2]),
    .wr_en   (l2_word_write[2]),
    .wr_addr (l2_bucket),
    .wr_data (write_word)
  );

  amx_regfile_64x64 u_wr_way1 (
    .clk     (clk),
    .rd_en   (issue_valid),
    .rd_addr (read_bucket),
    .rd_data (sram_word[3]),
    .wr_en   (l2_word_write[3]),
    .wr_addr (l2_bucket),
    .wr_data (write_word)
  );

  // newest word of each way
  // the l2 and l3 compares run beside the sram access and only the sram compare
  // follows its data, so the selects are one-hot and stay off the critical path
  logic l2_same_bucket;
  logic l3_same_bucket;
  logic l2_addr_equal;
  logic l3_addr_equal;
  logic [3:0] use_l2;
  logic [3:0] use_l3;
  logic [3:0] use_sram;
  logic [3:0] sram_equal;
  logic [3:0] hit;
  logic [1:0] mergeable;

  assign l2_same_bucket = l2_bucket == bucket;
  assign l3_same_bucket = l3_bucket == bucket;
  assign l2_addr_equal = l2_addr == l1_addr;
  assign l3_addr_equal = l3_addr == l1_addr;

  for (genvar e = 0; e < 4; e++) begin : g_way
    assign use_l2[e] = l2_word_write[e] && l2_same_bucket;
    assign use_l3[e] = l3_word_write[e] && l3_same_bucket && !use_l2[e];
    assign use_sram[e] = !use_l2[e] && !use_l3[e];
    assign sram_equal[e] = sram_word[e][ADDR_W-1:0] == l1_addr;
    assign hit[e] = live[e]
                    && ((use_l2[e] && l2_addr_equal)
                        || (use_l3[e] && l3_addr_equal)
                        || (use_sram[e] && sram_equal[e]));
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_mergeable
    assign mergeable[w] = (use_l2[w] && l2_mergeable)
                          || (use_l3[w] && l3_mergeable)
                          || (use_sram[w] && sram_word[w][ADDR_W]);
  end

  // hit vectors
  logic read_hit;
  logic write_hit;
  logic read_hit_mergeable;
  logic [1:0] read_target;
  logic [1:0] write_target;
  logic read_placed;
  logic write_placed;

  assign read_hit = hit[0] || hit[1];
  assign write_hit = hit[2] || hit[3];
  assign read_hit_mergeable = (hit[0] && mergeable[0]) || (hit[1] && mergeable[1]);

  // a hit entry, else the first free way
  assign read_target[0] = hit[0] || (!read_hit && !live[0]);
  assign read_target[1] = hit[1] || (!read_hit && live[0] && !live[1]);
  assign write_target[0] = hit[2] || (!write_hit && !live[2]);
  assign write_target[1] = hit[3] || (!write_hit && live[2] && !live[3]);
  assign read_placed = read_target[0] || read_target[1];
  assign write_placed = write_target[0] || write_target[1];

  // decision
  // a read that finds both read ways held by other addresses and no pending write goes without an
  // entry, which only later merges would use. a read with a pending write still needs one, because
  // only a raw command carries the dependency
  logic no_entry;
  logic egress_room;
  logic placed;
  logic send;
  logic [3:0] target;
  logic [1:0] op;
  logic merge;
  logic [3:0] word_write;

  assign no_entry = !l1_write && !read_placed && !write_hit;
  assign egress_room = egress_free > EGRESS_COUNT_W'(egress_wr_valid);
  assign placed = l1_write ? write_placed : (read_placed || !write_hit);
  assign send = l1_valid && link_up && placed && egress_room && !outstanding_full;
  assign accept = l1_valid && (!link_up || (placed && egress_room && !outstanding_full));
  assign replay = l1_valid && link_up && !(placed && egress_room && !outstanding_full);

  assign target = l1_write ? {write_target, 2'b00} : {2'b00, read_target};
  assign update = send ? target : 4'b0000;
  assign merge = l1_write ? write_hit : (!write_hit && read_hit_mergeable);

  always_comb begin
    if (!l1_write && write_hit) begin
      op = OP_RAW;
    end else if (merge) begin
      op = OP_MERGE;
    end else if (no_entry) begin
      op = OP_NO_ENTRY;
    end else begin
      op = OP_NEW;
    end
  end

  // a write clears the mergeable flag of a pending read of its address
  assign word_write[1:0] = l1_write ? hit[1:0] : (merge ? 2'b00 : read_target);
  assign word_write[3:2] = (l1_write && !write_hit) ? write_target : 2'b00;

  // link command fields
  logic [GEN_W-1:0] send_generation;
  logic dependency_way;
  logic [GEN_W-1:0] dependency_generation;

  always_comb begin
    send_generation = '0;
    for (int e = 0; e < 4; e++) begin
      if (target[e]) begin
        send_generation = send_generation | generation_next[e];
      end
    end
  end

  assign dependency_way = hit[3];
  assign dependency_generation = hit[3] ? write_generation[1] : write_generation[0];

  // link sequence number
  logic [SEQUENCE_W-1:0] sequence_number;

  always_ff @(posedge clk) begin
    if (link_rst) begin
      sequence_number <= '0;
    end else if (send) begin
      sequence_number <= sequence_number + 1'b1;
    end
  end

  // l2 register
  logic l2_ack;
  logic l2_clk;
  logic l2_write;
  logic [1:0] l2_op;
  logic l2_way;
  logic [GEN_W-1:0] l2_generation;
  logic l2_dependency_way;
  logic [GEN_W-1:0] l2_dependency_generation;
  logic [SLC_ROUTE_W-1:0] l2_route;
  logic [SEQUENCE_W-1:0] l2_sequence;
  logic l2_link_down;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_ack <= 1'b0;
      egress_wr_valid <= 1'b0;
      l2_word_write <= '0;
    end else begin
      l2_ack <= accept;
      egress_wr_valid <= send;
      l2_word_write <= send ? word_write : 4'b0000;
    end
  end

  amx_clock_gate u_l2_gate (
    .clk     (clk),
    .enable  (l1_valid),
    .test_se (test_se),
    .gclk    (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_addr <= l1_addr;
    l2_bucket <= bucket;
    l2_write <= l1_write;
    l2_mergeable <= !l1_write;
    l2_op <= op;
    l2_way <= l1_write ? target[3] : target[1];
    l2_generation <= send_generation;
    l2_dependency_way <= op == OP_RAW && dependency_way;
    l2_dependency_generation <= op == OP_RAW ? dependency_generation : '0;
    l2_route <= l1_route;
    l2_sequence <= sequence_number;
    l2_link_down <= !link_up;
  end

  assign egress_wr_data[LNK_ADDR_LSB +: ADDR_W] = l2_addr;
  assign egress_wr_data[LNK_WRITE] = l2_write;
  assign egress_wr_data[LNK_OP_LSB +: 2] = l2_op;
  assign egress_wr_data[LNK_WAY] = l2_way;
  assign egress_wr_data[LNK_BUCKET_LSB +: BUCKET_W] = l2_bucket;
  assign egress_wr_data[LNK_GEN_LSB +: GEN_W] = l2_generation;
  assign egress_wr_data[LNK_DEP_WAY] = l2_dependency_way;
  assign egress_wr_data[LNK_DEP_GEN_LSB +: GEN_W] = l2_dependency_generation;
  assign egress_wr_data[LNK_PORT_LSB +: PC_W] = l2_route[SLC_PORT_LSB - SLC_ROUTE_LSB +: PC_W];
  assign egress_wr_data[LNK_HALF] = l2_route[SLC_HALF - SLC_ROUTE_LSB];
  assign egress_wr_data[LNK_DUP] = l2_route[SLC_DUP - SLC_ROUTE_LSB];
  assign egress_wr_data[LNK_SEQ_LSB +: SEQUENCE_W] = l2_sequence;

  // l3 holds the words written at the edge of the last sram read
  logic l3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      l3_word_write <= '0;
    end else begin
      l3_word_write <= l2_word_write;
    end
  end

  amx_clock_gate u_l3_gate (
    .clk     (clk),
    .enable  (|l2_word_write),
    .test_se (test_se),
    .gclk    (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_addr <= l2_addr;
    l3_bucket <= l2_bucket;
    l3_mergeable <= l2_mergeable;
  end

  // acknowledge register
  logic ack_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= l2_ack;
    end
  end

  amx_clock_gate u_ack_gate (
    .clk     (clk),
    .enable  (l2_ack),
    .test_se (test_se),
    .gclk    (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_route <= l2_route;
    ack_link_down <= l2_link_down;
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_accepted <= 1'b0;
      lookup_replayed <= 1'b0;
    end else begin
      lookup_accepted <= accept;
      lookup_replayed <= replay;
    end
  end

  assign busy = l1_valid || l2_ack || ack_valid;

endmodule
