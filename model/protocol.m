-- Links, credits, order copy and acks of the node with the ranked allocator

const
  INPUTS: 3;
  BRANCHES: 2;
  BUF_DEPTH: 2;
  FIFO_DEPTH: 2;
  TAGS: 1;
  HOLDOFF: 1;
  DRAIN_LIMIT: 16;
  TRACK_ACKS: true;
  ORDER_MARKS: false;

type
  Input: scalarset(INPUTS);
  Branch: scalarset(BRANCHES);
  Tag: 0..TAGS-1;
  Rank: 0..INPUTS-1;
  Mark: 0..2;
  TargetCode: 0..(1 << BRANCHES)-1;
  Targets: array[Branch] of boolean;

  Flit: record
    targets: Targets;
    tag: Tag;
    last: boolean;
    mark: Mark;
  end;

  Entry: record
    src: Input;
    tag: Tag;
    last: boolean;
    mark: Mark;
  end;

  FlitSlot: record
    valid: boolean;
    flit: Flit;
  end;

  EntrySlot: record
    valid: boolean;
    entry: Entry;
  end;

  TargetSlot: record
    valid: boolean;
    targets: Targets;
  end;

  AckSlot: record
    valid: boolean;
    port: Input;
    tag: Tag;
  end;

  TagSlot: record
    valid: boolean;
    tag: Tag;
  end;

  Sender: record
    credits: 0..BUF_DEPTH;
    busy: array[Tag] of boolean;
    open: boolean;
    open_targets: Targets;
    open_tag: Tag;
  end;

var
  -- upstream senders and their links
  sender: array[Input] of Sender;
  pending_ack: array[Input] of array[Tag] of Targets;
  up: array[Input] of FlitSlot;
  up_credit: array[Input] of boolean;
  up_ack: array[Input] of TagSlot;

  -- tile input side
  buffer: array[Input] of array[0..BUF_DEPTH-1] of Flit;
  buffer_count: array[Input] of 0..BUF_DEPTH;
  in_holdoff: array[Input] of 0..HOLDOFF;
  in_owed: array[Input] of 0..BUF_DEPTH;
  tq_link: array[Input] of TargetSlot;

  -- switch
  queue: array[Input] of array[0..BUF_DEPTH-1] of Targets;
  queue_count: array[Input] of 0..BUF_DEPTH;
  rank: array[Input] of Rank;
  grant: array[Input] of TargetSlot;
  credit: array[Branch] of 0..FIFO_DEPTH;
  crossbar: array[Branch] of EntrySlot;

  -- tile branch side and downstream
  fifo: array[Branch] of array[0..FIFO_DEPTH-1] of Entry;
  fifo_count: array[Branch] of 0..FIFO_DEPTH;
  fifo_holdoff: array[Branch] of 0..HOLDOFF;
  fifo_owed: array[Branch] of 0..FIFO_DEPTH;
  fifo_credit: array[Branch] of boolean;
  branch_ack: array[Branch] of AckSlot;

  -- ack tracker
  count: array[Input] of array[Tag] of 0..BRANCHES;
  done: array[Input] of array[Tag] of boolean;
  last_sent: array[Input] of Tag;

  -- cycles in a row with every non-empty branch draining and no sends
  drain_cycles: 0..DRAIN_LIMIT;

  -- order marks
  marks_used: 0..2;
  mark_input: Input;
  mark_left: Targets;

function decode(code: TargetCode): Targets;
var t: Targets;
var rest: 0..(1 << BRANCHES)-1;
begin
  rest := code;
  for b: Branch do
    t[b] := rest % 2 = 1;
    rest := rest / 2;
  end;
  return t;
end;

function width(t: Targets): 0..BRANCHES;
var n: 0..BRANCHES;
begin
  n := 0;
  for b: Branch do
    if t[b] then n := n + 1; end;
  end;
  return n;
end;

function no_targets(t: Targets): boolean;
begin
  return forall b: Branch do !t[b] end;
end;

