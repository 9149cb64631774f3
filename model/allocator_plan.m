-- Plan's parking and second-pointer allocator in the multicast starvation case

const
  INPUTS: 4;
  BRANCHES: 3;
  FIFO_DEPTH: 4;
  WAIT_LIMIT: 7;

  -- the case: input 0 parks on branch 0, which has stopped; input 1 multicasts
  -- to branches 1 and 2; inputs 2 and 3 stream unicasts to branches 1 and 2
  STOPPED: 0;
  PARKED: 0;
  MULTICAST: 1;

type
  Input: 0..INPUTS-1;
  Branch: 0..BRANCHES-1;
  Targets: array[Branch] of boolean;

  Head: record
    valid: boolean;
    targets: Targets;
  end;

var
  head: array[Input] of Head;
  credit: array[Branch] of 0..FIFO_DEPTH;
  returned: array[Branch] of boolean;

  -- walk positions are the input numbers
  pointer: Input;
  second_pointer: Input;

  -- bounded wait of the multicast input
  wait: 0..WAIT_LIMIT;
  seen: Targets;

function case_targets(i: Input): Targets;
var targets: Targets;
begin
  for b: Branch do targets[b] := false; end;
  switch i
  case PARKED:
    targets[STOPPED] := true;
  case MULTICAST:
    targets[1] := true;
    targets[2] := true;
  case 2:
    targets[1] := true;
  case 3:
    targets[2] := true;
  end;
  return targets;
end;

procedure allocate_plan(var granted: array[Input] of boolean);
var taken: Targets;
var parked: boolean;
var ok: boolean;
var reserved: Targets;
var i: Input;
begin
  for b: Branch do
    taken[b] := false;
    reserved[b] := false;
  end;
  parked := false;

  -- input at the pointer, parked when credits block it
  if head[pointer].valid then
    if forall b: Branch do !head[pointer].targets[b] | credit[b] >= 1 end then
      granted[pointer] := true;
      taken := head[pointer].targets;
    else
      parked := true;
      reserved := head[pointer].targets;
    end;
  end;

  -- the others from the second pointer; a parked input keeps the last credit
  for k: Input do
    i := (second_pointer + k) % INPUTS;
    if i != pointer & head[i].valid then
      ok := true;
      for b: Branch do
        if head[i].targets[b] then
          if taken[b] | credit[b] < 1 then ok := false; end;
          if reserved[b] & credit[b] < 2 then ok := false; end;
        end;
      end;
      if ok then
        granted[i] := true;
        for b: Branch do
          if head[i].targets[b] then taken[b] := true; end;
        end;
      end;
    end;
  end;

  if !parked then pointer := (pointer + 1) % INPUTS; end;
  second_pointer := (second_pointer + 1) % INPUTS;
end;

startstate "reset"
begin
  for i: Input do
    head[i].valid := false;
    undefine head[i].targets;
  end;

  -- only the multicast head comes and goes
  for i: Input do
    if i != MULTICAST then
      head[i].valid := true;
      head[i].targets := case_targets(i);
    end;
  end;
  pointer := 0;
  second_pointer := 0;
  wait := 0;
  for b: Branch do
    credit[b] := 0;
    returned[b] := false;
    seen[b] := false;
  end;
end;

rule "multicast head"
  !head[MULTICAST].valid
==>
begin
  head[MULTICAST].valid := true;
  head[MULTICAST].targets := case_targets(MULTICAST);
end;

-- A running branch returns a credit at any time, but never in the same cycle
-- as the other running branch.
ruleset b: Branch do
  rule "credit return"
    b != STOPPED & credit[b] < FIFO_DEPTH & forall c: Branch do !returned[c] end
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
  allocate_plan(granted);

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

  -- bounded wait, rounds as in the ranked model
  if head[MULTICAST].valid & !granted[MULTICAST] then
    for b: Branch do
      if head[MULTICAST].targets[b] & (returned[b] | credit[b] = FIFO_DEPTH) then seen[b] := true; end;
    end;
    if forall b: Branch do !head[MULTICAST].targets[b] | seen[b] end then
      if wait = WAIT_LIMIT - 1 then error "input waits too long while its branches drain"; end;
      wait := wait + 1;
      for b: Branch do seen[b] := false; end;
    end;
  else
    wait := 0;
    for b: Branch do seen[b] := false; end;
  end;

  -- the unicast streams never run dry
  for i: Input do
    if granted[i] & i = MULTICAST then
      head[i].valid := false;
      undefine head[i].targets;
    end;
  end;
  for b: Branch do returned[b] := false; end;
end;
