module amx_rejoin
  import amx_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   test_se,

  input  logic [NUM_PORTS-1:0]                   alloc_valid,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]        alloc_tag,
  input  logic [NUM_PORTS-1:0]                   alloc_is64,
  output logic [NUM_PORTS-1:0][SLOT_W-1:0]       alloc_slot,

  input  logic [NUM_PORTS-1:0]                   dup_mark,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]       dup_slot,

  input  logic [NUM_SLICES-1:0]                  ack_valid,
  input  logic [NUM_SLICES-1:0][SLC_ROUTE_W-1:0] ack_route,
  input  logic [NUM_SLICES-1:0]                  ack_link_down,

  output logic [NUM_PORTS-1:0]                   cl_ack_valid,
  output logic [NUM_PORTS*TAG_W-1:0]             cl_ack_tag,
  output logic [NUM_PORTS*2-1:0]                 cl_ack_status,
  output logic [NUM_PORTS-1:0]                   slot_free,
  output logic                                   idle
);

  localparam int PORT_W = $clog2(NUM_PORTS);

  localparam int ROUTE_PORT = SLC_PORT_LSB - SLC_ROUTE_LSB;
  localparam int ROUTE_SLOT = SLC_SLOT_LSB - SLC_ROUTE_LSB;
  localparam int ROUTE_HALF = SLC_HALF - SLC_ROUTE_LSB;
  localparam int ROUTE_DUP = SLC_DUP - SLC_ROUTE_LSB;
  localparam int ROUTE_DUP_PORT = SLC_DUP_PORT_LSB - SLC_ROUTE_LSB;
  localparam int ROUTE_DUP_SLOT = SLC_DUP_SLOT_LSB - SLC_ROUTE_LSB;
  localparam int ROUTE_DUP_HALF = SLC_DUP_HALF - SLC_ROUTE_LSB;

  logic [NUM_SLICES-1:0]             ack_dup;
  logic [NUM_SLICES-1:0][SLOTS-1:0]  main_slot;
  logic [NUM_SLICES-1:0][SLOTS-1:0]  dup_route_slot;

  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]            main_reach;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]            dup_reach;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]            reach_half1;
  logic [NUM_PORTS-1:0][SLOTS-1:0][NUM_SLICES-1:0] reach;

  logic [NUM_PORTS-1:0][SLOTS-1:0] set_half0;
  logic [NUM_PORTS-1:0][SLOTS-1:0] set_half1;
  logic [NUM_PORTS-1:0][SLOTS-1:0] set_link_down;
  logic [NUM_PORTS-1:0]             mark_valid;
  logic [NUM_PORTS-1:0][SLOT_W-1:0] mark_slot;
  logic [NUM_PORTS-1:0][SLOTS-1:0]  slot_load;
  logic [NUM_PORTS-1:0][SLOTS-1:0]  slot_clk;

  logic [NUM_PORTS-1:0][SLOTS-1:0][TAG_W-1:0] slot_tag;
  logic [NUM_PORTS-1:0][SLOTS-1:0]            slot_is64;
  logic [NUM_PORTS-1:0][SLOTS-1:0]            slot_half0;
  logic [NUM_PORTS-1:0][SLOTS-1:0]            slot_half1;
  logic [NUM_PORTS-1:0][SLOTS-1:0]            slot_link_down;
  logic [NUM_PORTS-1:0][SLOTS-1:0]            slot_combined;
  logic [NUM_PORTS-1:0][SLOTS-1:0]            slot_complete;

  logic [NUM_PORTS-1:0][SLOT_W:0] tail;
  logic [NUM_PORTS-1:0][SLOT_W:0] head;
  logic [NUM_PORTS-1:0]           retire;
  logic [NUM_PORTS-1:0]           port_empty;

  // slot one-hots of both routes
  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      ack_dup[k] = ack_route[k][ROUTE_DUP];
      main_slot[k] = SLOTS'(1) << ack_route[k][ROUTE_SLOT +: SLOT_W];
      dup_route_slot[k] = SLOTS'(1) << ack_route[k][ROUTE_DUP_SLOT +: SLOT_W];
    end
  end

  // the duplicate port always differs from the owning port, so each slice reaches a port by one route at most
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        main_reach[p][k] = ack_valid[k] & (ack_route[k][ROUTE_PORT +: PORT_W] == PORT_W'(p));
        dup_reach[p][k] = ack_valid[k] & ack_dup[k] & (ack_route[k][ROUTE_DUP_PORT +: PORT_W] == PORT_W'(p));
        reach_half1[p][k] = dup_reach[p][k] ? ack_route[k][ROUTE_DUP_HALF] : ack_route[k][ROUTE_HALF];
        for (int s = 0; s < SLOTS; s++) begin
          reach[p][s][k] = (main_reach[p][k] & main_slot[k][s]) | (dup_reach[p][k] & dup_route_slot[k][s]);
        end
      end
    end
  end

  // or trees over the slices
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        set_half0[p][s] = |(reach[p][s] & ~reach_half1[p]);
        set_half1[p][s] = |(reach[p][s] & reach_half1[p]);
        set_link_down[p][s] = |(reach[p][s] & ack_link_down);
      end
    end
  end

  // duplicate marks
  // The hub knows at E2 which commands a duplicate serves, so the combined bit is
  // set from there one cycle later and needs no decode of the acknowledges.
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= '0;
    end else begin
      mark_valid <= dup_mark;
    end
  end

  always_ff @(posedge clk) begin
    mark_slot <= dup_slot;
  end

  // slot table
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign slot_load[p][s] = alloc_valid[p] && tail[p][SLOT_W-1:0] == SLOT_W'(s);

      amx_clock_gate u_tag_gate (
        .clk     (clk),
        .enable  (slot_load[p][s]),
        .test_se (test_se),
        .gclk    (slot_clk[p][s])
      );

      logic [TAG_W-1:0] tag;
      logic             is64;

      always_ff @(posedge slot_clk[p][s]) begin
        tag <= alloc_tag[p];
        is64 <= alloc_is64[p];
      end

      assign slot_tag[p][s] = tag;
      assign slot_is64[p][s] = is64;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_load[p][s]) begin
          slot_half0[p][s] <= 1'b0;
          slot_half1[p][s] <= 1'b0;
          slot_link_down[p][s] <= 1'b0;
          slot_combined[p][s] <= 1'b0;
        end else begin
          slot_half0[p][s] <= slot_half0[p][s] | set_half0[p][s];
          slot_half1[p][s] <= slot_half1[p][s] | set_half1[p][s];
          slot_link_down[p][s] <= slot_link_down[p][s] | set_link_down[p][s];
          slot_combined[p][s] <= slot_combined[p][s] | (mark_valid[p] && mark_slot[p] == SLOT_W'(s));
        end
      end
    end
  end

  // head retirement
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      slot_complete[p] = slot_half0[p] & (slot_half1[p] | ~slot_is64[p]);
      port_empty[p] = head[p] == tail[p];
      retire[p] = ~port_empty[p] & slot_complete[p][head[p][SLOT_W-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
      cl_ack_valid <= '0;
      cl_ack_status <= '0;
      slot_free <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (alloc_valid[p]) begin
          tail[p] <= tail[p] + 1'b1;
        end

        if (retire[p]) begin
          head[p] <= head[p] + 1'b1;
          cl_ack_status[2*p+ACK_LINK_DOWN] <= slot_link_down[p][head[p][SLOT_W-1:0]];
          cl_ack_status[2*p+ACK_COMBINED] <= slot_combined[p][head[p][SLOT_W-1:0]];
        end
      end
      cl_ack_valid <= retire;
      slot_free <= retire;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (retire[p]) begin
        cl_ack_tag[TAG_W*p +: TAG_W] <= slot_tag[p][head[p][SLOT_W-1:0]];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      alloc_slot[p] = tail[p][SLOT_W-1:0];
    end
  end

  assign idle = &port_empty;

endmodule