function acks_in_flight(i: Input; t: Tag): 0..BRANCHES;
var n: 0..BRANCHES;
begin
  n := 0;
  for b: Branch do
    if branch_ack[b].valid & branch_ack[b].port = i & branch_ack[b].tag = t then n := n + 1; end;
  end;
  return n;
end;

function free_tag(i: Input): boolean;
begin
  return exists t: Tag do !sender[i].busy[t] end;
end;

-- Age-ranked rule: rank 0 is the input granted longest ago.
procedure allocate_ranked(var granted: array[Input] of boolean);
var taken: Targets;
var blocked: array[Branch] of 0..INPUTS;
var ok: boolean;
var next: 0..INPUTS;
var new_rank: array[Input] of Rank;
begin
  for b: Branch do
    taken[b] := false;
    blocked[b] := 0;
  end;
  for r: Rank do
    for i: Input do
      if rank[i] = r & queue_count[i] > 0 then
        ok := true;
        for b: Branch do
          if queue[i][0][b] then
            if taken[b] | credit[b] <= blocked[b] then ok := false; end;
          end;
        end;
        if ok then
          granted[i] := true;
          for b: Branch do
            if queue[i][0][b] then taken[b] := true; end;
          end;
        else
          for b: Branch do
            if queue[i][0][b] then blocked[b] := blocked[b] + 1; end;
          end;
        end;
      end;
    end;
  end;

  -- granted inputs drop to the bottom in their old order
  next := 0;
  for r: Rank do
    for i: Input do
      if rank[i] = r & !granted[i] then new_rank[i] := next; next := next + 1; end;
    end;
  end;
  for r: Rank do
    for i: Input do
      if rank[i] = r & granted[i] then new_rank[i] := next; next := next + 1; end;
    end;
  end;
  rank := new_rank;
end;

