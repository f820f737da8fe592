-- left out to stay under five minutes: a second client port, a second reset pulse in one run,
-- overlapping fab_rst_n and pc_rst_n pulses, 64-byte halves, hub duplicates and markers,
-- window credits, the RAW dependency fields and the pipeline's cycle timing.

const
  PORTS: 1;
  SLOTS: 2;
  TAGS: 2;
  ADDRS: 2;
  WAYS: 2;
  GENS: 3;
  OUTSTANDING_MAX: 2;
  SCH_CREDITS: 2;
  INGRESS_CREDITS: 2;
  EGRESS_DEPTH: 2;
  RETIRE_DEPTH: 2;
  SEQS: 2;
  RESET_PULSES: 1;

  -- design choices, each false in one failing run
  SLOT_CREDIT: true;
  DISCARD_OUTSTANDING: true;
  CREDITS_AFTER_HUB: true;
  ENTRY_ORDER: true;

type
  Port: 0..PORTS-1;
  Slot: 0..SLOTS-1;
  Tag: 0..TAGS-1;
  Addr: 0..ADDRS-1;
  Table: 0..1;
  Way: 0..WAYS-1;
  Gen: 0..GENS-1;
  Seq: 0..SEQS-1;
  Op: enum { OP_NEW, OP_MERGE, OP_RAW };

  Request: record
    port: Port;
    slot: Slot;
    write: boolean;
    addr: Addr;
  end;

  LinkCommand: record
    op: Op;
    table: Table;
    way: Way;
    gen: Gen;
    seq: Seq;
  end;

  Retire: record
    table: Table;
    way: Way;
    gen: Gen;
  end;

  Entry: record
    valid: boolean;
    addr: Addr;
    mergeable: boolean;
    gen: Gen;
  end;

  HeldCommand: record
    command: LinkCommand;
    issued: boolean;
  end;

  RejoinSlot: record
    busy: boolean;
    done: boolean;
    tag: Tag;
    link_down: boolean;
  end;

var
  -- raw resets and their synchronizers
  fab_rst_asserted: boolean;
  pc_rst_asserted: boolean;
  top_reset: boolean;
  slice_fab_reset: boolean;
  pc_from_fab_reset: boolean;
  fab_from_pc_reset: boolean;
  pc_reset: boolean;
  pulses_left: 0..RESET_PULSES;

  -- clients, columns and rejoin
  next_tag: array [Port] of Tag;
  expected_tag: array [Port] of Tag;
  slot_credits: array [Port] of 0..SLOTS;
  rejoin: array [Port] of array [Slot] of RejoinSlot;
  alloc_slot: array [Port] of Slot;
  head_slot: array [Port] of Slot;

  -- hub lanes toward the slice
  lane: array [Port] of array [Slot] of Request;
  lane_count: array [Port] of 0..SLOTS;
  hub_credits: 0..INGRESS_CREDITS;

  -- slice, fab_clk side
  ingress: array [0..INGRESS_CREDITS-1] of Request;
  ingress_count: 0..INGRESS_CREDITS;
  initial_credits: 0..INGRESS_CREDITS;
  entries: array [Table] of array [Way] of Entry;
  outstanding: 0..OUTSTANDING_MAX;
  send_seq: Seq;
  link_up_fab: boolean;

  -- asynchronous fifos
  egress: array [0..EGRESS_DEPTH-1] of LinkCommand;
  egress_count: 0..EGRESS_DEPTH;
  retires: array [0..RETIRE_DEPTH-1] of Retire;
  retire_count: 0..RETIRE_DEPTH;

  -- slice, pc_clk side
  sch_link_up: boolean;
  command_credits: 0..SCH_CREDITS;
  fab_ready_seen: boolean;

  -- scheduler
  held: array [0..OUTSTANDING_MAX-1] of HeldCommand;
  held_count: 0..OUTSTANDING_MAX;
  expected_seq: Seq;

  -- checker state
  in_flight: array [Table] of array [Way] of array [Gen] of boolean;
  dropped: 0..OUTSTANDING_MAX;

function fab_end_reset(): boolean;
begin
  return slice_fab_reset | fab_from_pc_reset;
end;

function pc_end_reset(): boolean;
begin
  return pc_reset | pc_from_fab_reset;
end;

function queued_count(): 0..OUTSTANDING_MAX;
var n: 0..OUTSTANDING_MAX;
begin
  n := 0;
  for i := 0 to OUTSTANDING_MAX-1 do
    if i < held_count & !held[i].issued then
      n := n + 1;
    end;
  end;
  return n;
