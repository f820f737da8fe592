package amx_ref_pkg;

  import amx_pkg::*;
  import amx_bench_pkg::*;
  import amx_scheduler_pkg::*;

  localparam int HALF_PENDING = 0;
  localparam int HALF_SENT = 1;
  localparam int HALF_DUP_SERVED = 2;
  localparam int HALF_DROPPED = 3;

  typedef class amx_command;

  class amx_half;
    amx_command parent;
    int half;
    logic [35:0] addr;
    bit write;
    int pc;
    int bucket;
    int state;
    bit merged;
    bit dup;
    bit may_be_down;
    bit pending_at_down;
    bit ack_counted;
  endclass

  class amx_command;
    int port;
    longint index;
    logic [7:0] tag;
    bit write;
    bit size64;
    logic [35:0] addr;
    longint accept_cycle;
    int expect_kind;
    amx_half halves[$];
    bit acked;
    logic [1:0] status;
    longint ack_cycle;

    function string describe();
      string size;
      size = size64 ? "64-byte " : "";
      return $sformatf("port %0d command %0d (tag %02h, %s%s %09h)", port, index, tag, size, direction(write), addr);
    endfunction
  endclass

  class amx_ref_model;
    logic [35:0] masks[MASKS];
    amx_half pending[NUM_PORTS][NUM_SLICES][$];
    amx_command unacked[NUM_PORTS][$];
    longint next_index[NUM_PORTS];
    longint last_up_cycle[NUM_SLICES];
    longint last_down_cycle[NUM_SLICES];
    bit link_was_up[NUM_SLICES];
    bit flushing;

    longint accepted_halves[NUM_SLICES];
    int unsent[NUM_SLICES];
    int unsent_limit;
    int max_unsent;
    longint dup_served[NUM_SLICES];
    longint acks;
    longint link_down_acks;
    longint combined_acks;
    int max_latency[2];
    bit latency_limit_check;
    int max_in_flight[NUM_PORTS];

    function new();
      for (int s = 0; s < NUM_SLICES; s++) begin
        last_up_cycle[s] = 0;
        last_down_cycle[s] = 0;
        link_was_up[s] = 0;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        next_index[p] = 0;
        max_in_flight[p] = 0;
      end
      max_latency[0] = 0;
      max_latency[1] = 0;
      latency_limit_check = 0;
      unsent_limit = EGRESS_DEPTH + 3;
      max_unsent = 0;
      acks = 0;
      link_down_acks = 0;
      combined_acks = 0;
      reset_state();
    endfunction

    function void reset_state();
      for (int k = 0; k < MASKS; k++)
        masks[k] = default_mask(k);
      for (int p = 0; p < NUM_PORTS; p++) begin
        unacked[p].delete();
        for (int s = 0; s < NUM_SLICES; s++)
          pending[p][s].delete();
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        accepted_halves[s] = 0;
        unsent[s] = 0;
        dup_served[s] = 0;
      end
      flushing = 0;
    endfunction

    function logic [8:0] hash(logic [35:0] addr);
      logic [8:0] value;
      for (int k = 0; k < MASKS; k++)
        value[k] = ^(addr & masks[k]);
      return value;
    endfunction

    function int pc_of(logic [35:0] addr);
      logic [8:0] value;
      value = hash(addr);
      return int'(value[2:0]);
    endfunction

    function int bucket_of(logic [35:0] addr);
      logic [8:0] value;
      value = hash(addr);
      return int'(value[8:3]);
    endfunction

    function logic [35:0] address_for(int pc, int bucket, logic [35:0] start, bit even = 0);
      logic [35:0] candidate;
      candidate = start;
      for (int attempt = 0; attempt < 100000; attempt++) begin
        if (even)
          candidate[0] = 1'b0;
        if (pc_of(candidate) == pc && (bucket < 0 || bucket_of(candidate) == bucket))
          return candidate;
        candidate = {$urandom(), $urandom()};
      end
      bench_fail("no address found for the requested pseudo-channel and bucket");
      return start;
    endfunction

    function longint lookups(int pc);
      return accepted_halves[pc] - dup_served[pc];
    endfunction

    function int in_flight(int port);
      return unacked[port].size();
    endfunction

    function bit all_acked();
      for (int p = 0; p < NUM_PORTS; p++)
        if (unacked[p].size() != 0)
          return 0;
      return 1;
    endfunction

    function bit all_resolved();
      for (int p = 0; p < NUM_PORTS; p++)
        for (int s = 0; s < NUM_SLICES; s++)
          foreach (pending[p][s][i])
            if (!pending[p][s][i].may_be_down)
              return 0;
      return 1;
    endfunction

    function bit link_unsettled(int pc, longint cycle);
      return last_down_cycle[pc] + 16 >= cycle;
    endfunction

    // client side
    function amx_command accept(int port, logic [45:0] cmd, longint cycle, int expect_kind);
      amx_command c;
      amx_half h;
      c = new();
      c.port = port;
      c.index = next_index[port];
      next_index[port]++;
      c.tag = cmd[CMD_TAG_LSB +: TAG_W];
      c.write = cmd[CMD_WRITE];
      c.size64 = cmd[CMD_SIZE64];
      c.addr = cmd[CMD_ADDR_LSB +: ADDR_W];
      c.accept_cycle = cycle;
      c.expect_kind = expect_kind;
      c.acked = 0;
      for (int i = 0; i < (c.size64 ? 2 : 1); i++) begin
        h = new();
        h.parent = c;
        h.half = i;
        h.addr = c.size64 ? {c.addr[35:1], i[0]} : c.addr;
        h.write = c.write;
        h.pc = pc_of(h.addr);
        h.bucket = bucket_of(h.addr);
        h.state = HALF_PENDING;
        h.merged = 0;
        h.dup = 0;
        h.may_be_down = link_unsettled(h.pc, cycle);
        h.pending_at_down = 0;
        h.ack_counted = 0;
        c.halves.push_back(h);
        pending[port][h.pc].push_back(h);
        accepted_halves[h.pc]++;
      end
      unacked[port].push_back(c);
      if (unacked[port].size() > max_in_flight[port])
        max_in_flight[port] = unacked[port].size();
      return c;
    endfunction

    function void remove_pending(amx_half h);
      foreach (pending[h.parent.port][h.pc][i])
        if (pending[h.parent.port][h.pc][i] == h) begin
          pending[h.parent.port][h.pc].delete(i);
          return;
        end
    endfunction

    function void drop(amx_half h);
      remove_pending(h);
      sent(h);
      h.state = HALF_DROPPED;
      finish(h.parent);
    endfunction

    function void finish(amx_command c);
      bit combined;
      bit dropped;
      if (!c.acked)
        return;
      combined = 0;
      dropped = 0;
      foreach (c.halves[i]) begin
        if (c.halves[i].state == HALF_PENDING)
          return;
        if (c.halves[i].state == HALF_DROPPED)
          dropped = 1;
        if (c.halves[i].dup)
          combined = 1;
      end
      foreach (c.halves[i])
        if (c.halves[i].state == HALF_DROPPED && !c.status[ACK_LINK_DOWN] && !c.halves[i].pending_at_down)
          bench_fail($sformatf("%s half %0d: acknowledged as sent but never reached link %0d", c.describe(), i, c.halves[i].pc));
      if (!dropped && c.status != {combined, 1'b0})
        bench_fail($sformatf("%s: cl_ack_status[%0d:%0d] %02b at fab cycle %0d, expected %02b", c.describe(), 2 * c.port + 1,
                             2 * c.port, c.status, c.ack_cycle, {combined, 1'b0}));
      if (dropped && combined && !c.status[ACK_COMBINED])
        bench_fail($sformatf("%s: cl_ack_status[%0d:%0d] %02b at fab cycle %0d lacks combined", c.describe(), 2 * c.port + 1,
                             2 * c.port, c.status, c.ack_cycle));
    endfunction

    function void acknowledge(int port, logic [7:0] tag, logic [1:0] status, longint cycle);
      amx_command c;
      int pending_count;
      int unsettled_count;
      int dropped_count;
      int latency;
      if (unacked[port].size() == 0) begin
        if (!flushing)
          bench_fail($sformatf("port %0d: cl_ack_valid at fab cycle %0d (tag %02h) with no command outstanding", port, cycle, tag));
        return;
      end
      c = unacked[port].pop_front();
      acks++;
      if (status[ACK_LINK_DOWN])
        link_down_acks++;
      if (status[ACK_COMBINED])
        combined_acks++;
      if (tag != c.tag)
        bench_fail($sformatf("%s: cl_ack_tag[%0d] %02h at fab cycle %0d, expected %02h", c.describe(), port, tag, cycle, c.tag));
      c.acked = 1;
      c.status = status;
      c.ack_cycle = cycle;
      latency = int'(cycle - c.accept_cycle);
      if (latency > max_latency[c.size64])
        max_latency[c.size64] = latency;
      if (latency_limit_check && latency > 13)
        bench_fail($sformatf("%s: acknowledged at fab cycle %0d, %0d cycles after acceptance, limit 13", c.describe(), cycle,
                             latency));

      // halves whose link stayed down since acceptance must carry link_down
      pending_count = 0;
      unsettled_count = 0;
      dropped_count = 0;
      foreach (c.halves[i]) begin
        if (c.halves[i].state == HALF_DROPPED)
          dropped_count++;
        if (c.halves[i].state != HALF_PENDING)
          continue;
        if (last_up_cycle[c.halves[i].pc] + 10 < c.accept_cycle) begin
          if (!status[ACK_LINK_DOWN])
            bench_fail($sformatf("%s: cl_ack_status[%0d:%0d] %02b at fab cycle %0d lacks link_down, link %0d was down",
                                 c.describe(), 2 * port + 1, 2 * port, status, cycle, c.halves[i].pc));
          c.halves[i].may_be_down = 1;
        end
        pending_count++;
        if (c.halves[i].may_be_down)
          unsettled_count++;
      end
      if (!status[ACK_LINK_DOWN])
        count_unsent(c);
      if (status[ACK_LINK_DOWN] && unsettled_count + dropped_count == 0 && !flushing)
        bench_fail($sformatf("%s: cl_ack_status[%0d:%0d] %02b at fab cycle %0d, link_down although every link was up",
                             c.describe(), 2 * port + 1, 2 * port, status, cycle));
      if (status[ACK_LINK_DOWN] && dropped_count == 0 && pending_count == 1 && unsettled_count == 1)
        foreach (c.halves[i])
          if (c.halves[i].state == HALF_PENDING) begin
            drop(c.halves[i]);
            break;
          end
      finish(c);
    endfunction

    // an acknowledged half is past L1, so it sits in the egress FIFO or its registers until the link shows it
    function void count_unsent(amx_command c);
      foreach (c.halves[i]) begin
        if (c.halves[i].state != HALF_PENDING)
          continue;
        c.halves[i].ack_counted = 1;
        unsent[c.halves[i].pc]++;
        if (unsent[c.halves[i].pc] > max_unsent)
          max_unsent = unsent[c.halves[i].pc];
        if (unsent[c.halves[i].pc] > unsent_limit && !flushing)
          bench_fail($sformatf("%s acknowledged at fab cycle %0d while %0d acknowledged halves wait for link %0d, more than the egress FIFO holds",
                               c.describe(), c.ack_cycle, unsent[c.halves[i].pc], c.halves[i].pc));
      end
    endfunction

    function void sent(amx_half h);
      if (h.ack_counted && unsent[h.pc] > 0)
        unsent[h.pc]--;
      h.ack_counted = 0;
    endfunction

    // link side
    function amx_half take(int port, int pc, amx_link_command l);
      amx_half h;
      while (pending[port][pc].size() != 0) begin
        h = pending[port][pc][0];
        if (h.addr == l.addr && h.write == l.write && h.half == l.half) begin
          void'(pending[port][pc].pop_front());
          return h;
        end
        if (!h.may_be_down)
          break;
        drop(h);
      end
      return null;
    endfunction

    function void check_kind(amx_half h, amx_link_command l, bit served);
      int kind;
      bit good;
      kind = h.parent.expect_kind;
      case (kind)
        EXPECT_NEW: good = l.op == OP_NEW && !l.dup;
        EXPECT_MERGE: good = l.op == OP_MERGE && !l.dup;
        EXPECT_RAW: good = l.op == OP_RAW && !l.dup;
        EXPECT_DUP: good = l.dup;
        EXPECT_PLAIN: good = !l.dup && !served;
        EXPECT_NO_ENTRY: good = l.op == OP_NO_ENTRY && !l.dup;
        default: good = 1;
      endcase
      if (!good && served)
        bench_fail($sformatf("%s half %0d: expected %s, served as a duplicate by link %0d %s", h.parent.describe(), h.half,
                             expect_name(kind), h.pc, l.describe()));
      else if (!good)
        bench_fail($sformatf("%s half %0d: expected %s, link %0d carried %s", h.parent.describe(), h.half,
                             expect_name(kind), h.pc, l.describe()));
    endfunction

    function void check_slots(amx_half h, int pc);
      amx_command oldest;
      if (unacked[h.parent.port].size() == 0)
        return;
      oldest = unacked[h.parent.port][0];
      if (h.parent.index - oldest.index >= SLOTS)
        bench_fail($sformatf("%s reached link %0d while command %0d is unacknowledged: more than %0d rejoin slots in use",
                             h.parent.describe(), pc, oldest.index, SLOTS));
    endfunction

    function void link_command(int pc, amx_link_command l);
      amx_half h;
      amx_half other;
      int port;
      port = int'(l.port);
      h = take(port, pc, l);
      if (h == null) begin
        if (flushing)
          return;
        for (int s = 0; s < NUM_SLICES && h == null; s++)
          foreach (pending[port][s][i]) begin
            other = pending[port][s][i];
            if (other != null && other.addr == l.addr && other.write == l.write) begin
              if (s != pc)
                bench_fail($sformatf("%s on link %0d, hash gives pseudo-channel %0d", other.parent.describe(), pc, s));
              else
                bench_fail($sformatf("%s on link %0d ahead of older %s to that pseudo-channel", other.parent.describe(),
                                     pc, pending[port][s][0].parent.describe()));
              pending[port][s].delete(i);
              h = other;
              break;
            end
          end
        if (h == null) begin
          bench_fail($sformatf("link %0d: %s matches no outstanding client command", pc, l.describe()));
          return;
        end
      end

      if (int'(l.bucket) != h.bucket)
        bench_fail($sformatf("%s: link %0d bucket %0d, hash gives %0d", h.parent.describe(), pc, l.bucket, h.bucket));
      check_slots(h, pc);
      l.accept_cycle = h.parent.accept_cycle;
      sent(h);
      h.state = HALF_SENT;
      h.merged = l.op == OP_MERGE;
      h.dup = l.dup;
      check_kind(h, l, 0);
      if (l.dup)
        serve_duplicate(pc, l, port);
      finish(h.parent);
    endfunction

    // the served read is the oldest half of the lowest higher port that has one
    function void serve_duplicate(int pc, amx_link_command l, int owner);
      amx_half h;
      amx_half blocked;
      amx_half first;
      blocked = null;
      for (int q = owner + 1; q < NUM_PORTS; q++) begin
        first = null;
        foreach (pending[q][pc][i]) begin
          h = pending[q][pc][i];
          if (first == null && !h.may_be_down)
            first = h;
          if (!h.write && h.addr == l.addr) begin
            if (first == null || first == h) begin
              serve(h, pc, l);
              return;
            end
            if (blocked == null)
              blocked = h;
            break;
          end
        end
      end
      if (blocked != null) begin
        bench_fail($sformatf("link %0d: duplicate read %09h serves %s ahead of an older command of that port to this pseudo-channel",
                             pc, l.addr, blocked.parent.describe()));
        serve(blocked, pc, l);
      end
      else if (!flushing)
        bench_fail($sformatf("link %0d: duplicate read %s serves no second outstanding read", pc, l.describe()));
    endfunction

    function void serve(amx_half h, int pc, amx_link_command l);
      remove_pending(h);
      sent(h);
      h.state = HALF_DUP_SERVED;
      h.dup = 1;
      dup_served[pc]++;
      check_slots(h, pc);
      check_kind(h, l, 1);
      finish(h.parent);
    endfunction

    function void link_state(int pc, bit up, longint cycle);
      if (up) begin
        last_up_cycle[pc] = cycle;
        link_was_up[pc] = 1;
        return;
      end
      last_down_cycle[pc] = cycle;
      if (link_was_up[pc])
        link_reset(pc, cycle);
      link_was_up[pc] = 0;
    endfunction

    // whatever is pending for that link may still be discarded from the egress FIFO
    function void link_reset(int pc, longint cycle);
      last_down_cycle[pc] = cycle;
      unsent[pc] = 0;
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (pending[p][pc][i]) begin
          pending[p][pc][i].may_be_down = 1;
          pending[p][pc][i].pending_at_down = 1;
          pending[p][pc][i].ack_counted = 0;
        end
    endfunction

    function void drain_check();
      amx_half h;
      for (int p = 0; p < NUM_PORTS; p++) begin
        foreach (unacked[p][i])
          bench_fail($sformatf("%s was never acknowledged", unacked[p][i].describe()));
        for (int s = 0; s < NUM_SLICES; s++)
          while (pending[p][s].size() != 0) begin
            h = pending[p][s][0];
            if (!h.may_be_down)
              bench_fail($sformatf("%s half %0d never reached link %0d", h.parent.describe(), h.half, s));
            drop(h);
          end
      end
    endfunction

  endclass

endpackage