procedure clock();
var granted: array[Input] of boolean;
var had_head: array[Input] of boolean;
var head: array[Input] of Targets;
var old_done: array[Input] of array[Tag] of boolean;
var acks: array[Tag] of 0..BRANCHES;
var set_tag: array[Tag] of boolean;
var f: Flit;
var e: Entry;
var n: 0..BRANCHES;
var t: Tag;
var found: boolean;
begin
  -- senders take credits and merged acks
  for i: Input do
    if up_credit[i] then
      if sender[i].credits = BUF_DEPTH then error "upstream credit above depth"; end;
      sender[i].credits := sender[i].credits + 1;
      up_credit[i] := false;
    end;
    if up_ack[i].valid then
      t := up_ack[i].tag;
      if !sender[i].busy[t] then error "merged ack for a tag not in use"; end;
      if sender[i].open & sender[i].open_tag = t then error "merged ack before the last flit"; end;
      if exists b: Branch do pending_ack[i][t][b] end then
        error "merged ack before every branch acked";
      end;
      sender[i].busy[t] := false;
      undefine pending_ack[i][t];
      up_ack[i].valid := false;
      undefine up_ack[i].tag;
    end;
  end;

  -- switch takes FIFO credits
  for b: Branch do
    if fifo_credit[b] then
      if credit[b] = FIFO_DEPTH then error "FIFO credit above depth"; end;
      credit[b] := credit[b] + 1;
      fifo_credit[b] := false;
    end;
  end;

  -- FIFO write from the crossbar
  for b: Branch do
    if crossbar[b].valid then
      if fifo_count[b] = FIFO_DEPTH then error "crossbar write into a full FIFO"; end;
      fifo[b][fifo_count[b]] := crossbar[b].entry;
      fifo_count[b] := fifo_count[b] + 1;
      crossbar[b].valid := false;
      undefine crossbar[b].entry;
    end;
  end;

  -- tracker: picker first, from the registered done bits
  old_done := done;
  for i: Input do
    found := false;
    for k: Tag do
      t := (last_sent[i] + 1 + k) % TAGS;
      if !found & old_done[i][t] then
        found := true;
        up_ack[i].valid := true;
        up_ack[i].tag := t;
        last_sent[i] := t;
        done[i][t] := false;
      end;
    end;
  end;

  -- tiles pop on grant, then count down on branch acks
  for i: Input do
    for k: Tag do
      acks[k] := 0;
      set_tag[k] := false;
    end;
    for b: Branch do
      if branch_ack[b].valid & branch_ack[b].port = i then
        acks[branch_ack[b].tag] := acks[branch_ack[b].tag] + 1;
      end;
    end;

    if grant[i].valid then
      if buffer_count[i] = 0 then error "grant with an empty buffer"; end;
      f := buffer[i][0];
      if f.targets != grant[i].targets then error "switch order copy disagrees with the buffer"; end;
      for k := 0 to BUF_DEPTH-2 do
        buffer[i][k] := buffer[i][k+1];
      end;
      undefine buffer[i][BUF_DEPTH-1];
      buffer_count[i] := buffer_count[i] - 1;
      in_owed[i] := in_owed[i] + 1;
      grant[i].valid := false;
      undefine grant[i].targets;

      for b: Branch do
        if f.targets[b] then
          if crossbar[b].valid then error "two flits for one branch in a cycle"; end;
          -- only a last flit keeps its source and tag, which the ack needs
          crossbar[b].valid := true;
          crossbar[b].entry.last := f.last;
          crossbar[b].entry.mark := f.mark;
          if f.last then
            crossbar[b].entry.src := i;
            crossbar[b].entry.tag := f.tag;
          else
            undefine crossbar[b].entry.src;
            undefine crossbar[b].entry.tag;
          end;
        end;
      end;

      if f.last then
        t := f.tag;
        if count[i][t] != 0 | old_done[i][t] then error "tag reused while pending"; end;
        n := width(f.targets);
        if acks[t] > 0 then error "ack in the cycle of its own set"; end;
        count[i][t] := n;
        done[i][t] := n = 0;
        set_tag[t] := true;
      end;
    end;

    for k: Tag do
      if !set_tag[k] & acks[k] > 0 then
        if acks[k] > count[i][k] then error "ack without a pending count"; end;
        count[i][k] := count[i][k] - acks[k];
        if count[i][k] = 0 then done[i][k] := true; end;
      end;
    end;
  end;
  for b: Branch do
    branch_ack[b].valid := false;
    undefine branch_ack[b].port;
    undefine branch_ack[b].tag;
  end;

  -- allocation on the queue heads
  for i: Input do
    granted[i] := false;
    had_head[i] := queue_count[i] > 0;
    if had_head[i] then head[i] := queue[i][0]; else undefine head[i]; end;
  end;
  allocate_ranked(granted);
  for i: Input do
    if granted[i] then
      for b: Branch do
        if head[i][b] then
          if credit[b] = 0 then error "grant without a credit"; end;
          credit[b] := credit[b] - 1;
        end;
      end;
      grant[i].valid := true;
      grant[i].targets := head[i];
      for k := 0 to BUF_DEPTH-2 do
        queue[i][k] := queue[i][k+1];
      end;
      undefine queue[i][BUF_DEPTH-1];
      queue_count[i] := queue_count[i] - 1;
    end;
  end;

  -- target queue write, one cycle behind the buffer
  for i: Input do
    if tq_link[i].valid then
      if queue_count[i] = BUF_DEPTH then error "target queue overflow"; end;
      queue[i][queue_count[i]] := tq_link[i].targets;
      queue_count[i] := queue_count[i] + 1;
      tq_link[i].valid := false;
      undefine tq_link[i].targets;
    end;
  end;

  -- buffer write from the upstream link
  for i: Input do
    if up[i].valid then
      if buffer_count[i] = BUF_DEPTH then error "upstream flit into a full buffer"; end;
      buffer[i][buffer_count[i]] := up[i].flit;
      buffer_count[i] := buffer_count[i] + 1;
      tq_link[i].valid := true;
      tq_link[i].targets := up[i].flit.targets;
      up[i].valid := false;
      undefine up[i].flit;
    end;
  end;

  -- credit returns after the holdoff, one a cycle
  for i: Input do
    if in_holdoff[i] > 0 then
      in_holdoff[i] := in_holdoff[i] - 1;
    elsif in_owed[i] > 0 then
      up_credit[i] := true;
      in_owed[i] := in_owed[i] - 1;
    end;
  end;
  for b: Branch do
    if fifo_holdoff[b] > 0 then
      fifo_holdoff[b] := fifo_holdoff[b] - 1;
    elsif fifo_owed[b] > 0 then
      fifo_credit[b] := true;
      fifo_owed[b] := fifo_owed[b] - 1;
    end;
  end;
