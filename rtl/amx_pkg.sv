package amx_pkg;

  // sizes
  localparam int NUM_PORTS = 8;
  localparam int NUM_SLICES = 8;
  localparam int ADDR_W = 36;
  localparam int TAG_W = 8;
  localparam int CMD_W = 46;
  localparam int BUCKETS = 64;
  localparam int BUCKET_W = 6;
  localparam int WAYS = 2;
  localparam int GEN_W = 8;
  localparam int INGRESS_DEPTH = 8;
  localparam int WINDOW_DEPTH = 8;
  localparam int SLOTS = 32;
  localparam int SLOT_W = 5;
  localparam int PORT_FIFO_DEPTH = 32;
  localparam int EGRESS_DEPTH = 17;
  localparam int EGRESS_W = 72;
  localparam int RETIRE_DEPTH = 8;
  localparam int RETIRE_W = 16;
  localparam int SCH_CREDITS = 16;
  localparam int OUTSTANDING_MAX = 255;
  localparam int PC_W = 3;
  localparam int MASKS = 9;

  // client command
  localparam int CMD_ADDR_LSB = 0;
  localparam int CMD_TAG_LSB = 36;
  localparam int CMD_SIZE64 = 44;
  localparam int CMD_WRITE = 45;

  // hub to slice command
  localparam int SLC_CMD_W = 62;
  localparam int SLC_ADDR_LSB = 0;
  localparam int SLC_WRITE = 36;
  localparam int SLC_BUCKET_LSB = 37;
  localparam int SLC_ROUTE_LSB = 43;
  localparam int SLC_ROUTE_W = 19;
  localparam int SLC_PORT_LSB = 43;
  localparam int SLC_SLOT_LSB = 46;
  localparam int SLC_HALF = 51;
  localparam int SLC_DUP = 52;
  localparam int SLC_DUP_PORT_LSB = 53;
  localparam int SLC_DUP_SLOT_LSB = 56;
  localparam int SLC_DUP_HALF = 61;

  // ack status
  localparam int ACK_LINK_DOWN = 0;
  localparam int ACK_COMBINED = 1;

  // link command
  localparam int LNK_ADDR_LSB = 0;
  localparam int LNK_WRITE = 36;
  localparam int LNK_OP_LSB = 37;
  localparam int LNK_WAY = 39;
  localparam int LNK_BUCKET_LSB = 40;
  localparam int LNK_GEN_LSB = 46;
  localparam int LNK_DEP_WAY = 54;
  localparam int LNK_DEP_GEN_LSB = 55;
  localparam int LNK_PORT_LSB = 63;
  localparam int LNK_HALF = 66;
  localparam int LNK_DUP = 67;
  localparam int LNK_SEQ_LSB = 68;

  localparam logic [1:0] OP_NEW = 2'd0;
  localparam logic [1:0] OP_MERGE = 2'd1;
  localparam logic [1:0] OP_RAW = 2'd2;
  localparam logic [1:0] OP_NO_ENTRY = 2'd3;

  // retire
  localparam int RTR_GEN_LSB = 0;
  localparam int RTR_BUCKET_LSB = 8;
  localparam int RTR_WAY = 14;
  localparam int RTR_TABLE = 15;

endpackage