end;

function busy_slots(p: Port): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if rejoin[p][s].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_fifos();
begin
  undefine egress;
  egress_count := 0;
  undefine retires;
  retire_count := 0;
end;

procedure clear_entry(t: Table; w: Way);
begin
  entries[t][w].valid := false;
  undefine entries[t][w].addr;
  undefine entries[t][w].mergeable;
end;

procedure settle_generation(t: Table; w: Way);
begin
  -- only the distance between generations matters, so an idle entry restarts at 0
  if !entries[t][w].valid & forall g: Gen do !in_flight[t][w][g] end then
    entries[t][w].gen := 0;
  end;
end;

-- reset entry actions

procedure enter_fab_end_reset();
var counted: 0..OUTSTANDING_MAX;
begin
  if DISCARD_OUTSTANDING then
    counted := outstanding;
  else
    counted := egress_count;
  end;
  assert counted = egress_count + held_count + retire_count + dropped
    "discard count differs from the commands lost at link down";

  for t: Table do
    for w: Way do
      for g: Gen do
        in_flight[t][w][g] := false;
      end;
      clear_entry(t, w);
      settle_generation(t, w);
    end;
  end;
  outstanding := 0;
  send_seq := 0;
  link_up_fab := false;
  dropped := 0;

  if pc_end_reset() then
    clear_fifos();
  end;
end;

procedure enter_pc_end_reset();
begin
  -- the scheduler drops what it holds when the link goes down
  if !fab_end_reset() then
    dropped := dropped + held_count;
  end;
  undefine held;
  held_count := 0;
  expected_seq := 0;

  sch_link_up := false;
  command_credits := 0;
  fab_ready_seen := false;

  if fab_end_reset() then
    clear_fifos();
  end;
end;

procedure enter_slice_fab_reset();
begin
  undefine ingress;
  ingress_count := 0;
  initial_credits := INGRESS_CREDITS;
end;

procedure enter_top_reset();
begin
  for p: Port do
    next_tag[p] := 0;
    expected_tag[p] := 0;
    slot_credits[p] := SLOTS;
    alloc_slot[p] := 0;
    head_slot[p] := 0;
    lane_count[p] := 0;
    for s: Slot do
      rejoin[p][s].busy := false;
      undefine rejoin[p][s].done;
      undefine rejoin[p][s].tag;
      undefine rejoin[p][s].link_down;
    end;
  end;
  undefine lane;
  hub_credits := 0;
end;

-- messages into the hub

procedure return_ingress_credit();
begin
  if !top_reset then
    assert hub_credits < INGRESS_CREDITS "ingress credit beyond the limit";
    hub_credits := hub_credits + 1;
  end;
end;

procedure acknowledge(r: Request; down: boolean);
begin
  if !top_reset then
    assert rejoin[r.port][r.slot].busy & !rejoin[r.port][r.slot].done
      "acknowledge for a slot that is not waiting";
    rejoin[r.port][r.slot].done := true;
    rejoin[r.port][r.slot].link_down := down;
  end;
end;

procedure pop_ingress();
begin
  for i := 0 to INGRESS_CREDITS-2 do
    ingress[i] := ingress[i+1];
  end;
  undefine ingress[INGRESS_CREDITS-1];
  ingress_count := ingress_count - 1;
  return_ingress_credit();
end;

-- messages into the scheduler

procedure scheduler_receive(c: LinkCommand);
begin
  assert sch_link_up "command while the link is down";
  assert queued_count() < SCH_CREDITS "command beyond the credit limit";
  assert held_count < OUTSTANDING_MAX "scheduler holds more than the outstanding limit";
  assert c.seq = expected_seq "link sequence number skipped or repeated";
  expected_seq := (expected_seq + 1) % SEQS;
  held[held_count].command := c;
  held[held_count].issued := false;
  held_count := held_count + 1;
end;

procedure return_command_credit();
begin
  assert !pc_end_reset() & sch_link_up "command credit while the link is down";
  assert command_credits < SCH_CREDITS "command credit beyond the limit";
  command_credits := command_credits + 1;
end;

procedure push_retire(r: Retire);
begin
  assert !pc_end_reset() & sch_link_up "retire while the link is down";
  assert retire_count < RETIRE_DEPTH "retire fifo overflow";
  retires[retire_count] := r;
  retire_count := retire_count + 1;
end;