end;

startstate "reset"
var r: Rank;
begin
  r := 0;
  for i: Input do
    sender[i].credits := 0;
    for t: Tag do
      sender[i].busy[t] := false;
      undefine pending_ack[i][t];
      count[i][t] := 0;
      done[i][t] := false;
    end;
    sender[i].open := false;
    undefine sender[i].open_targets;
    undefine sender[i].open_tag;
    up[i].valid := false;
    undefine up[i].flit;
    up_credit[i] := false;
    up_ack[i].valid := false;
    undefine up_ack[i].tag;
    undefine buffer[i];
    buffer_count[i] := 0;
    in_holdoff[i] := HOLDOFF;
    in_owed[i] := BUF_DEPTH;
    tq_link[i].valid := false;
    undefine tq_link[i].targets;
    undefine queue[i];
    queue_count[i] := 0;
    rank[i] := r;
    if r < INPUTS - 1 then r := r + 1; end;
    grant[i].valid := false;
    undefine grant[i].targets;
    last_sent[i] := TAGS - 1;
  end;
  drain_cycles := 0;
  for b: Branch do
    credit[b] := 0;
    crossbar[b].valid := false;
    undefine crossbar[b].entry;
    undefine fifo[b];
    fifo_count[b] := 0;
    fifo_holdoff[b] := HOLDOFF;
    fifo_owed[b] := FIFO_DEPTH;
    fifo_credit[b] := false;
    branch_ack[b].valid := false;
    undefine branch_ack[b].port;
    undefine branch_ack[b].tag;
  end;
  marks_used := 0;
  undefine mark_input;
  undefine mark_left;
end;

function can_send(i: Input; code: TargetCode; last: boolean; mark: boolean): boolean;
begin
  return sender[i].credits > 0
    & (sender[i].open -> sender[i].open_targets = decode(code))
    & (!sender[i].open & TRACK_ACKS -> free_tag(i))
    & (last -> TRACK_ACKS)
    & (mark -> (ORDER_MARKS & (marks_used = 0 | (marks_used = 1 & mark_input = i))));
end;

-- upstream send: a new transfer takes the lowest free tag
procedure send(i: Input; code: TargetCode; last: boolean; mark: boolean);
  var t: Tag;
  var found: boolean;
  begin
    if !TRACK_ACKS then
      t := 0;
    elsif sender[i].open then
      t := sender[i].open_tag;
    else
      found := false;
      for k: Tag do
        if !found & !sender[i].busy[k] then t := k; found := true; end;
      end;
      sender[i].busy[t] := true;
      pending_ack[i][t] := decode(code);
    end;

    up[i].valid := true;
    up[i].flit.targets := decode(code);
    up[i].flit.last := last & TRACK_ACKS;
    if TRACK_ACKS then
      up[i].flit.tag := t;
    else
      undefine up[i].flit.tag;
    end;
    up[i].flit.mark := 0;
    if mark then
      marks_used := marks_used + 1;
      up[i].flit.mark := marks_used;
      if marks_used = 1 then
        mark_input := i;
        mark_left := decode(code);
      end;
    end;

    if last then
      sender[i].open := false;
      undefine sender[i].open_targets;
      undefine sender[i].open_tag;
    else
      sender[i].open := true;
      sender[i].open_targets := decode(code);
      if TRACK_ACKS then sender[i].open_tag := t; end;
    end;
    sender[i].credits := sender[i].credits - 1;
  end;

