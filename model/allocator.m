-- Switch allocator on the target-queue heads, with abstract branch FIFOs

const
  INPUTS: 4;
  BRANCHES: 3;
  FIFO_DEPTH: 4;
  WAIT_LIMIT: 7;

type
  Input: scalarset(INPUTS);
  Branch: scalarset(BRANCHES);
  Rank: 0..INPUTS-1;
  TargetCode: 0..(1 << BRANCHES)-1;
  Targets: array[Branch] of boolean;

  Head: record
    valid: boolean;
    targets: Targets;
  end;

var
  head: array[Input] of Head;
  credit: array[Branch] of 0..FIFO_DEPTH;
  returned: array[Branch] of boolean;

  -- ranked rule: 0 is the input granted longest ago
  rank: array[Input] of Rank;

  -- bounded wait of one watched input, any of them
  watched: Input;
  wait: 0..WAIT_LIMIT;
  seen: Targets;

function decode(code: TargetCode): Targets;
var targets: Targets;
var rest: TargetCode;
begin
  rest := code;
  for b: Branch do
    targets[b] := rest % 2 = 1;
    rest := rest / 2;
  end;
  return targets;
end;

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

  -- walk in rank order
  for r: Rank do
    for i: Input do
      if rank[i] = r & head[i].valid then
        ok := true;
        for b: Branch do
          if head[i].targets[b] & (taken[b] | credit[b] <= blocked[b]) then ok := false; end;
        end;
        for b: Branch do
          if head[i].targets[b] then
            if ok then taken[b] := true; else blocked[b] := blocked[b] + 1; end;
          end;
        end;
        granted[i] := ok;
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

ruleset w: Input do
startstate "reset"
var r: Rank;
begin
  watched := w;
  wait := 0;
  r := 0;
  for i: Input do
    head[i].valid := false;
    undefine head[i].targets;
    rank[i] := r;
    if r < INPUTS - 1 then r := r + 1; end;
  end;
  for b: Branch do
    credit[b] := 0;
    returned[b] := false;
    seen[b] := false;
  end;
end;
end;

-- A new head reaches an idle input (an empty target set is allowed).
ruleset i: Input; code: TargetCode do
  rule "head"
    !head[i].valid
  ==>
  begin
    head[i].valid := true;
    head[i].targets := decode(code);
  end;
end;

-- A branch frees a FIFO entry and returns its credit, at most once a cycle.
-- A branch that never returns again has stopped.
ruleset b: Branch do
  rule "credit return"
    !returned[b] & credit[b] < FIFO_DEPTH
  ==>
  begin
    credit[b] := credit[b] + 1;
    returned[b] := true;
  end;
end;

rule "clock"
  true
==>
var granted: array[Input] of boolean;
var writes: array[Branch] of 0..INPUTS;
begin
  for i: Input do granted[i] := false; end;
  allocate_ranked(granted);

  -- debit, one write per branch
  for b: Branch do writes[b] := 0; end;
  for i: Input do
    if granted[i] then
      for b: Branch do
        if head[i].targets[b] then
          if credit[b] = 0 then error "grant without a credit"; end;
          credit[b] := credit[b] - 1;
          writes[b] := writes[b] + 1;
        end;
      end;
    end;
  end;
  for b: Branch do
    if writes[b] > 1 then error "two grants for one branch in a cycle"; end;
  end;

  -- bounded wait: a round ends once every target of the head has returned a
  -- credit or holds the whole depth
  if head[watched].valid & !granted[watched] then
    for b: Branch do
      if head[watched].targets[b] & (returned[b] | credit[b] = FIFO_DEPTH) then seen[b] := true; end;
    end;
    if forall b: Branch do !head[watched].targets[b] | seen[b] end then
      if wait = WAIT_LIMIT - 1 then error "input waits too long while its branches drain"; end;
      wait := wait + 1;
      for b: Branch do seen[b] := false; end;
    end;
  else
    wait := 0;
    for b: Branch do seen[b] := false; end;
  end;

  for i: Input do
    if granted[i] then
      head[i].valid := false;
      undefine head[i].targets;
    end;
  end;
  for b: Branch do returned[b] := false; end;
end;

invariant "credits within the FIFO depth"
  forall b: Branch do credit[b] <= FIFO_DEPTH end;
