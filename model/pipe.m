-- left out to stay under five minutes: more than one bucket, link down and its discard, acknowledges and status,
-- hub duplicates, 64-byte halves, the credit pulse delay, the pointer synchronizer delay of the egress free count
-- (the scheduler's free timing covers it), a third scheduler slot and a second retire fifo entry.
-- with two addresses a full read bucket always holds the read's own address, so make model also runs this file
-- with READ_WAYS at 1, where a read can find its bucket full and is sent without an entry.

const
  ADDRESSES: 2;
  WAYS: 2;
  GENERATIONS: 4;
  OUTSTANDING_MAX: 3;
  INGRESS_DEPTH: 2;
  EGRESS_DEPTH: 2;
  SCHEDULER_DEPTH: 2;
  RETIRE_DEPTH: 1;
  READ_WAYS: 2;

  -- design variants
  -- each is true in the design, and setting one false must make the model fail
  BYPASS_L2: true;
  BYPASS_L3: true;
  GENERATION_AT_L1: true;
  WRITE_CLEARS_MERGEABLE: true;
  OUTSTANDING_LIMIT: true;
  RAW_NEEDS_ENTRY: true;

  -- scheduler assumption
  -- the generation check needs the retires of one entry back in link order, because otherwise an old retire
  -- can match a wrapped generation however the outstanding count is bounded
  RETIRE_IN_ENTRY_ORDER: true;

type
  Address: 0..ADDRESSES-1;
  Way: 0..WAYS-1;
  Table: 0..1;
  Generation: 0..GENERATIONS-1;
  Op: enum { OP_NEW, OP_MERGE, OP_RAW, OP_NO_ENTRY };
  Input: 0..2*ADDRESSES;
  Choice: 0..3;
  IngressCount: 0..INGRESS_DEPTH;
  IngressIndex: 0..INGRESS_DEPTH-1;
  EgressCount: 0..EGRESS_DEPTH;
  EgressIndex: 0..EGRESS_DEPTH-1;
  SchedulerCount: 0..SCHEDULER_DEPTH;
  SchedulerIndex: 0..SCHEDULER_DEPTH-1;
  RetireCount: 0..RETIRE_DEPTH;
  RetireIndex: 0..RETIRE_DEPTH-1;
  Outstanding: 0..15;

  Command: record
    write: boolean;
    address: Address;
  end;

  Word: record
    address: Address;
    mergeable: boolean;
  end;

  EntryState: record
    valid: boolean;
    generation: Generation;
  end;

  TableWrite: record
    enable: boolean;
    way: Way;
    word: Word;
  end;

  LinkCommand: record
    write: boolean;
    address: Address;
    op: Op;
    way: Way;
    generation: Generation;
    dep_way: Way;
    dep_generation: Generation;
    newest: boolean;
  end;

  Access: record
    command: LinkCommand;
    lead: boolean;
    current: boolean;
    executed: boolean;
    fresh: boolean;
  end;

  Retire: record
    table: Table;
    way: Way;
    generation: Generation;
    newest: boolean;
  end;

var
  pin_valid: boolean;
  pin: Command;

  ingress: array [IngressIndex] of Command;
  ingress_count: IngressCount;
  issue: IngressCount;

  l1_valid: boolean;
  l1_slot: IngressIndex;

  sram: array [Table] of array [Way] of Word;
  entry: array [Table] of array [Way] of EntryState;

  l2_valid: boolean;
  l2_words: array [Table] of TableWrite;
  l2_send: LinkCommand;
  l3_words: array [Table] of TableWrite;

  egress: array [EgressIndex] of LinkCommand;
  egress_count: EgressCount;

  scheduler: array [SchedulerIndex] of Access;
  scheduler_count: SchedulerCount;

  retire_fifo: array [RetireIndex] of Retire;
  retire_count: RetireCount;
  retire_valid: boolean;
  retire: Retire;

  outstanding: Outstanding;

function bit(flag: boolean): 0..1;
begin
  if flag then
    return 1;
  end;
  return 0;
end;

function table_of(write: boolean): Table;
begin
  return bit(write);
end;

-- an executed access has its op undefined, and is never a read without an entry
function has_entry(x: LinkCommand): boolean;
begin
  return isundefined(x.op) | x.op != OP_NO_ENTRY;
end;

function names_entry(x: LinkCommand; t: Table; w: Way): boolean;
begin
  return has_entry(x) & table_of(x.write) = t & x.way = w;
end;

function l2_updates(t: Table; w: Way): boolean;
begin
  return !GENERATION_AT_L1 & l2_valid & names_entry(l2_send, t, w);
end;

-- without the fix the flops are written from l2, so l1 must look at l2 first
function entry_valid(t: Table; w: Way): boolean;
begin
  return l2_updates(t, w) | entry[t][w].valid;
end;

function entry_generation(t: Table; w: Way): Generation;
begin
  if l2_updates(t, w) then
    return l2_send.generation;
  end;
  return entry[t][w].generation;
end;

function retire_matches(t: Table; w: Way): boolean;
begin
  return retire_valid & retire.table = t & retire.way = w
         & entry[t][w].valid & entry[t][w].generation = retire.generation;
end;

function live(t: Table; w: Way): boolean;
begin
  return entry_valid(t, w) & !retire_matches(t, w);
end;

function in_l2(t: Table; w: Way): boolean;
begin
  return l2_words[t].enable & l2_words[t].way = w;
end;

function in_l3(t: Table; w: Way): boolean;
begin
  return l3_words[t].enable & l3_words[t].way = w;
end;

-- the word l1 sampled at l0 is undefined when l2 wrote it at the same edge
function sample_undefined(t: Table; w: Way): boolean;
begin
  return in_l3(t, w) | isundefined(sram[t][w].address);
end;

function choice_used(t: Table; w: Way): boolean;
begin
  return l1_valid & live(t, w)
         & !(BYPASS_L2 & in_l2(t, w)) & !(BYPASS_L3 & in_l3(t, w))
         & sample_undefined(t, w);
end;

function newest_word(t: Table; w: Way; c: Choice): Word;
var
  word: Word;
begin
  if BYPASS_L2 & in_l2(t, w) then
    return l2_words[t].word;
  end;
  if BYPASS_L3 & in_l3(t, w) then
    return l3_words[t].word;
  end;
  if sample_undefined(t, w) then
    if t = 0 then
      word.address := c / 2;
      word.mergeable := c % 2 = 1;
    else
      word.address := c % 2;
      word.mergeable := false;
    end;
    return word;
  end;
  return sram[t][w];
end;

function holds(t: Table; w: Way; a: Address): boolean;
begin
  if !entry_valid(t, w) then
    return false;
  end;
  if in_l2(t, w) then
    return l2_words[t].word.address = a;
  end;
  if isundefined(sram[t][w].address) then
    return false;
  end;
  return sram[t][w].address = a;
end;

function write_pending_before(a: Address; n: SchedulerCount): boolean;
begin
  for j: SchedulerIndex do
    if j < n then
      if scheduler[j].command.write & !scheduler[j].executed then
        if scheduler[j].command.address = a then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function same_entry(x: LinkCommand; y: LinkCommand): boolean;
begin
  return has_entry(x) & has_entry(y) & x.write = y.write & x.way = y.way;
end;

function older_of_entry(i: SchedulerIndex): boolean;
begin
  for j: SchedulerIndex do
    if j < i then
      if same_entry(scheduler[j].command, scheduler[i].command) then
        return true;
      end;
    end;
  end;
  return false;
end;

function dependency_done(i: SchedulerIndex): boolean;
var
  command: LinkCommand;
begin
  command := scheduler[i].command;
  if command.op != OP_RAW then
    return true;
  end;
  for j: SchedulerIndex do
    if j < i then
      if scheduler[j].command.write & !scheduler[j].executed
         & scheduler[j].command.way = command.dep_way
         & scheduler[j].command.generation = command.dep_generation then
        return false;
      end;
    end;
  end;
  return true;
end;

function rotate(g: Generation; k: Generation): Generation;
begin
  return (g + GENERATIONS - k) % GENERATIONS;
end;

procedure rotate_command(var x: LinkCommand; t: Table; w: Way; k: Generation);
begin
  if names_entry(x, t, w) then
    x.generation := rotate(x.generation, k);
  end;
  if t = 1 & !isundefined(x.op) then
    if x.op = OP_RAW & x.dep_way = w then
      x.dep_generation := rotate(x.dep_generation, k);
    end;
  end;
end;

-- generations are only compared for equality and counted modulo GENERATIONS within one entry, so each entry is
-- rotated to generation 0 together with the commands and retires that name it
procedure normalize_generations();
var
  k: Generation;
begin
  for t: Table do
    for w: Way do
      k := entry[t][w].generation;
      if k != 0 then
        entry[t][w].generation := 0;
        if l2_valid then
          rotate_command(l2_send, t, w, k);
        end;
        for i: EgressIndex do
          if i < egress_count then
            rotate_command(egress[i], t, w, k);
          end;
        end;
        for i: SchedulerIndex do
          if i < scheduler_count then
            rotate_command(scheduler[i].command, t, w, k);
          end;
        end;
        for i: RetireIndex do
          if i < retire_count then
            if retire_fifo[i].table = t & retire_fifo[i].way = w then
              retire_fifo[i].generation := rotate(retire_fifo[i].generation, k);
            end;
          end;
        end;
        if retire_valid then
          if retire.table = t & retire.way = w then
            retire.generation := rotate(retire.generation, k);
          end;
        end;
      end;
    end;
  end;
end;

-- idle fields
procedure tidy();
begin
  if !pin_valid then
    undefine pin;
  end;
  for i: IngressIndex do
    if i >= ingress_count then
      undefine ingress[i];
    end;
  end;
  if !l1_valid then
    undefine l1_slot;
  end;
  for t: Table do
    if !l2_words[t].enable then
      undefine l2_words[t].way;
      undefine l2_words[t].word;
    end;
    if !l3_words[t].enable then
      undefine l3_words[t].way;
      undefine l3_words[t].word;
    end;
  end;
  if !l2_valid then
    undefine l2_send;
  end;
  for i: EgressIndex do
    if i >= egress_count then
      undefine egress[i];
    end;
  end;
  for i: SchedulerIndex do
    if i >= scheduler_count then
      undefine scheduler[i];
    else
      if scheduler[i].executed then
        scheduler[i].lead := false;
        undefine scheduler[i].command.op;
        undefine scheduler[i].command.dep_way;
        undefine scheduler[i].command.dep_generation;
      end;
      if !scheduler[i].executed | scheduler[i].command.write then
        undefine scheduler[i].fresh;
      end;
      if scheduler[i].executed & !scheduler[i].current then
        undefine scheduler[i].command.address;
        undefine scheduler[i].fresh;
      end;
    end;
  end;
  for i: RetireIndex do
    if i >= retire_count then
      undefine retire_fifo[i];
    end;
  end;
  if !retire_valid then
    undefine retire;
  end;
  normalize_generations();
end;

-- commands that hold an entry, from l2 to the scheduler
function entry_commands(): Outstanding;
var
  count: Outstanding;
begin
  count := 0;
  if l2_valid then
    count := count + bit(has_entry(l2_send));
  end;
  for i: EgressIndex do
    if i < egress_count then
      count := count + bit(has_entry(egress[i]));
    end;
  end;
  for i: SchedulerIndex do
    if i < scheduler_count then
      count := count + bit(has_entry(scheduler[i].command));
    end;
  end;
  return count;
end;

startstate "reset"
begin
  pin_valid := false;
  ingress_count := 0;
  issue := 0;
  l1_valid := false;
  for t: Table do
    for w: Way do
      undefine sram[t][w];
      entry[t][w].valid := false;
      entry[t][w].generation := 0;
    end;
    l2_words[t].enable := false;
    l3_words[t].enable := false;
  end;
  l2_valid := false;
  egress_count := 0;
  scheduler_count := 0;
  retire_count := 0;
  retire_valid := false;
  outstanding := 0;
  undefine ingress;
  undefine egress;
  undefine scheduler;
  undefine retire_fifo;
  tidy();
end;

-- fab_clk edge
ruleset input: Input; garbage: Choice do
  rule "fab_clk edge"
    (input = 0 | ingress_count + bit(pin_valid) < INGRESS_DEPTH)
    & (garbage = 0 | exists t: Table do exists w: Way do choice_used(t, w) end end)
  ==>
  var
    command: Command;
    words: array [Table] of array [Way] of Word;
    hit: array [Table] of array [Way] of boolean;
    read_hit: boolean;
    write_hit: boolean;
    read_way: Way;
    write_way: Way;
    free_found: boolean;
    free_way: Way;
    accept: boolean;
    target_table: Table;
    target_way: Way;
    op: Op;
    word_write: boolean;
    word: Word;
    clear_read: boolean;
    no_entry: boolean;
    generation: Generation;
    link: LinkCommand;
    writes: array [Table] of TableWrite;
    frees: array [Table] of array [Way] of boolean;
    popped: boolean;
    next_issue: 0..INGRESS_DEPTH+1;
    load_slot: 0..INGRESS_DEPTH;
    load: boolean;
  begin
    accept := false;
    word_write := false;
    clear_read := false;
    no_entry := false;
    undefine link;

    -- l1 compare
    if l1_valid then
      command := ingress[l1_slot];
      for t: Table do
        for w: Way do
          words[t][w] := newest_word(t, w, garbage);
        end;
      end;
      read_hit := false;
      write_hit := false;
      for t: Table do
        for w: Way do
          hit[t][w] := live(t, w) & words[t][w].address = command.address;
          if hit[t][w] then
            if t = 0 then
              assert !read_hit "two read entries hold one address";
              read_hit := true;
              read_way := w;
            else
              assert !write_hit "two write entries hold one address";
              write_hit := true;
              write_way := w;
            end;
          end;
        end;
      end;
      free_found := false;
      for w: Way do
        if !free_found & (command.write | w < READ_WAYS) & !live(table_of(command.write), w) then
          free_found := true;
          free_way := w;
        end;
      end;

      -- l1 decide
      if !command.write then
        target_table := 0;
        word.address := command.address;
        word.mergeable := true;
        if write_hit then
          op := OP_RAW;
          word_write := true;
          if read_hit then
            target_way := read_way;
            accept := true;
          elsif free_found then
            target_way := free_way;
            accept := true;
          elsif !RAW_NEEDS_ENTRY then
            op := OP_NO_ENTRY;
            word_write := false;
            no_entry := true;
            accept := true;
          end;
        elsif read_hit & words[0][read_way].mergeable then
          op := OP_MERGE;
          target_way := read_way;
          accept := true;
        elsif read_hit then
          op := OP_NEW;
          word_write := true;
          target_way := read_way;
          accept := true;
        elsif free_found then
          op := OP_NEW;
          word_write := true;
          target_way := free_way;
          accept := true;
        else
          op := OP_NO_ENTRY;
          no_entry := true;
          accept := true;
        end;
      else
        target_table := 1;
        word.address := command.address;
        word.mergeable := false;
        clear_read := read_hit & (WRITE_CLEARS_MERGEABLE | !write_hit);
        if write_hit then
          op := OP_MERGE;
          target_way := write_way;
          accept := true;
        elsif free_found then
          op := OP_NEW;
          word_write := true;
          target_way := free_way;
          accept := true;
        end;
      end;

      -- replay conditions
      if EGRESS_DEPTH - egress_count - bit(l2_valid) < 1 then
        accept := false;
      end;
      if OUTSTANDING_LIMIT & outstanding >= OUTSTANDING_MAX then
        accept := false;
      end;

      if accept then
        link.write := command.write;
        link.address := command.address;
        link.op := op;
        if !no_entry then
          generation := (entry_generation(target_table, target_way) + 1) % GENERATIONS;
          link.way := target_way;
          link.generation := generation;
          link.newest := true;
        end;
        if op = OP_RAW then
          link.dep_way := write_way;
          link.dep_generation := entry_generation(1, write_way);
        end;
      end;
    end;

    for t: Table do
      writes[t].enable := false;
      undefine writes[t].way;
      undefine writes[t].word;
    end;
    if accept & word_write then
      writes[target_table].enable := true;
      writes[target_table].way := target_way;
      writes[target_table].word := word;
    end;
    if accept & clear_read then
      writes[0].enable := true;
      writes[0].way := read_way;
      writes[0].word.address := command.address;
      writes[0].word.mergeable := false;
    end;

    -- retire register
    for t: Table do
      for w: Way do
        frees[t][w] := retire_matches(t, w) & !(accept & !no_entry & target_table = t & target_way = w);
        if l2_updates(t, w) then
          frees[t][w] := false;
        end;
        if frees[t][w] then
          assert retire.newest "retire frees an entry whose newest command is outstanding";
        end;
      end;
    end;

    -- l2 to egress fifo and sram
    if l2_valid then
      assert egress_count < EGRESS_DEPTH "egress fifo overflow";
      egress[egress_count] := l2_send;
      egress_count := egress_count + 1;
      if !GENERATION_AT_L1 & has_entry(l2_send) then
        entry[table_of(l2_send.write)][l2_send.way].valid := true;
        entry[table_of(l2_send.write)][l2_send.way].generation := l2_send.generation;
      end;
    end;
    for t: Table do
      if l2_words[t].enable then
        sram[t][l2_words[t].way] := l2_words[t].word;
      end;
    end;
    l3_words := l2_words;

    -- valid and generation flops
    if GENERATION_AT_L1 & accept & !no_entry then
      entry[target_table][target_way].valid := true;
      entry[target_table][target_way].generation := generation;
    end;
    for t: Table do
      for w: Way do
        if frees[t][w] then
          entry[t][w].valid := false;
          undefine sram[t][w];
        end;
      end;
    end;

    -- l1 to l2
    l2_valid := accept;
    l2_words := writes;
    l2_send := link;

    -- retire fifo pop
    popped := retire_count > 0;
    if popped then
      retire := retire_fifo[0];
      for i: RetireIndex do
        if i + 1 < retire_count then
          retire_fifo[i] := retire_fifo[i + 1];
        end;
      end;
      retire_count := retire_count - 1;
    end;
    retire_valid := popped;

    -- outstanding counter, which a read without an entry leaves alone because no retire returns for it
    if accept & !no_entry then
      outstanding := outstanding + 1;
    end;
    if popped then
      assert outstanding > 0 "outstanding counter underflow";
      outstanding := outstanding - 1;
    end;

    -- newest command of the entry
    if accept & !no_entry then
      for i: EgressIndex do
        if i < egress_count then
          if names_entry(egress[i], target_table, target_way) then
            egress[i].newest := false;
          end;
        end;
      end;
      for i: SchedulerIndex do
        if i < scheduler_count then
          if names_entry(scheduler[i].command, target_table, target_way) then
            scheduler[i].command.newest := false;
          end;
        end;
      end;
      for i: RetireIndex do
        if i < retire_count then
          if retire_fifo[i].table = target_table & retire_fifo[i].way = target_way then
            retire_fifo[i].newest := false;
          end;
        end;
      end;
      if retire_valid then
        if retire.table = target_table & retire.way = target_way then
          retire.newest := false;
        end;
      end;
    end;

    -- ingress queue and l0
    if pin_valid then
      assert ingress_count < INGRESS_DEPTH "ingress queue overflow";
      ingress[ingress_count] := pin;
      ingress_count := ingress_count + 1;
    end;
    if l1_valid & !accept then
      next_issue := 0;
      load := false;
    else
      load := issue < ingress_count;
      load_slot := issue;
      next_issue := issue;
      if load then
        next_issue := issue + 1;
      end;
    end;
    if l1_valid & accept then
      assert l1_slot = 0 "l1 accepted a command that is not the oldest";
      for i: IngressIndex do
        if i + 1 < ingress_count then
          ingress[i] := ingress[i + 1];
        end;
      end;
      ingress_count := ingress_count - 1;
      next_issue := next_issue - 1;
      if load then
        load_slot := load_slot - 1;
      end;
    end;
    issue := next_issue;
    l1_valid := load;
    if load then
      l1_slot := load_slot;
    end;

    -- hub to pin register
    pin_valid := input > 0;
    if pin_valid then
      pin.write := (input - 1) / ADDRESSES = 1;
      pin.address := (input - 1) % ADDRESSES;
    end;

    tidy();
  end;
end;

-- scheduler
rule "scheduler takes a command"
  egress_count > 0 & scheduler_count < SCHEDULER_DEPTH
==>
var
  access: Access;
  held: boolean;
  held_executed: boolean;
  last: SchedulerIndex;
begin
  access.command := egress[0];
  for i: EgressIndex do
    if i + 1 < egress_count then
      egress[i] := egress[i + 1];
    end;
  end;
  egress_count := egress_count - 1;

  held := false;
  held_executed := true;
  for i: SchedulerIndex do
    if i < scheduler_count then
      if scheduler[i].current & same_entry(scheduler[i].command, access.command) then
        held := true;
        held_executed := held_executed & scheduler[i].executed;
        last := i;
      end;
    end;
  end;

  -- a merge joins the entry's newest access while the scheduler holds it. a read joining an executed access
  -- takes its data, and a write that would join one is executed as a new access
  access.lead := true;
  access.executed := false;
  if access.command.op = OP_MERGE & held then
    assert scheduler[last].command.address = access.command.address "merge names an entry that holds another address";
    if !held_executed then
      access.lead := false;
    elsif !access.command.write then
      assert scheduler[last].fresh & !write_pending_before(access.command.address, scheduler_count)
        "merged read returns data older than a write sent before it";
      access.lead := false;
      access.executed := true;
      access.fresh := true;
    end;
  end;
  if access.lead then
    for i: SchedulerIndex do
      if i < scheduler_count then
        if same_entry(scheduler[i].command, access.command) then
          scheduler[i].current := false;
        end;
      end;
    end;
  end;
  access.current := has_entry(access.command);
  scheduler[scheduler_count] := access;
  scheduler_count := scheduler_count + 1;
  tidy();
end;

ruleset i: SchedulerIndex do
  rule "scheduler executes an access"
    i < scheduler_count & scheduler[i].lead & !scheduler[i].executed & dependency_done(i)
  ==>
  var
    member: array [SchedulerIndex] of boolean;
    ended: boolean;
    address: Address;
  begin
    ended := false;
    for j: SchedulerIndex do
      member[j] := false;
      if j = i then
        member[j] := true;
      elsif j > i & j < scheduler_count & !ended then
        if same_entry(scheduler[j].command, scheduler[i].command) then
          if scheduler[j].lead then
            ended := true;
          elsif !scheduler[j].executed then
            member[j] := true;
          end;
        end;
      end;
    end;

    address := scheduler[i].command.address;
    for j: SchedulerIndex do
      if member[j] then
        scheduler[j].executed := true;
      end;
    end;
    for j: SchedulerIndex do
      if member[j] then
        if scheduler[j].command.write then
          assert !write_pending_before(address, j) "writes to one address executed out of link order";
        else
          assert !write_pending_before(address, j) "read returns data older than a write sent before it";
          scheduler[j].fresh := true;
        end;
      end;
    end;
    if scheduler[i].command.write then
      for j: SchedulerIndex do
        if j < scheduler_count then
          if !scheduler[j].command.write & scheduler[j].executed & scheduler[j].current then
            if scheduler[j].command.address = address then
              scheduler[j].fresh := false;
            end;
          end;
        end;
      end;
    end;

    -- a read without an entry gets no retire and leaves once executed
    if !has_entry(scheduler[i].command) then
      for j: SchedulerIndex do
        if j >= i & j + 1 < scheduler_count then
          scheduler[j] := scheduler[j + 1];
        end;
      end;
      scheduler_count := scheduler_count - 1;
    end;
    tidy();
  end;
end;

ruleset i: SchedulerIndex do
  rule "scheduler returns a retire"
    i < scheduler_count & scheduler[i].executed & retire_count < RETIRE_DEPTH
    & !(RETIRE_IN_ENTRY_ORDER & older_of_entry(i))
  ==>
  begin
    retire_fifo[retire_count].table := table_of(scheduler[i].command.write);
    retire_fifo[retire_count].way := scheduler[i].command.way;
    retire_fifo[retire_count].generation := scheduler[i].command.generation;
    retire_fifo[retire_count].newest := scheduler[i].command.newest;
    retire_count := retire_count + 1;
    for j: SchedulerIndex do
      if j >= i & j + 1 < scheduler_count then
        scheduler[j] := scheduler[j + 1];
      end;
    end;
    scheduler_count := scheduler_count - 1;
    tidy();
  end;
end;

-- checks
invariant "one address per table"
  forall t: Table do
    forall a: Address do
      !(holds(t, 0, a) & holds(t, 1, a))
    end
  end;

invariant "pending access held by its entry"
  forall i: SchedulerIndex do
    (i < scheduler_count & scheduler[i].current & !scheduler[i].executed)
    -> holds(table_of(scheduler[i].command.write), scheduler[i].command.way, scheduler[i].command.address)
  end;

invariant "outstanding counter exact"
  outstanding = entry_commands() + retire_count;

liveness "pipeline drains"
  !pin_valid & ingress_count = 0 & !l1_valid & !l2_valid & egress_count = 0
  & scheduler_count = 0 & retire_count = 0 & !retire_valid
  & forall t: Table do forall w: Way do !entry[t][w].valid end end;
