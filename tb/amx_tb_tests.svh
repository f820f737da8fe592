function automatic bit contains(logic [35:0] list[$], logic [35:0] value);
  foreach (list[i])
    if (list[i] == value)
      return 1;
  return 0;
endfunction

// one draw of stream offsets and write mix, measured from empty tables
task automatic workload_draw(int seed, int window, int writes, output real rate);
  logic [35:0] base[NUM_PORTS];
  string offsets;
  string counts;
  int commands;

  // Reseeding makes the offsets and the mix depend on the seed alone, and not on how much of the
  // generator the traffic of the previous draw used.
  void'($urandom(seed));
  offsets = "";
  for (int p = 0; p < NUM_PORTS; p++) begin
    base[p] = random_address();
    offsets = {offsets, $sformatf(" %09h", base[p])};
  end

  // a port takes at most one command per fab_clk cycle
  commands = 250 + window * 5 / 4 + 16;
  for (int p = 0; p < NUM_PORTS; p++)
    for (int n = 0; n < commands; n++)
      send(p, $urandom_range(9) < writes / 10, 1'b0, base[p] + 36'(n));

  wait_cycles(250);
  open_window(window);
  wait_window();
  for (int p = 0; p < NUM_PORTS; p++)
    if (stimulus[p].size() == 0)
      bench_fail($sformatf("workload: port %0d ran out of commands inside the window", p));
  stop_stimulus();
  wait_quiet(3000, "workload drain");

  rate = window_rate();
  counts = "";
  for (int i = 0; i < NUM_SLICES; i++)
    counts = {counts, $sformatf(" %0d", window_count[i])};
  $display("note: workload seed %0d offsets%s", seed, offsets);
  $display("note: workload seed %0d links%s in %0d pc_clk cycles, commands_per_cycle %0.4f", seed, counts,
           window, rate);
endtask