startstate "power on"
begin
  fab_rst_asserted := false;
  pc_rst_asserted := false;
  top_reset := false;
  slice_fab_reset := false;
  pc_from_fab_reset := false;
  fab_from_pc_reset := false;
  pc_reset := false;
  pulses_left := RESET_PULSES;

  enter_top_reset();

  undefine ingress;
  ingress_count := 0;
  initial_credits := 0;
  hub_credits := INGRESS_CREDITS;
  for t: Table do
    for w: Way do
      clear_entry(t, w);
      entries[t][w].gen := 0;
      for g: Gen do
        in_flight[t][w][g] := false;
      end;
    end;
  end;
  outstanding := 0;
  send_seq := 0;
  link_up_fab := true;
  dropped := 0;

  clear_fifos();
  undefine held;
  held_count := 0;
  expected_seq := 0;
  sch_link_up := true;
  command_credits := SCH_CREDITS;
  fab_ready_seen := true;
end;

-- resets: one pulse at a time, held until every synchronizer has seen it

rule "fab_rst_n falls"
  pulses_left > 0 & !fab_rst_asserted & !pc_rst_asserted
  & !top_reset & !slice_fab_reset & !pc_from_fab_reset & !fab_from_pc_reset & !pc_reset
==>
begin
  fab_rst_asserted := true;
  pulses_left := pulses_left - 1;
end;

rule "fab_rst_n rises"
  fab_rst_asserted & top_reset & slice_fab_reset & pc_from_fab_reset
==>
begin
  fab_rst_asserted := false;
end;

rule "pc_rst_n falls"
  pulses_left > 0 & !fab_rst_asserted & !pc_rst_asserted
  & !top_reset & !slice_fab_reset & !pc_from_fab_reset & !fab_from_pc_reset & !pc_reset
==>
begin
  pc_rst_asserted := true;
  pulses_left := pulses_left - 1;
end;

rule "pc_rst_n rises"
  pc_rst_asserted & fab_from_pc_reset & pc_reset
==>
begin
  pc_rst_asserted := false;
end;

rule "top fab reset follows"
  top_reset != fab_rst_asserted
==>
begin
  if fab_rst_asserted then
    enter_top_reset();
  end;
  top_reset := fab_rst_asserted;
end;

rule "slice fab reset follows"
  slice_fab_reset != fab_rst_asserted
==>
begin
  if fab_rst_asserted then
    enter_slice_fab_reset();
    if !fab_end_reset() then
      enter_fab_end_reset();
    end;
  end;
  slice_fab_reset := fab_rst_asserted;
end;

rule "slice pc end sees fab_rst_n"
  pc_from_fab_reset != fab_rst_asserted
==>
begin
  if fab_rst_asserted & !pc_end_reset() then
    enter_pc_end_reset();
  end;
  pc_from_fab_reset := fab_rst_asserted;
end;

rule "slice fab end sees pc_rst_n"
  fab_from_pc_reset != pc_rst_asserted
==>
begin
  if pc_rst_asserted & !fab_end_reset() then
    enter_fab_end_reset();
  end;
  fab_from_pc_reset := pc_rst_asserted;
end;

rule "slice pc end sees pc_rst_n"
  pc_reset != pc_rst_asserted
==>
begin
  if pc_rst_asserted & !pc_end_reset() then
    enter_pc_end_reset();
  end;
  pc_reset := pc_rst_asserted;
end;

-- client and column

ruleset p: Port; w: boolean; a: Addr do
  rule "client command accepted"
    !top_reset & lane_count[p] < SLOTS & (slot_credits[p] > 0 | !SLOT_CREDIT)
  ==>
  var s: Slot;
  begin
    s := alloc_slot[p];
    assert !rejoin[p][s].busy "rejoin slot reused before its acknowledge";
    rejoin[p][s].busy := true;
    rejoin[p][s].done := false;
    rejoin[p][s].tag := next_tag[p];
    undefine rejoin[p][s].link_down;

    lane[p][lane_count[p]].port := p;
    lane[p][lane_count[p]].slot := s;
    lane[p][lane_count[p]].write := w;
    lane[p][lane_count[p]].addr := a;
    lane_count[p] := lane_count[p] + 1;

    if SLOT_CREDIT then
      slot_credits[p] := slot_credits[p] - 1;
    end;
    next_tag[p] := (next_tag[p] + 1) % TAGS;
    alloc_slot[p] := (alloc_slot[p] + 1) % SLOTS;
  end;
end;

-- hub

