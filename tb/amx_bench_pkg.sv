package amx_bench_pkg;

  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_NEW = 1;
  localparam int EXPECT_MERGE = 2;
  localparam int EXPECT_RAW = 3;
  localparam int EXPECT_DUP = 4;
  localparam int EXPECT_PLAIN = 5;
  localparam int EXPECT_NO_ENTRY = 6;

  int failures = 0;

  function automatic void bench_fail(string reason);
    failures++;
    if (failures <= 60)
      $display("BENCH FAIL %s (%0.3f ns)", reason, $realtime);
    else if (failures == 61)
      $display("BENCH FAIL further failures not shown");
  endfunction

  function automatic void bench_note(string text);
    $display("note: %s (%0.3f ns)", text, $realtime);
  endfunction

  function automatic logic [35:0] default_mask(int k);
    logic [35:0] mask;
    mask = '0;
    for (int b = 0; b < 4; b++)
      mask[9 * b + k] = 1'b1;
    return mask;
  endfunction

  function automatic string expect_name(int kind);
    case (kind)
      EXPECT_NEW: return "new";
      EXPECT_MERGE: return "merge";
      EXPECT_RAW: return "read after write";
      EXPECT_DUP: return "hub duplicate";
      EXPECT_PLAIN: return "no hub duplicate";
      EXPECT_NO_ENTRY: return "no entry";
      default: return "any";
    endcase
  endfunction

  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      2'd0: return "new";
      2'd1: return "merge";
      2'd2: return "read after write";
      default: return "no entry";
    endcase
  endfunction

endpackage