// Sign-off's run keeps four short draws to stay inside the bench's time. The
// stated figure comes from long runs of the same test with more draws and a
// wider window, which also fail below a goal when one is given.
task automatic test_workload();
  int run_seed;
  int draws = 4;
  int window = 800;
  int writes = 30;
  real goal = 0.0;
  bit judged;
  int seed;
  real rate;
  real lowest;
  int lowest_seed;
  set_policy(2, 0, 4, 0, 1'b0);

  void'($value$plusargs("workload_draws=%d", draws));
  void'($value$plusargs("workload_window=%d", window));
  void'($value$plusargs("workload_writes=%d", writes));
  judged = $value$plusargs("workload_goal=%f", goal);
  if (draws < 1 || window < 100 || writes < 0 || writes > 100 || writes % 10 != 0)
    bench_fail($sformatf("workload: %0d draws of %0d cycles with %0d%% writes is not a workload", draws, window,
                         writes));

  // The run seed is read from the simulator's own plusarg, so that a run with another seed measures
  // other draws.
  if (!$value$plusargs("verilator+seed+%d", run_seed))
    run_seed = 1;
  for (int draw = 0; draw < draws; draw++) begin
    seed = draws * run_seed + draw;
    workload_draw(seed, window, writes, rate);
    if (draw == 0 || rate < lowest) begin
      lowest = rate;
      lowest_seed = seed;
    end
  end
  $display("note: workload lowest of %0d draws of %0d pc_clk cycles, %0d%% writes, at seed %0d", draws, window,
           writes, lowest_seed);
  $display("FIGURE commands_per_cycle %0.4f", lowest);
  if (judged && lowest < goal)
    bench_fail($sformatf("workload: %0.4f commands per cycle at seed %0d, below the goal of %0.4f", lowest,
                         lowest_seed, goal));
endtask

task automatic test_latency();
  logic [35:0] addr;
  int port;
  set_policy(2, 0, 3, 0, 1'b0);
  model.latency_limit_check = 1;
  for (int n = 0; n < 24; n++) begin
    port = (3 * n) % NUM_PORTS;
    addr = random_address();
    send(port, n[1], n[0], addr, EXPECT_ANY, fab_cycle + 2);
    wait_acked(200, "latency");
    wait_quiet(200, "latency");
  end
  $display("note: acknowledge latency 32-byte %0d, 64-byte %0d cycles", model.max_latency[0], model.max_latency[1]);
  $display("FIGURE ack_latency_cycles %0d", model.max_latency[0] > model.max_latency[1] ? model.max_latency[0] : model.max_latency[1]);
endtask

task automatic test_random();
  logic [35:0] addr;
  logic [35:0] hot[NUM_PORTS][$];
  int spot_bucket[NUM_SLICES];
  bit size64;
  set_policy(1, 4, 2, 14, 1'b1);
  for (int p = 0; p < NUM_PORTS; p++)
    for (int n = 0; n < 1500; n++) begin
      size64 = $urandom_range(2) == 0;
      send(p, $urandom_range(1), size64, random_address());
    end

  wait_cycles(200);
  open_window(1200);
  wait_window();
  stop_stimulus();
  wait_quiet(3000, "random drain");
  $display("FIGURE random_commands_per_cycle %0.4f", window_rate());

  // one hot bucket per slice, each port with addresses of its own
  for (int s = 0; s < NUM_SLICES; s++)
    spot_bucket[s] = $urandom_range(BUCKETS - 1);
  for (int p = 0; p < NUM_PORTS; p++)
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < 2; n++) begin
        addr = model.address_for(s, spot_bucket[s], random_address(), 1'b1);
        hot[p].push_back(addr);
      end
  for (int p = 0; p < NUM_PORTS; p++)
    for (int n = 0; n < 150; n++)
      send(p, $urandom_range(1), $urandom_range(3) == 0, hot[p][$urandom_range(hot[p].size() - 1)]);
  wait_quiet(4000, "random hot buckets");
endtask

task automatic hold_link(int link);
  links[link].hold_retires = 1;
endtask

task automatic release_link(int link);
  links[link].hold_retires = 0;
  links[link].hold_reads = 0;
  links[link].hold_credits = 0;
endtask

task automatic wait_all_at_limit(int limit);
  for (int waited = 0; waited < limit; waited++) begin
    bit full;
    full = 1;
    for (int s = 0; s < NUM_SLICES; s++)
      if (links[s].outstanding.size() < OUTSTANDING_MAX)
        full = 0;
    if (full)
      return;
    wait_cycles(1);
  end
endtask

// one command per slice while the slice is at its outstanding limit
// It is let through by the retire of the command to freed, at the given pc clock edge after it
// starts, or with oldest set by the oldest held retire at once.
task automatic limit_round(logic [35:0] addr[NUM_SLICES], bit write, int kind, logic [35:0] freed[NUM_SLICES],
                           bit oldest, int edges, int shift);
  bit started[NUM_SLICES];
  int count;
  count = 0;
  for (int s = 0; s < NUM_SLICES; s++)
    started[s] = 0;
  while (count < NUM_SLICES) begin
    wait_cycles(1);
    for (int s = 0; s < NUM_SLICES; s++)
      if (!started[s] && $realtime - pc_rise[s] < 0.25 * period_ns) begin
        if (links[s].outstanding.size() != OUTSTANDING_MAX)
          bench_fail($sformatf("retire at the limit: %0d commands outstanding on link %0d, expected %0d",
                               links[s].outstanding.size(), s, OUTSTANDING_MAX));
        send((s + shift + 3) % NUM_PORTS, write, 1'b0, addr[s], kind, fab_cycle + 2);
        if (oldest)
          links[s].release_oldest(1);
        else
          links[s].release_address_at(freed[s], pc_cycle[s] + edges);
        started[s] = 1;
        count++;
      end
  end
  wait_acked(300, "hazards retire at the limit, stepped");
  wait_all_at_limit(100);
endtask

task automatic test_hazards();
  logic [35:0] a;
  logic [35:0] b;
  logic [35:0] list[$];
  logic [31:0] replays_before;
  logic [31:0] counter_value;
  logic [35:0] limit_addr[NUM_SLICES];
  logic [35:0] other_addr[NUM_SLICES];
  logic [35:0] spare_addr[NUM_SLICES];
  logic [35:0] race_addr[NUM_SLICES];
  int link;
  int bucket;
  longint at;
  longint seen;
  set_policy(2, 0, 3, 0, 1'b0);

  // both ways of both tables of every slice, all pending together
  for (int s = 0; s < NUM_SLICES; s++) begin
    hold_link(s);
    a = model.address_for(s, -1, random_address());
    b = model.address_for(s, model.bucket_of(a), random_address());
    send(s, 1'b1, 1'b0, a, EXPECT_NEW);
    send(s, 1'b1, 1'b0, b, EXPECT_NEW);
    send(s, 1'b0, 1'b0, a, EXPECT_RAW);
    send(s, 1'b0, 1'b0, b, EXPECT_RAW);
  end
  wait_acked(300, "hazards both ways");
  wait_cycles(20);
  for (int s = 0; s < NUM_SLICES; s++)
    release_link(s);
  wait_quiet(500, "hazards both ways");

  // every entry of every slice named twice, so each generation is checked against its predecessor
  set_policy(2, 0, 60, 0, 1'b0);
  for (int s = 0; s < NUM_SLICES; s++)
    for (int n = 0; n < BUCKETS; n++) begin
      a = model.address_for(s, n, random_address());
      b = model.address_for(s, n, random_address());
      send(s, 1'b1, 1'b0, a, EXPECT_NEW);
      send(s, 1'b1, 1'b0, b, EXPECT_NEW);
      send(s, 1'b0, 1'b0, a, EXPECT_RAW);
      send(s, 1'b0, 1'b0, b, EXPECT_RAW);
      send(s, 1'b1, 1'b0, a, EXPECT_MERGE);
      send(s, 1'b1, 1'b0, b, EXPECT_MERGE);
      send(s, 1'b0, 1'b0, a, EXPECT_RAW);
      send(s, 1'b0, 1'b0, b, EXPECT_RAW);
    end
  wait_quiet(2000, "hazards table sweep");
  set_policy(2, 0, 3, 0, 1'b0);

  // read after write, read merges, write merges
  a = random_address();
  link = model.pc_of(a);
  hold_link(link);
  send(0, 1'b1, 1'b0, a, EXPECT_NEW);
  send(0, 1'b0, 1'b0, a, EXPECT_RAW);
  send(0, 1'b0, 1'b0, a, EXPECT_RAW);
  b = model.address_for(link, -1, random_address());
  send(1, 1'b0, 1'b0, b, EXPECT_NEW);
  send(1, 1'b0, 1'b0, b, EXPECT_MERGE);
  send(2, 1'b0, 1'b0, b, EXPECT_MERGE, fab_cycle + 12);
  a = model.address_for(link, -1, random_address());
  send(3, 1'b1, 1'b0, a, EXPECT_NEW);
  send(3, 1'b1, 1'b0, a, EXPECT_MERGE);
  send(4, 1'b1, 1'b0, a, EXPECT_MERGE, fab_cycle + 12);
  wait_acked(300, "hazards merges");
  wait_cycles(20);
  for (int i = 0; i < NUM_SLICES; i++)
    release_link(i);
  wait_quiet(500, "hazards merges");

  // W1 R1 W2 R2: W2 clears R1's mergeable, so R2 may not merge after the writes retire
  a = random_address();
  link = model.pc_of(a);
  hold_link(link);
  send(0, 1'b1, 1'b0, a, EXPECT_NEW);
  send(0, 1'b0, 1'b0, a, EXPECT_RAW);
  send(0, 1'b1, 1'b0, a, EXPECT_MERGE);
  wait_acked(300, "hazards W1 R1 W2");
  wait_cycles(20);
  links[link].hold_retires = 0;
  links[link].hold_reads = 1;
  wait_cycles(40);
  send(0, 1'b0, 1'b0, a, EXPECT_NEW);
  wait_acked(300, "hazards R2");
  wait_cycles(20);
  release_link(link);
  wait_quiet(500, "hazards W1 R1 W2 R2");

  // back-to-back lookups to one bucket from one port
  a = random_address();
  link = model.pc_of(a);
  hold_link(link);
  send(5, 1'b1, 1'b0, a, EXPECT_NEW);
  send(5, 1'b0, 1'b0, a, EXPECT_RAW);
  send(5, 1'b1, 1'b0, a, EXPECT_MERGE);
  send(5, 1'b0, 1'b0, a, EXPECT_RAW);
  send(5, 1'b0, 1'b0, a, EXPECT_RAW);
  bucket = (model.bucket_of(a) + 1) % BUCKETS;
  list.delete();
  while (list.size() < 2) begin
    b = model.address_for(link, bucket, random_address());
    if (list.size() == 0 || list[0] != b)
      list.push_back(b);
  end
  send(6, 1'b1, 1'b0, list[0], EXPECT_NEW);
  send(6, 1'b1, 1'b0, list[1], EXPECT_NEW);
  send(6, 1'b0, 1'b0, list[0], EXPECT_RAW);
  send(6, 1'b0, 1'b0, list[1], EXPECT_RAW);
  wait_acked(300, "hazards back-to-back");

  // same bucket from four ports in one cycle, then one address from four ports
  bucket = (bucket + 1) % BUCKETS;
  a = model.address_for(link, bucket, random_address());
  b = model.address_for(link, bucket, random_address());
  at = fab_cycle + 4;
  send(0, 1'b1, 1'b0, a, EXPECT_ANY, at);
  send(1, 1'b1, 1'b0, b, EXPECT_ANY, at);
  send(2, 1'b0, 1'b0, a, EXPECT_ANY, at);
  send(3, 1'b0, 1'b0, b, EXPECT_ANY, at);
  a = model.address_for(link, (bucket + 1) % BUCKETS, random_address());
  send(4, 1'b1, 1'b0, a, EXPECT_ANY, at + 20);
  send(5, 1'b1, 1'b0, a, EXPECT_ANY, at + 20);
  send(6, 1'b0, 1'b0, a, EXPECT_ANY, at + 20);
  send(7, 1'b0, 1'b0, a, EXPECT_ANY, at + 20);
  wait_acked(300, "hazards one bucket");
  wait_cycles(20);
  release_link(link);
  wait_quiet(500, "hazards one bucket");

  // retire racing a merge, a merge into a completed entry, a read naming a completed write
  for (int variant = 0; variant < 2; variant++)
    for (int offset = -4; offset < 10; offset++) begin
      a = random_address();
      link = model.pc_of(a);
      hold_link(link);
      send(1, 1'b1, 1'b0, a, EXPECT_NEW);
      wait_acked(200, "hazards retire race");
      wait_cycles(12);
      at = fab_cycle + 3;
      send(1, variant == 0, 1'b0, a, EXPECT_ANY, at);
      if (variant == 0)
        send(1, 1'b0, 1'b0, a, EXPECT_RAW, at + 3);
      wait_until(at + offset);
      links[link].release_oldest(1);
      wait_acked(200, "hazards retire race");
      wait_cycles(16);
      release_link(link);
      wait_quiet(300, "hazards retire race");
    end

  // full write bucket: the third write replays until a retire frees a way
  link = $urandom_range(NUM_SLICES - 1);
  bucket = $urandom_range(BUCKETS - 1);
  list.delete();
  while (list.size() < 3) begin
    b = model.address_for(link, bucket, random_address());
    if (!contains(list, b))
      list.push_back(b);
  end
  reg_read(counter_addr(link, 1), replays_before);
  hold_link(link);
  seen = links[link].total;
  for (int n = 0; n < 3; n++)
    send(2, 1'b1, 1'b0, list[n], EXPECT_NEW);
  wait_cycles(60);
  if (links[link].total - seen != 2)
    bench_fail($sformatf("full bucket: link %0d carried %0d of three writes to one bucket with both ways pending",
                         link, links[link].total - seen));
  reg_read(counter_addr(link, 1), counter_value);
  if (counter_value == replays_before)
    bench_fail($sformatf("full bucket: slice %0d replay counter stayed at %0d", link, counter_value));
  release_link(link);
  wait_quiet(500, "hazards full write bucket");

  // full read bucket: reads of a third address go without an entry, a replay or an outstanding count
  bucket = (bucket + 7) % BUCKETS;
  list.delete();
  while (list.size() < 3) begin
    b = model.address_for(link, bucket, random_address());
    if (!contains(list, b))
      list.push_back(b);
  end
  reg_read(counter_addr(link, 1), replays_before);
  hold_link(link);
  seen = links[link].total;
  send(3, 1'b0, 1'b0, list[0], EXPECT_NEW);
  send(3, 1'b0, 1'b0, list[1], EXPECT_NEW);
  send(3, 1'b0, 1'b0, list[2], EXPECT_NO_ENTRY);
  send(3, 1'b0, 1'b0, list[2], EXPECT_NO_ENTRY);
  wait_acked(300, "hazards full read bucket");
  wait_cycles(20);
  if (links[link].total - seen != 4)
    bench_fail($sformatf("full read bucket: link %0d carried %0d of four reads with both read ways pending", link,
                         links[link].total - seen));
  reg_expect(counter_addr(link, 1), replays_before, "full read bucket: replays after two reads without an entry");
  reg_expect(counter_addr(link, 3), 32'd2, "full read bucket: outstanding after two reads without an entry");

  // a read of that address behind its pending write needs a read entry, so it replays until a read way frees
  send(4, 1'b1, 1'b0, list[2], EXPECT_NEW);
  send(4, 1'b0, 1'b0, list[2], EXPECT_RAW);
  wait_cycles(60);
  if (links[link].total - seen != 5)
    bench_fail($sformatf("full read bucket: link %0d carried %0d commands after a write and a read of a third address, expected the write alone",
                         link, links[link].total - seen - 4));
  reg_read(counter_addr(link, 1), counter_value);
  if (counter_value == replays_before)
    bench_fail($sformatf("full read bucket: slice %0d replay counter stayed at %0d with a read after write waiting for a read way",
                         link, counter_value));
  links[link].release_address(list[0]);
  wait_acked(300, "hazards read after write in a full read bucket");
  wait_cycles(20);
  release_link(link);
  wait_quiet(500, "hazards full read bucket");
  reg_expect(counter_addr(link, 3), 32'd0, "full read bucket: outstanding after every retire");

  // outstanding limit: retires held until 255 commands of one slice are out
  a = random_address();
  link = model.pc_of(a);
  hold_link(link);
  for (int n = 0; n < 264; n++)
    send(n % NUM_PORTS, 1'b1, 1'b0, a);
  for (int waited = 0; waited < 900 && links[link].outstanding.size() < OUTSTANDING_MAX; waited++)
    wait_cycles(1);
  wait_cycles(60);
  if (links[link].outstanding.size() != OUTSTANDING_MAX)
    bench_fail($sformatf("outstanding limit: %0d commands outstanding on link %0d, expected %0d",
                         links[link].outstanding.size(), link, OUTSTANDING_MAX));
  if (model.all_acked())
    bench_fail("outstanding limit: every command was acknowledged while the slice was at its limit");
  reg_read(counter_addr(link, 3), counter_value);
  if (counter_value != OUTSTANDING_MAX)
    bench_fail($sformatf("outstanding limit: slice %0d outstanding counter reads %0d, expected %0d", link, counter_value, OUTSTANDING_MAX));
  release_link(link);
  wait_quiet(2000, "hazards outstanding limit");

  // at the outstanding limit, the retire that lets a write through also frees that write's entry
  // Only the retire of the entry's one command is returned, so the counter drops in the cycle that
  // frees the entry, and the held write must be sent as new however its replays line up.
  for (int s = 0; s < NUM_SLICES; s++) begin
    limit_addr[s] = model.address_for(s, -1, random_address());
    other_addr[s] = model.address_for(s, -1, random_address());
    while (other_addr[s] == limit_addr[s])
      other_addr[s] = model.address_for(s, -1, random_address());
    hold_link(s);
    send(s, 1'b1, 1'b0, limit_addr[s], EXPECT_NEW);
  end
  for (int n = 0; n < OUTSTANDING_MAX - 1; n++)
    for (int s = 0; s < NUM_SLICES; s++)
      send((n + s) % NUM_PORTS, 1'b1, 1'b0, other_addr[s]);
  wait_all_at_limit(900);
  for (int offset = 0; offset < 8; offset++) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (links[s].outstanding.size() != OUTSTANDING_MAX)
        bench_fail($sformatf("retire at the limit: %0d commands outstanding on link %0d, expected %0d",
                             links[s].outstanding.size(), s, OUTSTANDING_MAX));
      send((s + offset + 1) % NUM_PORTS, 1'b1, 1'b0, limit_addr[s], EXPECT_NEW);
    end
    wait_cycles(16 + offset);
    for (int s = 0; s < NUM_SLICES; s++)
      links[s].release_address(limit_addr[s]);
    wait_acked(300, "hazards retire at the limit");
    wait_all_at_limit(100);
  end

  // the same race stepped one pc clock edge at a time, on each of the four entries of a bucket
  // The held command is looked up every other cycle, so only one alignment in two puts its lookup in
  // the cycle where the retire frees the entry. Each command is driven at the first fab clock edge that
  // follows a pc clock edge by 1.0 to 1.25 ns, which fixes that alignment for its slice, and any three
  // steps reach both. A held write and a held read of spare_addr fill way 0 of their tables in the
  // bucket of race_addr, so race_addr's later entries sit in way 1.
  for (int s = 0; s < NUM_SLICES; s++) begin
    bucket = $urandom_range(BUCKETS - 1);
    while (bucket == model.bucket_of(limit_addr[s]) || bucket == model.bucket_of(other_addr[s]))
      bucket = (bucket + 1) % BUCKETS;
    spare_addr[s] = model.address_for(s, bucket, random_address());
    race_addr[s] = model.address_for(s, bucket, random_address());
    while (race_addr[s] == spare_addr[s])
      race_addr[s] = model.address_for(s, bucket, random_address());
  end
  for (int step = 0; step < 3; step++)
    limit_round(limit_addr, 1'b1, EXPECT_NEW, limit_addr, 1'b0, 12 + step, step);
  limit_round(spare_addr, 1'b1, EXPECT_NEW, limit_addr, 1'b0, 12, 3);
  limit_round(race_addr, 1'b1, EXPECT_NEW, race_addr, 1'b1, 12, 4);
  for (int step = 0; step < 3; step++)
    limit_round(race_addr, 1'b1, EXPECT_NEW, race_addr, 1'b0, 12 + step, step);
  limit_round(race_addr, 1'b0, EXPECT_NEW, race_addr, 1'b0, 12, 3);
  for (int step = 0; step < 3; step++)
    limit_round(race_addr, 1'b0, EXPECT_NEW, race_addr, 1'b0, 12 + step, step + 4);
  limit_round(spare_addr, 1'b0, EXPECT_RAW, race_addr, 1'b0, 12, 1);
  limit_round(race_addr, 1'b0, EXPECT_NEW, race_addr, 1'b1, 12, 2);
  for (int step = 0; step < 3; step++)
    limit_round(race_addr, 1'b0, EXPECT_NEW, race_addr, 1'b0, 12 + step, step + 5);
  for (int s = 0; s < NUM_SLICES; s++)
    release_link(s);
  wait_quiet(2000, "hazards retire at the limit");
endtask

task automatic test_split_dup();
  logic [35:0] a;
  logic [35:0] filler[$];
  int link;
  int bucket;
  longint at;
  set_policy(2, 0, 3, 0, 1'b0);

  // 64-byte commands split over two slices
  at = fab_cycle + 2;
  for (int n = 0; n < 16; n++)
    send(n % NUM_PORTS, n[1], 1'b1, random_address(), EXPECT_ANY, at + 3 * n);
  wait_quiet(500, "64-byte split");

  // same-cycle duplicate reads on two and three ports
  a = random_address();
  at = fab_cycle + 4;
  send(0, 1'b0, 1'b0, a, EXPECT_DUP, at);
  send(3, 1'b0, 1'b0, a, EXPECT_DUP, at);
  wait_quiet(300, "duplicate on two ports");
  a = random_address();
  at = fab_cycle + 4;
  send(1, 1'b0, 1'b0, a, EXPECT_DUP, at);
  send(2, 1'b0, 1'b0, a, EXPECT_DUP, at);
  send(5, 1'b0, 1'b0, a, EXPECT_PLAIN, at);
  wait_quiet(300, "duplicate on three ports");
  a = random_address();
  at = fab_cycle + 4;
  send(4, 1'b0, 1'b1, a, EXPECT_DUP, at);
  send(6, 1'b0, 1'b1, a, EXPECT_DUP, at);
  wait_quiet(300, "64-byte duplicate");

  // all eight ports in pairs, each pair reading one address in the same cycle
  for (int round = 0; round < 6; round++) begin
    int order[NUM_PORTS];
    for (int p = 0; p < NUM_PORTS; p++)
      order[p] = p;
    order.shuffle();
    at = fab_cycle + 4;
    for (int pair = 0; pair < NUM_PORTS / 2; pair++) begin
      a = random_address();
      send(order[2 * pair], 1'b0, 1'b0, a, EXPECT_DUP, at);
      send(order[2 * pair + 1], 1'b0, 1'b0, a, EXPECT_DUP, at);
    end
    wait_quiet(300, "paired duplicates");
  end

  // the higher port's older write waits in the hub: its read may not be merged
  link = $urandom_range(NUM_SLICES - 1);
  bucket = $urandom_range(BUCKETS - 1);
  a = model.address_for(link, bucket, random_address());
  fill_addresses(link, bucket, 56, filler);
  links[link].hold_credits = 1;
  links[link].hold_retires = 1;
  foreach (filler[n])
    send(6, 1'b0, 1'b0, filler[n]);
  wait_cycles(120);
  send(1, 1'b1, 1'b0, a, EXPECT_PLAIN);
  wait_cycles(8);
  at = fab_cycle + 2;
  send(0, 1'b0, 1'b0, a, EXPECT_PLAIN, at);
  send(1, 1'b0, 1'b0, a, EXPECT_PLAIN, at);
  wait_cycles(30);
  links[link].hold_credits = 0;
  wait_acked(600, "duplicate behind an older write");
  wait_cycles(20);
  release_link(link);
  wait_quiet(600, "duplicate behind an older write");

  // the lower port's merged entry waits behind its own older commands: the higher port's write may not pass it
  link = (link + 3) % NUM_SLICES;
  bucket = $urandom_range(BUCKETS - 1);
  a = model.address_for(link, bucket, random_address());
  fill_addresses(link, bucket, 62, filler);
  links[link].hold_credits = 1;
  links[link].hold_retires = 1;
  for (int n = 0; n < 56; n++)
    send(6, 1'b0, 1'b0, filler[n]);
  wait_cycles(120);
  for (int n = 56; n < 62; n++)
    send(0, 1'b0, 1'b0, filler[n]);
  wait_cycles(12);
  at = fab_cycle + 2;
  send(0, 1'b0, 1'b0, a, EXPECT_DUP, at);
  send(1, 1'b0, 1'b0, a, EXPECT_DUP, at);
  send(1, 1'b1, 1'b0, a, EXPECT_ANY, at + 6);
  wait_cycles(30);
  links[link].hold_credits = 0;
  wait_acked(600, "write behind a merged duplicate");
  wait_cycles(20);
  release_link(link);
  wait_quiet(600, "write behind a merged duplicate");
endtask

task automatic test_slots();
  logic [35:0] filler[$];
  logic [35:0] a;
  int link;
  longint stalled_before;
  set_policy(2, 0, 3, 0, 1'b0);
  link = $urandom_range(NUM_SLICES - 1);
  fill_addresses(link, -1, 56, filler);
  links[link].hold_credits = 1;
  model.unsent_limit = EGRESS_DEPTH;
  foreach (filler[n])
    send(7, 1'b0, 1'b0, filler[n]);
  wait_cycles(120);

  // oldest command to the slow slice, later ones elsewhere; port 3's is 64-byte with its second half there
  a = model.address_for(link, -1, random_address());
  send(0, 1'b0, 1'b0, a);
  send_avoiding(0, link, 110, random_address());
  a = random_address();
  while (model.pc_of(a | 36'h1) != link || model.pc_of(a & ~36'h1) == link)
    a = random_address();
  send(3, 1'b1, 1'b1, a);
  send_avoiding(3, link, 110, random_address());
  stalled_before = stalled_cycles[0];
  wait_cycles(400);
  if (model.in_flight(0) == 0 || model.unacked[0][0].halves[0].pc != link)
    bench_fail("slots: port 0's oldest command did not wait for the slow slice");
  if (stalled_cycles[0] == stalled_before)
    bench_fail("slots: port 0 never saw cl_ready low behind the slow slice");
  $display("note: port 0 holds %0d commands behind the slow slice, at most %0d", model.in_flight(0), model.max_in_flight[0]);
  $display("note: at most %0d acknowledged commands waited for the slow link", model.max_unsent);
  links[link].hold_credits = 0;
  wait_quiet(1500, "slots");

  // every slot of every port holds a 64-byte command whose second half waits at a full egress FIFO
  // The link gets one credit every 8 cycles, so its FIFO stays full and each port's oldest command has
  // its first half done and its second half replaying. An early acknowledge then shows as one
  // acknowledged half more than the FIFO holds.
  link = (link + 1 + $urandom_range(NUM_SLICES - 2)) % NUM_SLICES;
  links[link].hold_credits = 1;
  links[link].credit_allowance = 0;
  for (int p = 0; p < NUM_PORTS; p++)
    for (int n = 0; n < SLOTS + 8; n++) begin
      a = random_address();
      while (model.pc_of(a | 36'h1) != link || model.pc_of(a & ~36'h1) == link)
        a = random_address();
      send(p, n % 3 == 0, 1'b1, a);
    end
  for (int waited = 0; !(stimulus_empty() && model.all_acked()) && waited < 500; waited++) begin
    links[link].credit_allowance++;
    wait_cycles(8);
  end
  if (!stimulus_empty() || !model.all_acked())
    bench_fail($sformatf("slots: 64-byte commands split onto link %0d not acknowledged while it got one credit per 8 cycles%s",
                         link, oldest_unacked()));
  $display("note: at most %0d acknowledged halves waited for link %0d", model.max_unsent, link);
  links[link].hold_credits = 0;
  wait_quiet(1500, "slots 64-byte");
endtask

task automatic test_reset_fab();
  logic [35:0] mask;
  logic [35:0] used[NUM_SLICES][2];
  set_policy(2, 0, 10, 10, 1'b1);

  // both ways of both tables of every slice hold an address when the reset comes, in a bucket no other traffic uses
  for (int s = 0; s < NUM_SLICES; s++) begin
    used[s][0] = model.address_for(s, -1, random_address());
    used[s][1] = model.address_for(s, model.bucket_of(used[s][0]), random_address());
    avoid_bucket[s] = model.bucket_of(used[s][0]);
    send(s, 1'b1, 1'b0, used[s][0]);
    send(s, 1'b1, 1'b0, used[s][1]);
    send(s, 1'b0, 1'b0, used[s][0]);
    send(s, 1'b0, 1'b0, used[s][1]);
  end
  wait_quiet(300, "reset_fab tables");
  reg_write_expect(REG_CTRL, 32'h0, 1'b0, "reset_fab disable");
  wait_idle_status("reset_fab");
  mask = default_mask(4) ^ default_mask(5);
  write_mask(4, mask, "reset_fab mask");
  reg_expect(mask_lo(4), mask[31:0], "reset_fab mask read-back");
  reg_write_expect(REG_CTRL, 32'h1, 1'b0, "reset_fab enable");

  background_traffic(700, 1, 1'b1);
  wait_cycles(250);
  pulse_fab_reset(24);

  // a valid flop left over from before the reset shows up as a merge or a read after write
  for (int s = 0; s < NUM_SLICES; s++) begin
    send(s, 1'b1, 1'b0, used[s][1], EXPECT_NEW, 0, 1'b1);
    send(s, 1'b1, 1'b0, used[s][0], EXPECT_NEW, 0, 1'b1);
    send(s, 1'b0, 1'b0, used[s][1], EXPECT_NEW, 0, 1'b1);
    send(s, 1'b0, 1'b0, used[s][0], EXPECT_NEW, 0, 1'b1);
  end
  wait_links_up(300, "after fab reset");
  wait_cycles(300);
  stop_stimulus();
  wait_quiet(2000, "reset_fab");
  reg_expect(mask_lo(4), default_mask(4)[31:0], "mask after fab reset");
  reg_expect(REG_CTRL, 32'h1, "CTRL after fab reset");
endtask

task automatic test_reset_pc();
  int link;
  longint others[NUM_SLICES];
  longint moved;
  longint commands_before;
  set_policy(2, 0, 6, 20, 1'b1);
  link = $urandom_range(NUM_SLICES - 1);
  background_traffic(900, 1, 1'b1);
  wait_cycles(250);
  for (int i = 0; i < NUM_SLICES; i++)
    others[i] = link_commands[i];
  pulse_pc_reset(link, 16);
  moved = 0;
  for (int i = 0; i < NUM_SLICES; i++)
    if (i != link)
      moved += link_commands[i] - others[i];
  if (moved < 20)
    bench_fail($sformatf("reset_pc: the other links carried %0d commands while slice %0d was in reset", moved, link));
  wait_link_up(link, 200, "reset_pc");
  commands_before = link_commands[link];
  wait_cycles(300);
  if (link_commands[link] - commands_before < 10)
    bench_fail($sformatf("reset_pc: link %0d carried %0d commands after it came back up", link, link_commands[link] - commands_before));

  // another link whose pc end leaves reset ahead of its fab end
  link = (link + 1 + $urandom_range(NUM_SLICES - 2)) % NUM_SLICES;
  pulse_pc_reset_ahead(link, 16);
  wait_link_up(link, 200, "reset_pc ahead");
  commands_before = link_commands[link];
  wait_cycles(60);
  if (link_commands[link] - commands_before < 5)
    bench_fail($sformatf("reset_pc: link %0d carried %0d commands after its pc end came up first", link,
                         link_commands[link] - commands_before));
  stop_stimulus();
  wait_quiet(2000, "reset_pc");
endtask

task automatic test_reset_cfg();
  logic [35:0] mask;
  int waited;
  set_policy(2, 0, 4, 4, 1'b0);
  reg_write_expect(REG_CTRL, 32'h0, 1'b0, "reset_cfg disable");
  wait_idle_status("reset_cfg");
  mask = random_address();
  write_mask(5, mask, "reset_cfg mask");
  reg_write_expect(REG_CTRL, 32'h1, 1'b0, "reset_cfg enable");
  background_traffic(900, 2, 1'b1);

  // reset while a read is in flight, then a request in the first cycle after it
  @(negedge cfg_tick);
  reg_write = 1'b0;
  reg_addr = mask_lo(3);
  reg_req = 1'b1;
  repeat (3) @(negedge cfg_tick);
  cfg_rst_n = 1'b0;
  reg_req = 1'b0;
  repeat (12) @(negedge cfg_tick);
  cfg_rst_n = 1'b1;
  reg_write = 1'b0;
  reg_addr = mask_lo(0);
  reg_req = 1'b1;
  waited = 0;
  while (reg_ack !== 1'b1 && waited < 60) begin
    @(negedge cfg_tick);
    waited++;
  end
  if (reg_ack !== 1'b1)
    bench_fail("reset_cfg: request in the first cycle after cfg reset got no reg_ack");
  else if (reg_rdata !== default_mask(0)[31:0] || reg_error !== 1'b0)
    bench_fail($sformatf("reset_cfg: MASK_0_LO reads %08h error %0b after cfg reset", reg_rdata, reg_error));
  reg_req = 1'b0;
  while (reg_ack !== 1'b0 && waited < 120) begin
    @(negedge cfg_tick);
    waited++;
  end

  // reset while reg_ack is high, before the request falls
  @(negedge cfg_tick);
  reg_write = 1'b1;
  reg_addr = REG_CTRL;
  reg_wdata = 32'h1;
  reg_req = 1'b1;
  waited = 0;
  while (reg_ack !== 1'b1 && waited < 60) begin
    @(negedge cfg_tick);
    waited++;
  end
  if (reg_ack !== 1'b1)
    bench_fail("reset_cfg: write of CTRL got no reg_ack");
  cfg_rst_n = 1'b0;
  reg_req = 1'b0;
  repeat (12) @(negedge cfg_tick);
  cfg_rst_n = 1'b1;
  reg_expect(REG_CTRL, 32'h1, "CTRL after cfg reset");
  reg_expect(mask_lo(5), mask[31:0], "MASK_5_LO after cfg reset");
  reg_expect(mask_lo(5) + 16'h4, {28'h0, mask[35:32]}, "MASK_5_HI after cfg reset");

  wait_acked(3000, "reset_cfg traffic");
  wait_quiet(2000, "reset_cfg");
endtask

task automatic test_link_down();
  int link;
  longint acks_before[NUM_PORTS];
  longint down_before;
  longint commands_before;
  set_policy(2, 0, 4, 8, 1'b1);
  link = $urandom_range(NUM_SLICES - 1);
  background_traffic(1300, 2, 1'b1);
  wait_cycles(200);
  for (int p = 0; p < NUM_PORTS; p++)
    acks_before[p] = ack_count[p];
  down_before = model.link_down_acks;
  pulse_pc_reset(link, 1600);
  for (int p = 0; p < NUM_PORTS; p++)
    if (ack_count[p] - acks_before[p] < 200)
      bench_fail($sformatf("link_down: port %0d got %0d acknowledges while link %0d was down", p, ack_count[p] - acks_before[p], link));
  if (model.link_down_acks - down_before < 20)
    bench_fail($sformatf("link_down: %0d link_down acknowledges while link %0d was down", model.link_down_acks - down_before, link));
  wait_link_up(link, 200, "link_down");
  commands_before = link_commands[link];
  wait_cycles(200);
  if (link_commands[link] - commands_before < 10)
    bench_fail($sformatf("link_down: link %0d carried %0d commands after it came back up", link, link_commands[link] - commands_before));
  stop_stimulus();
  wait_quiet(2000, "link_down");
endtask

task automatic idle_probe(int port, int offset, output bit idle, input int link = -1);
  logic [31:0] rdata;
  logic [35:0] addr;
  wait_quiet(300, "idle probe");
  @(negedge cfg_tick);
  addr = random_address();
  if (link >= 0)
    addr = model.address_for(link, -1, addr);
  send(port, 1'b0, 1'b0, addr, EXPECT_ANY, fab_cycle + 1 + offset);
  reg_read(REG_STATUS, rdata);
  idle = rdata[0];
endtask

task automatic test_regs();
  logic [31:0] rdata;
  logic [31:0] discarded;
  logic [35:0] addr;
  logic [35:0] list[$];
  longint sent;
  int link;
  int idle_top;
  int latency;
  bit idle;
  set_policy(2, 0, 3, 0, 1'b0);

  // reset values
  reg_expect(REG_CTRL, 32'h1, "CTRL reset value");
  reg_expect(REG_STATUS, 32'h0000ff01, "STATUS after reset");
  for (int k = 0; k < MASKS; k += 4) begin
    reg_expect(mask_lo(k), default_mask(k)[31:0], "mask reset value");
    reg_expect(mask_lo(k) + 16'h4, {28'h0, default_mask(k)[35:32]}, "mask reset value");
  end
  for (int c = 0; c < 4; c++)
    reg_expect(counter_addr(2, c), 32'h0, "slice counter reset value");

  // unknown and read-only addresses
  begin
    bit error;
    bit done;
    reg_access(1'b0, 16'h0f0, '0, rdata, error, done);
    if (!error || rdata != 0)
      bench_fail($sformatf("read of unknown address 0f0: error %0b rdata %08h", error, rdata));
    reg_access(1'b0, mask_lo(MASKS), '0, rdata, error, done);
    if (!error || rdata != 0)
      bench_fail($sformatf("read of unknown address %03h: error %0b rdata %08h", mask_lo(MASKS), error, rdata));
  end
  reg_write_expect(REG_STATUS, 32'h0, 1'b1, "write to STATUS");
  reg_write_expect(counter_addr(1, 0), 32'h5, 1'b1, "write to a slice counter");
  reg_write_expect(16'h0f0, 32'h5, 1'b1, "write to an unknown address");
  reg_expect(counter_addr(1, 0), 32'h0, "slice counter after write");

  // mask write while enabled
  reg_write_expect(mask_lo(1), 32'h1234_5678, 1'b1, "mask write with CTRL.enable set");
  reg_expect(mask_lo(1), default_mask(1)[31:0], "mask after refused write");

  // lookups counted per slice
  addr = random_address();
  for (int n = 0; n < 48; n++)
    send(n % NUM_PORTS, n[2], 1'b0, addr + 36'(n), EXPECT_ANY, fab_cycle + 2 + n);
  wait_quiet(600, "regs traffic");
  for (int s = 0; s < NUM_SLICES; s++) begin
    reg_expect(counter_addr(s, 0), 32'(model.lookups(s)), "slice lookups");
    reg_expect(counter_addr(s, 1), 32'h0, "slice replays");
    reg_expect(counter_addr(s, 2), 32'h0, "slice discarded");
    reg_expect(counter_addr(s, 3), 32'h0, "slice outstanding");
  end

  // STATUS.idle with one command in flight
  // The read samples at a fixed cycle, so the largest offset that still reads busy is the command's
  // acceptance. It must be the same on every port, and busy must hold back to the cycle before its
  // acknowledge.
  idle_top = -1;
  model.max_latency[0] = 0;
  for (int offset = 24; offset >= 4 && idle_top < 0; offset--) begin
    idle_probe(0, offset, idle);
    if (!idle)
      idle_top = offset;
  end
  if (idle_top < 0)
    bench_fail("STATUS.idle never read 0 with a command in flight");
  else begin
    latency = model.max_latency[0];
    $display("note: STATUS.idle busy from offset %0d, acknowledge latency %0d", idle_top, latency);
    for (int offset = idle_top - 1; offset > idle_top - latency + 1; offset--) begin
      idle_probe(0, offset, idle);
      if (idle)
        bench_fail($sformatf("STATUS.idle read 1 with port 0's command accepted %0d cycles before the read's first busy offset",
                             idle_top - offset));
    end
    for (int p = 1; p < NUM_PORTS; p++) begin
      idle_probe(p, idle_top, idle);
      if (idle)
        bench_fail($sformatf("STATUS.idle read 1 in port %0d's acceptance cycle, port 0 reads 0 there", p));
      idle_probe(p, idle_top + 1, idle);
      if (!idle)
        bench_fail($sformatf("STATUS.idle read 0 before port %0d's command was accepted", p));
    end
  end

  // outstanding counter
  link = $urandom_range(NUM_SLICES - 1);
  fill_addresses(link, -1, 10, list);
  hold_link(link);
  foreach (list[n])
    send(n % NUM_PORTS, 1'b1, 1'b0, list[n]);
  wait_acked(300, "regs outstanding");
  wait_cycles(20);
  reg_expect(counter_addr(link, 3), 32'd10, "slice outstanding with retires held");
  release_link(link);
  wait_quiet(300, "regs outstanding");
  reg_expect(counter_addr(link, 3), 32'd0, "slice outstanding after retires");

  // discarded counter: commands left in the egress FIFO when the link resets
  link = (link + 5) % NUM_SLICES;
  fill_addresses(link, -1, 20, list);
  links[link].hold_credits = 1;
  sent = links[link].total;
  foreach (list[n])
    send(n % NUM_PORTS, 1'b0, 1'b0, list[n]);
  wait_acked(300, "regs discard");
  wait_cycles(20);
  sent = links[link].total - sent;
  pulse_pc_reset(link, 16);
  links[link].hold_credits = 0;
  wait_link_up(link, 200, "regs discard");
  model.drain_check();
  reg_expect(counter_addr(link, 2), 32'(20 - sent), "slice discarded");
  reg_expect(counter_addr(link, 0), 32'(model.lookups(link)), "slice lookups after discard");

  // discarded counter: a write whose retire the scheduler holds at the link reset
  link = (link + 1) % NUM_SLICES;
  reg_read(counter_addr(link, 2), discarded);
  hold_link(link);
  send(2, 1'b1, 1'b0, model.address_for(link, -1, random_address()), EXPECT_NEW);
  wait_acked(300, "regs held retire");
  for (int waited = 0; waited < 100 && links[link].outstanding.size() == 0; waited++)
    wait_cycles(1);
  pulse_pc_reset(link, 16);
  release_link(link);
  wait_link_up(link, 200, "regs held retire");
  wait_quiet(300, "regs held retire");
  reg_expect(counter_addr(link, 2), discarded + 32'd1, "slice discarded with a retire held");
  reg_expect(counter_addr(link, 3), 32'h0, "slice outstanding after the link reset");

  // mask write while disabled but not idle
  link = (link + 3) % NUM_SLICES;
  fill_addresses(link, -1, 20, list);
  links[link].hold_credits = 1;
  foreach (list[n])
    send(n % NUM_PORTS, 1'b1, 1'b0, list[n]);
  wait_acked(300, "regs busy");
  reg_write_expect(REG_CTRL, 32'h0, 1'b0, "CTRL disable");
  reg_read(REG_STATUS, rdata);
  if (rdata[0])
    bench_fail("STATUS.idle set with commands held in a slice");
  reg_write_expect(mask_lo(2), 32'h0000_0f0f, 1'b1, "mask write with traffic in flight");
  reg_expect(mask_lo(2), default_mask(2)[31:0], "mask after refused write");

  // cl_ready follows CTRL.enable
  sent = accepts[3];
  send(3, 1'b0, 1'b0, random_address());
  wait_cycles(30);
  if (accepts[3] != sent)
    bench_fail("port 3 accepted a command with CTRL.enable clear");
  if (cl_ready !== 8'h00)
    bench_fail($sformatf("cl_ready %02h with CTRL.enable clear", cl_ready));
  links[link].hold_credits = 0;
  wait_cycles(100);
  wait_idle_status("regs");

  // new hash while idle, then traffic that must follow it
  // the complement of the default masks puts every address bit into every fold that the default leaves it out of
  for (int k = 0; k < MASKS; k++)
    write_mask(k, ~default_mask(k), "new mask");
  for (int k = 0; k < MASKS; k += 2) begin
    reg_expect(mask_lo(k), ~default_mask(k)[31:0], "mask read-back");
    reg_expect(mask_lo(k) + 16'h4, {28'h0, ~default_mask(k)[35:32]}, "mask read-back");
  end
  reg_write_expect(REG_CTRL, 32'h1, 1'b0, "CTRL enable");
  reg_expect(REG_CTRL, 32'h1, "CTRL read-back");
  for (int n = 0; n < 120; n++)
    send(n % NUM_PORTS, $urandom_range(1), $urandom_range(3) == 0, random_address());
  wait_quiet(1000, "traffic on the new hash");
  reg_expect(REG_STATUS, 32'h0000ff01, "STATUS when idle");

  // STATUS.idle with one command to a link that is down
  // Only the pipeline and the rejoin hold such a command, and it is in flight until the client takes
  // its acknowledge, so the read that samples the cycle with its cl_ack_valid high must read busy.
  if (idle_top >= 0) begin
    link = $urandom_range(NUM_SLICES - 1);
    @(negedge pc_tick[link]);
    pc_rst_n[link] = 1'b0;
    model.link_reset(link, fab_cycle);
    wait_cycles(40);
    idle_probe(3, idle_top - latency + 1, idle, link);
    if (idle)
      bench_fail($sformatf("STATUS.idle read 1 in the cycle of the acknowledge of a command to link %0d, which is down", link));
    @(negedge pc_tick[link]);
    pc_rst_n[link] = 1'b1;
    wait_link_up(link, 200, "regs link down");
  end
endtask

task automatic test_scan_clock();
  logic [35:0] a;
  longint at;
  set_policy(2, 0, 3, 4, 1'b1);
  reg_expect(REG_STATUS, 32'h0000ff01, "STATUS on scan_clk");

  // mixed traffic, a duplicate pair, a read after write
  background_traffic(24, 2, 1'b1);
  wait_quiet(1500, "scan_clk traffic");
  a = random_address();
  at = fab_cycle + 4;
  send(1, 1'b0, 1'b0, a, EXPECT_DUP, at);
  send(4, 1'b0, 1'b0, a, EXPECT_DUP, at);
  a = random_address();
  send(6, 1'b1, 1'b0, a, EXPECT_NEW, at);
  send(6, 1'b0, 1'b0, a, EXPECT_RAW, at);
  wait_quiet(300, "scan_clk duplicate and read after write");
  for (int s = 0; s < NUM_SLICES; s++)
    reg_expect(counter_addr(s, 0), 32'(model.lookups(s)), "slice lookups on scan_clk");

  // link resets, then traffic across the links that came back
  pulse_pc_reset(0, 12);
  pulse_pc_reset(7, 12);
  wait_link_up(0, 40, "scan_clk link 0 reset");
  wait_link_up(7, 40, "scan_clk link 7 reset");
  background_traffic(8, 3, 1'b1);
  wait_quiet(1500, "scan_clk after link resets");
  reg_expect(REG_STATUS, 32'h0000ff01, "STATUS after traffic on scan_clk");
endtask