ruleset p: Port do
  rule "hub sends to slice"
    !top_reset & lane_count[p] > 0 & hub_credits > 0
  ==>
  var r: Request;
  begin
    r := lane[p][0];
    for i := 0 to SLOTS-2 do
      lane[p][i] := lane[p][i+1];
    end;
    undefine lane[p][SLOTS-1];
    lane_count[p] := lane_count[p] - 1;
    hub_credits := hub_credits - 1;

    -- the pin register is held in reset, so the command is lost with the hub's own reset to follow
    if !slice_fab_reset then
      assert ingress_count < INGRESS_CREDITS "ingress queue overflow";
      ingress[ingress_count] := r;
      ingress_count := ingress_count + 1;
    end;
  end;
end;

ruleset p: Port do
  rule "rejoin acknowledges head"
    !top_reset & rejoin[p][head_slot[p]].busy & rejoin[p][head_slot[p]].done
  ==>
  var s: Slot;
  begin
    s := head_slot[p];
    assert rejoin[p][s].tag = expected_tag[p] "acknowledge out of order";
    expected_tag[p] := (expected_tag[p] + 1) % TAGS;

    rejoin[p][s].busy := false;
    undefine rejoin[p][s].done;
    undefine rejoin[p][s].tag;
    undefine rejoin[p][s].link_down;
    head_slot[p] := (s + 1) % SLOTS;

    if SLOT_CREDIT then
      assert slot_credits[p] < SLOTS "slot credit beyond the limit";
      slot_credits[p] := slot_credits[p] + 1;
    end;
  end;
end;

-- slice, fab_clk side

rule "slice returns initial credit"
  !slice_fab_reset & initial_credits > 0 & (!top_reset | !CREDITS_AFTER_HUB)
==>
begin
  initial_credits := initial_credits - 1;
  return_ingress_credit();
end;

rule "lookup"
  !slice_fab_reset & ingress_count > 0
==>
var r: Request;
var t: Table;
var way: Way;
var op: Op;
var replay: boolean;
var read_hit: boolean;
var read_way: Way;
var write_hit: boolean;
var write_way: Way;
var free_found: boolean;
var free_way: Way;
begin
  r := ingress[0];

  if !link_up_fab then
    acknowledge(r, true);
    pop_ingress();
  else
    -- compare both tables of the bucket
    read_hit := false;
    write_hit := false;
    for w: Way do
      if entries[0][w].valid & entries[0][w].addr = r.addr then
        read_hit := true;
        read_way := w;
      end;
      if entries[1][w].valid & entries[1][w].addr = r.addr then
        write_hit := true;
        write_way := w;
      end;
    end;

    -- decide
    if r.write then
      t := 1;
    else
      t := 0;
    end;
    free_found := false;
    for w := WAYS-1 to 0 by -1 do
      if !entries[t][w].valid then
        free_found := true;
        free_way := w;
      end;
    end;
    replay := false;
    if !r.write & write_hit then
      op := OP_RAW;
      if read_hit then
        way := read_way;
      elsif free_found then
        way := free_way;
      else
        replay := true;
      end;
    elsif !r.write & read_hit then
      way := read_way;
      if entries[0][read_way].mergeable then
        op := OP_MERGE;
      else
        op := OP_NEW;
      end;
    elsif r.write & write_hit then
      op := OP_MERGE;
      way := write_way;
    elsif free_found then
      op := OP_NEW;
      way := free_way;
    else
      replay := true;
    end;
    if egress_count = EGRESS_DEPTH | outstanding = OUTSTANDING_MAX then
      replay := true;
    end;

    -- a replayed command stays at the head of the ingress queue
    if !replay then
      if r.write & read_hit then
        entries[0][read_way].mergeable := false;
      end;
      if !r.write then
        entries[t][way].mergeable := true;
      end;
      entries[t][way].valid := true;
      entries[t][way].addr := r.addr;
      entries[t][way].gen := (entries[t][way].gen + 1) % GENS;
      assert !in_flight[t][way][entries[t][way].gen]
        "generation reused while its retire is outstanding";
      in_flight[t][way][entries[t][way].gen] := true;
      outstanding := outstanding + 1;

      egress[egress_count].op := op;
      egress[egress_count].table := t;
      egress[egress_count].way := way;
      egress[egress_count].gen := entries[t][way].gen;
      egress[egress_count].seq := send_seq;
      egress_count := egress_count + 1;
      send_seq := (send_seq + 1) % SEQS;

      acknowledge(r, false);
      pop_ingress();
    end;
  end;
end;

rule "retire popped"
  !fab_end_reset() & retire_count > 0