-- a branch takes its FIFO head
procedure drain(b: Branch);
  var e: Entry;
  begin
    e := fifo[b][0];
    for k := 0 to FIFO_DEPTH-2 do
      fifo[b][k] := fifo[b][k+1];
    end;
    undefine fifo[b][FIFO_DEPTH-1];
    fifo_count[b] := fifo_count[b] - 1;
    fifo_owed[b] := fifo_owed[b] + 1;

    -- order: the second marked flit never passes the first on a branch
    if e.mark = 1 then
      mark_left[b] := false;
    elsif e.mark = 2 then
      if mark_left[b] then error "flits of one input out of order on a branch"; end;
    end;

    if e.last then
      if !pending_ack[e.src][e.tag][b] then error "branch acks a transfer twice"; end;
      pending_ack[e.src][e.tag][b] := false;
      branch_ack[b].valid := true;
      branch_ack[b].port := e.src;
      branch_ack[b].tag := e.tag;
    end;
  end;

function drains_ok(drains: TargetCode): boolean;
var draining: Targets;
begin
  draining := decode(drains);
  return forall b: Branch do draining[b] -> fifo_count[b] > 0 end;
end;

-- nothing left in the node: every flit delivered, credit back and ack sent
function node_empty(): boolean;
begin
  return forall i: Input do
      !up[i].valid & !up_credit[i] & !up_ack[i].valid & buffer_count[i] = 0 & in_owed[i] = 0
      & !grant[i].valid
      & forall t: Tag do count[i][t] = 0 & !done[i][t] end
    end
    & forall b: Branch do
      !crossbar[b].valid & fifo_count[b] = 0 & fifo_owed[b] = 0 & !fifo_credit[b]
      & !branch_ack[b].valid
    end;
end;

procedure drain_set(drains: TargetCode);
var draining: Targets;
begin
  draining := decode(drains);
  for b: Branch do
    if draining[b] then drain(b); end;
  end;
end;

-- One cycle: any set of non-empty branches drains and at most one input sends.
-- A branch that never drains again has stopped.
ruleset i: Input; code: TargetCode; last: boolean; mark: boolean; drains: TargetCode do
  rule "send"
    can_send(i, code, last, mark) & drains_ok(drains)
  ==>
  begin
    drain_set(drains);
    send(i, code, last, mark);
    clock();
    drain_cycles := 0;
  end;
end;

-- With no new flits and every non-empty branch draining, the node must empty.
ruleset drains: TargetCode do
  rule "idle"
    drains_ok(drains)
  ==>
  var draining: Targets;
  var full_drain: boolean;
  begin
    draining := decode(drains);
    full_drain := forall b: Branch do fifo_count[b] > 0 -> draining[b] end;
    drain_set(drains);
    clock();
    if full_drain & !node_empty() then
      if drain_cycles = DRAIN_LIMIT - 1 then error "node does not empty while every branch drains"; end;
      drain_cycles := drain_cycles + 1;
    else
      drain_cycles := 0;
    end;
  end;
end;

-- entries and credits are conserved on every link
invariant "upstream credits conserved"
  forall i: Input do
    sender[i].credits + (up_credit[i] ? 1 : 0) + (up[i].valid ? 1 : 0)
      + buffer_count[i] + in_owed[i] = BUF_DEPTH
  end;

invariant "FIFO credits conserved"
  forall b: Branch do
    credit[b] + (fifo_credit[b] ? 1 : 0) + (crossbar[b].valid ? 1 : 0) + fifo_count[b]
      + fifo_owed[b]
      + (exists i: Input do grant[i].valid & grant[i].targets[b] end ? 1 : 0)
      = FIFO_DEPTH
  end;

invariant "switch order copy keeps pace"
  forall i: Input do
    buffer_count[i] = queue_count[i] + (tq_link[i].valid ? 1 : 0) + (grant[i].valid ? 1 : 0)
  end;

invariant "tracker state only for tags in use"
  forall i: Input do
    forall t: Tag do
      (count[i][t] > 0 | done[i][t] | (up_ack[i].valid & up_ack[i].tag = t))
        -> sender[i].busy[t]
    end
  end;

invariant "count matches the acks still owed"
  forall i: Input do
    forall t: Tag do
      count[i][t] > 0 ->
        count[i][t] = width(pending_ack[i][t])
          + acks_in_flight(i, t)
    end
  end;
