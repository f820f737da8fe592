package amx_scheduler_pkg;

  import amx_pkg::*;
  import amx_bench_pkg::*;

  class amx_link_command;
    logic [71:0] data;
    logic [35:0] addr;
    bit write;
    logic [1:0] op;
    bit way;
    logic [5:0] bucket;
    logic [7:0] generation;
    bit dep_way;
    logic [7:0] dep_generation;
    logic [2:0] port;
    bit half;
    bit dup;
    logic [3:0] sequence_number;
    int entry;
    int dep_entry;
    longint index;
    longint cycle;
    longint ready_cycle;
    longint accept_cycle;
    longint retire_cycle;
    bit released;
    bit retired;
    amx_link_command dep;

    function new(logic [71:0] value);
      data = value;
      addr = value[LNK_ADDR_LSB +: ADDR_W];
      write = value[LNK_WRITE];
      op = value[LNK_OP_LSB +: 2];
      way = value[LNK_WAY];
      bucket = value[LNK_BUCKET_LSB +: BUCKET_W];
      generation = value[LNK_GEN_LSB +: GEN_W];
      dep_way = value[LNK_DEP_WAY];
      dep_generation = value[LNK_DEP_GEN_LSB +: GEN_W];
      port = value[LNK_PORT_LSB +: 3];
      half = value[LNK_HALF];
      dup = value[LNK_DUP];
      sequence_number = value[LNK_SEQ_LSB +: 4];
      entry = {write, way, bucket};
      dep_entry = {1'b1, dep_way, bucket};
      accept_cycle = -1;
      released = 0;
      retired = 0;
      dep = null;
    endfunction

    function logic [15:0] retire_word();
      return {write, way, bucket, generation};
    endfunction

    function string describe();
      string text;
      text = $sformatf("%s %09h op %s entry %0d/%0d/%0d gen %0d port %0d half %0d", direction(write), addr, op_name(op), write,
                       way, bucket, generation, port, half);
      if (dup)
        text = {text, " dup"};
      return $sformatf("%s, pc cycle %0d", text, cycle);
    endfunction
  endclass

  class amx_link_model;
    // A retire frees its entry at L1 within about 14 fab cycles of its handshake (synchronizer and a
    // full retire FIFO), and a lookup reaches L1 no earlier than 7 cycles after acceptance.
    localparam int RETIRE_SETTLE = 24;

    int link;
    bit up;
    int credits;
    int sequence_expected;
    longint count;
    longint total;
    int max_outstanding;

    bit entry_used[256];
    logic [35:0] entry_addr[256];
    logic [7:0] entry_generation[256];
    longint entry_index[256];
    amx_link_command entry_last[256];
    amx_link_command entry_queue[256][$];
    longint last_write_index[logic [35:0]];
    int last_write_entry[logic [35:0]];
    int pending_writes[logic [35:0]];

    amx_link_command outstanding[$];
    longint credit_due[$];
    amx_link_command offered;

    int credit_delay;
    int credit_jitter;
    int retire_delay;
    int retire_jitter;
    bit hold_credits;
    int credit_allowance;
    bit hold_retires;
    bit hold_reads;
    bit shuffle;
    longint release_edge;
    logic [35:0] release_target;

    function new(int number);
      link = number;
      up = 0;
      total = 0;
      max_outstanding = 0;
      credit_delay = 2;
      credit_jitter = 0;
      retire_delay = 3;
      retire_jitter = 0;
      hold_credits = 0;
      credit_allowance = 0;
      hold_retires = 0;
      hold_reads = 0;
      shuffle = 0;
      release_edge = 0;
      clear();
    endfunction

    function void clear();
      credits = SCH_CREDITS;
      sequence_expected = 0;
      count = 0;
      for (int e = 0; e < 256; e++) begin
        entry_used[e] = 0;
        entry_last[e] = null;
        entry_queue[e].delete();
      end
      last_write_index.delete();
      last_write_entry.delete();
      pending_writes.delete();
      outstanding.delete();
      credit_due.delete();
      offered = null;
    endfunction

    function void go_down();
      if (up)
        clear();
      up = 0;
      offered = null;
    endfunction

    function void come_up();
      if (!up)
        clear();
      up = 1;
    endfunction

    function void fail(amx_link_command c, string reason);
      bench_fail($sformatf("link %0d command %0d (%s): %s", link, c.index, c.describe(), reason));
    endfunction

    function bit write_since(logic [35:0] addr, longint index);
      if (!last_write_index.exists(addr))
        return 0;
      return last_write_index[addr] > index;
    endfunction

    function bit write_pending(logic [35:0] addr);
      if (!pending_writes.exists(addr))
        return 0;
      return pending_writes[addr] > 0;
    endfunction

    function amx_link_command command(logic [71:0] value, longint cycle);
      amx_link_command c;
      amx_link_command last;
      bit last_pending;
      int e;
      int d;
      int r;
      c = new(value);
      c.cycle = cycle;
      c.index = count;
      count++;
      total++;
      e = c.entry;
      last = entry_used[e] ? entry_last[e] : null;
      last_pending = last != null && !last.retired;

      // link protocol
      if (c.sequence_number != sequence_expected[3:0])
        fail(c, $sformatf("sequence number %0d, expected %0d", c.sequence_number, sequence_expected[3:0]));
      sequence_expected = (sequence_expected + 1) % 16;
      if (credits <= 0)
        fail(c, "sent without a credit");
      else
        credits--;
      credit_due.push_back(cycle + credit_delay + (credit_jitter > 0 ? $urandom_range(credit_jitter) : 0));
      if (outstanding.size() >= OUTSTANDING_MAX)
        fail(c, $sformatf("sent while %0d commands are outstanding at the scheduler", outstanding.size()));

      // field sanity
      if (c.op == OP_NO_ENTRY && c.write)
        fail(c, "write sent without an entry");
      if (c.op == OP_NO_ENTRY && (c.way || c.generation != 0))
        fail(c, $sformatf("read without an entry carries way %0d and generation %0d, expected 0", c.way, c.generation));
      if (c.op != OP_RAW && (c.dep_way || c.dep_generation != 0))
        fail(c, "dependency fields set without read after write");
      if (c.op == OP_RAW && c.write)
        fail(c, "read after write on a write");
      if (c.dup && c.write)
        fail(c, "duplicate flag on a write");

      // generations restart at 0 on every link reset
      if (c.op != OP_NO_ENTRY && !entry_used[e] && c.generation != 8'd1)
        fail(c, $sformatf("generation %0d on the first command that names the entry since link-up, expected 1", c.generation));
      if (c.op != OP_NO_ENTRY && entry_used[e] && c.generation != entry_generation[e] + 8'd1)
        fail(c, $sformatf("generation %0d, entry's previous generation %0d", c.generation, entry_generation[e]));

      // entry naming against the pending table
      case (c.op)
        OP_MERGE: begin
          if (!entry_used[e])
            fail(c, "merge into an entry that no command has named since link-up");
          else if (entry_addr[e] != c.addr)
            fail(c, $sformatf("merge into an entry whose last command was for %09h", entry_addr[e]));
          else if (!c.write && write_since(c.addr, entry_index[e]))
            fail(c, "read merged into a read entry although a write to that address was sent after the entry's last command");
        end
        OP_NEW: begin
          if (last_pending && entry_addr[e] != c.addr)
            fail(c, $sformatf("new access overwrites an entry whose last command (%09h) is still pending", entry_addr[e]));
          else if (c.write && write_pending(c.addr))
            fail(c, "write inserted while a write to the same address is pending, expected a merge");
          else if (!c.write && last_pending && !write_since(c.addr, entry_index[e]))
            fail(c, "read not merged into its pending mergeable read entry");
        end
        OP_RAW: begin
          d = c.dep_entry;
          if (!last_write_index.exists(c.addr))
            fail(c, "read after write with no write to that address since link-up");
          else if (last_write_entry[c.addr] != d || entry_addr[d] != c.addr || entry_generation[d] != c.dep_generation)
            fail(c, $sformatf("dependency names write entry way %0d gen %0d, latest write is entry %0d gen %0d",
                              c.dep_way, c.dep_generation, last_write_entry[c.addr], entry_generation[last_write_entry[c.addr]]));
          else if (entry_last[d] != null && !entry_last[d].retired)
            c.dep = entry_last[d];
          if (last_pending && entry_addr[e] != c.addr)
            fail(c, $sformatf("read after write overwrites an entry whose last command (%09h) is still pending", entry_addr[e]));
        end
        OP_NO_ENTRY: begin
          for (int w = 0; w < WAYS && !c.write; w++) begin
            r = {1'b0, w[0], c.bucket};
            if (!entry_used[r])
              fail(c, $sformatf("read without an entry while read way %0d of its bucket has not been named since link-up", w));
            else if (entry_addr[r] == c.addr)
              fail(c, $sformatf("read without an entry although read way %0d of its bucket was last named for its address", w));
          end
        end
        default: ;
      endcase
      if (!c.write && c.op != OP_RAW && write_pending(c.addr))
        fail(c, "read sent without read after write while a write to that address is pending at the scheduler");

      c.ready_cycle = cycle + retire_delay + (retire_jitter > 0 ? $urandom_range(retire_jitter) : 0);
      if (c.op == OP_NO_ENTRY)
        return c;

      // table update
      entry_used[e] = 1;
      entry_addr[e] = c.addr;
      entry_generation[e] = c.generation;
      entry_index[e] = c.index;
      entry_last[e] = c;
      entry_queue[e].push_back(c);
      if (c.write) begin
        last_write_index[c.addr] = c.index;
        last_write_entry[c.addr] = e;
        if (pending_writes.exists(c.addr))
          pending_writes[c.addr]++;
        else
          pending_writes[c.addr] = 1;
      end
      outstanding.push_back(c);
      if (outstanding.size() > max_outstanding)
        max_outstanding = outstanding.size();
      return c;
    endfunction

    // a read way whose last command retired well before the read was accepted was free at its L1
    function void settled_check(amx_link_command c);
      int r;
      amx_link_command last;
      if (c.op != OP_NO_ENTRY || c.write || c.accept_cycle < 0)
        return;
      for (int w = 0; w < WAYS; w++) begin
        r = {1'b0, w[0], c.bucket};
        last = entry_used[r] ? entry_last[r] : null;
        if (last != null && last.retired && c.accept_cycle - last.retire_cycle >= RETIRE_SETTLE)
          fail(c, $sformatf("read without an entry accepted at fab cycle %0d, %0d cycles after the retire of read way %0d (command %0d)",
                            c.accept_cycle, c.accept_cycle - last.retire_cycle, w, last.index));
      end
    endfunction

    function bit eligible(amx_link_command c, longint cycle);
      if (cycle < c.ready_cycle)
        return 0;
      if (hold_retires && !c.released)
        return 0;
      if (hold_reads && !c.write && !c.released)
        return 0;
      if (c.dep != null && !c.dep.retired)
        return 0;
      return entry_queue[c.entry][0] == c;
    endfunction

    function amx_link_command next_retire(longint cycle);
      int picked;
      int seen;
      if (!up)
        return null;
      if (release_edge != 0 && cycle >= release_edge) begin
        release_address(release_target);
        release_edge = 0;
      end
      if (offered != null)
        return offered;
      if (hold_retires && !hold_reads) begin
        seen = 0;
        foreach (outstanding[i])
          if (outstanding[i].released)
            seen++;
        if (seen == 0)
          return null;
      end
      picked = -1;
      seen = 0;
      foreach (outstanding[i]) begin
        if (eligible(outstanding[i], cycle)) begin
          seen++;
          if (picked < 0 || (shuffle && $urandom_range(seen - 1) == 0))
            picked = i;
          if (!shuffle || seen >= 4)
            break;
        end
      end
      if (picked >= 0)
        offered = outstanding[picked];
      return offered;
    endfunction

    // retires that name one entry must leave in command order
    function void retire_done(longint fab_edge);
      amx_link_command c;
      c = offered;
      offered = null;
      if (c == null)
        return;
      c.retired = 1;
      c.retire_cycle = fab_edge;
      foreach (outstanding[i])
        if (outstanding[i] == c) begin
          outstanding.delete(i);
          break;
        end
      if (entry_queue[c.entry].size() == 0 || entry_queue[c.entry][0] != c)
        fail(c, $sformatf("retired ahead of command %0d, an older command on the same entry",
                          entry_queue[c.entry].size() == 0 ? -1 : entry_queue[c.entry][0].index));
      foreach (entry_queue[c.entry][i])
        if (entry_queue[c.entry][i] == c) begin
          entry_queue[c.entry].delete(i);
          break;
        end
      if (c.write)
        pending_writes[c.addr]--;
    endfunction

    // while credits are held, credit_allowance lets that many through one at a time
    function bit credit_pulse(longint cycle);
      if (!up || credit_due.size() == 0)
        return 0;
      if (credit_due[0] > cycle)
        return 0;
      if (hold_credits && credit_allowance <= 0)
        return 0;
      if (hold_credits)
        credit_allowance--;
      void'(credit_due.pop_front());
      credits++;
      return 1;
    endfunction

    function void release_oldest(int number);
      int left;
      left = number;
      foreach (outstanding[i]) begin
        if (left == 0)
          break;
        if (!outstanding[i].released) begin
          outstanding[i].released = 1;
          left--;
        end
      end
    endfunction

    function void release_address(logic [35:0] addr);
      foreach (outstanding[i])
        if (outstanding[i].addr == addr)
          outstanding[i].released = 1;
    endfunction

    // the release waits for the pc clock edge given, which ties the retire's timing to this link's clock
    function void release_address_at(logic [35:0] addr, longint edge_index);
      release_target = addr;
      release_edge = edge_index;
    endfunction

    function bit quiet();
      return outstanding.size() == 0 && offered == null;
    endfunction

  endclass

endpackage