==>
var r: Retire;
begin
  r := retires[0];
  for i := 0 to RETIRE_DEPTH-2 do
    retires[i] := retires[i+1];
  end;
  undefine retires[RETIRE_DEPTH-1];
  retire_count := retire_count - 1;

  assert in_flight[r.table][r.way][r.gen] "retire for a generation never sent";
  in_flight[r.table][r.way][r.gen] := false;
  assert outstanding > 0 "retire with nothing outstanding";
  outstanding := outstanding - 1;

  if entries[r.table][r.way].valid & entries[r.table][r.way].gen = r.gen then
    assert forall g: Gen do !in_flight[r.table][r.way][g] end
      "entry freed while an older command on it is outstanding";
    clear_entry(r.table, r.way);
  end;
  settle_generation(r.table, r.way);
end;

rule "fab end sees link state"
  !fab_end_reset() & link_up_fab != sch_link_up
==>
begin
  link_up_fab := sch_link_up;
end;

-- slice, pc_clk side

rule "pc end sees fab end state"
  !pc_end_reset() & fab_ready_seen = fab_end_reset()
==>
begin
  fab_ready_seen := !fab_end_reset();
end;

rule "link comes up"
  !pc_end_reset() & !sch_link_up & fab_ready_seen
==>
begin
  assert held_count = 0 & expected_seq = 0 "scheduler state survived link down";
  sch_link_up := true;
  command_credits := SCH_CREDITS;
end;

rule "command sent on link"
  !pc_end_reset() & sch_link_up & command_credits > 0 & egress_count > 0
==>
var c: LinkCommand;
begin
  c := egress[0];
  for i := 0 to EGRESS_DEPTH-2 do
    egress[i] := egress[i+1];
  end;
  undefine egress[EGRESS_DEPTH-1];
  egress_count := egress_count - 1;
  command_credits := command_credits - 1;
  scheduler_receive(c);
end;

-- scheduler, free to complete in any order except per entry

function older_on_entry(i: 0..OUTSTANDING_MAX-1): boolean;
begin
  return exists j: 0..OUTSTANDING_MAX-1 do
    j < i & held[j].command.table = held[i].command.table & held[j].command.way = held[i].command.way
  end;
end;

ruleset i: 0..OUTSTANDING_MAX-1 do
  rule "scheduler issues"
    sch_link_up & i < held_count & !held[i].issued
  ==>
  begin
    held[i].issued := true;
    return_command_credit();
  end;

  rule "scheduler retires"
    sch_link_up & i < held_count & held[i].issued & retire_count < RETIRE_DEPTH
    & (!ENTRY_ORDER | !older_on_entry(i))
  ==>
  var r: Retire;
  begin
    r.table := held[i].command.table;
    r.way := held[i].command.way;
    r.gen := held[i].command.gen;
    push_retire(r);

    for j := 0 to OUTSTANDING_MAX-2 do
      if j >= i then
        held[j] := held[j+1];
      end;
    end;
    undefine held[OUTSTANDING_MAX-1];
    held_count := held_count - 1;
  end;
end;

-- properties

invariant "link commands conserved"
  fab_end_reset() | outstanding = egress_count + held_count + retire_count + dropped;

invariant "command credits conserved"
  !sch_link_up | command_credits + queued_count() = SCH_CREDITS;

invariant "ingress credits conserved"
  top_reset | slice_fab_reset
  | hub_credits + ingress_count + initial_credits = INGRESS_CREDITS;

invariant "slots conserved"
  top_reset | !SLOT_CREDIT
  | forall p: Port do slot_credits[p] + busy_slots(p) = SLOTS end;

liveness "link up and drained"
  sch_link_up & link_up_fab & !fab_rst_asserted & !pc_rst_asserted
  & hub_credits = INGRESS_CREDITS & command_credits = SCH_CREDITS
  & ingress_count = 0 & egress_count = 0 & retire_count = 0 & held_count = 0
  & forall p: Port do lane_count[p] = 0 & busy_slots(p) = 0 end;

cover "merge sent"
  egress_count > 0 & egress[0].op = OP_MERGE;

cover "raw sent"
  egress_count > 0 & egress[0].op = OP_RAW;

cover "link_down acknowledge"
  exists p: Port do exists s: Slot do
    rejoin[p][s].busy & rejoin[p][s].done & rejoin[p][s].link_down
  end end;

cover "scheduler holds commands while the fab end is in reset"
  fab_end_reset() & held_count > 0;
