-- Ack tracker of one input, cycle by cycle

const
  TAGS: 3;
  BRANCHES: 4;
  ERRORS: true;
  ACKS_PER_CYCLE: 4;
  OLD_SET_RULE: false;

type
  Tag: 0..TAGS-1;
  AnyTag: 0..TAGS;
  Count: 0..BRANCHES;
  AckCount: 0..ACKS_PER_CYCLE;

var
  -- tracker registers
  count: array[Tag] of Count;
  done: array[Tag] of boolean;
  last_sent: Tag;
  ack_q: array[AnyTag] of Count;
  up_ack_valid: boolean;
  up_ack_tag: Tag;
  err_reuse: boolean;
  err_unmatched: boolean;
  err_range: boolean;

  -- reference: acks owed per transfer and what the errors must be
  active: array[Tag] of boolean;
  owed: array[Tag] of Count;
  bad_acks: array[AnyTag] of Count;
  expect_reuse: boolean;
  expect_unmatched: boolean;
  expect_range: boolean;
  wait: array[Tag] of 0..TAGS+1;
  broken: boolean;
  faulted: boolean;

procedure reset();
begin
  for t: Tag do
    count[t] := 0;
    done[t] := false;
    active[t] := false;
    owed[t] := 0;
    wait[t] := 0;
  end;
  for t: AnyTag do
    ack_q[t] := 0;
    bad_acks[t] := 0;
  end;
  last_sent := TAGS - 1;
  up_ack_valid := false;
  undefine up_ack_tag;
  err_reuse := false;
  err_unmatched := false;
  err_range := false;
  expect_reuse := false;
  expect_unmatched := false;
  expect_range := false;
  broken := false;
  faulted := false;
end;

startstate "reset"
begin
  reset();
end;

-- A reused tag leaves the tracker in no defined state, so once its errors are
-- checked the model starts again from reset.
rule "restart"
  broken
==>
begin
  reset();
end;

-- One cycle. The arriving acks (one per branch, any tags) are registered into
-- ack_q and used next cycle; a last flit with tag pop_tag and width targets may
-- pop in this cycle (pop_tag = TAGS means no pop).
ruleset a0: AckCount; a1: AckCount; a2: AckCount; ax: 0..1; pop_tag: AnyTag; width: Count do
  rule "cycle"
    a0 + a1 + a2 + ax <= ACKS_PER_CYCLE
    & (TAGS = 3)
    & (pop_tag = TAGS -> width = 0)
    & !broken
    & (!ERRORS -> (ax = 0
         & a0 <= owed[0] - ack_q[0]
         & a1 <= owed[1] - ack_q[1]
         & a2 <= owed[2] - ack_q[2]
         & (pop_tag < TAGS -> (!active[pop_tag] & !(up_ack_valid & up_ack_tag = pop_tag)))))
  ==>
  var arriving: array[AnyTag] of Count;
  var old_done: array[Tag] of boolean;
  var count_before: array[Tag] of Count;
  var found: boolean;
  var t: Tag;
  var legal: Count;
  begin
    arriving[0] := a0;
    arriving[1] := a1;
    arriving[2] := a2;
    arriving[TAGS] := ax;

    -- reference checks on last cycle's outputs, until the first error case
    if up_ack_valid & !faulted then
      t := up_ack_tag;
      if !active[t] then error "merged ack without a transfer, or a second one"; end;
      if owed[t] != 0 then error "merged ack before every branch acked"; end;
      active[t] := false;
      wait[t] := 0;
    end;
    if !broken then
      if expect_reuse & !err_reuse then error "tag reuse not flagged"; end;
      if !expect_reuse & err_reuse then error "tag reuse flagged on a legal set"; end;
      if expect_unmatched & !err_unmatched then error "unmatched ack not flagged"; end;
      if !expect_unmatched & err_unmatched then error "unmatched ack flagged on legal acks"; end;
      if expect_range != err_range then error "ack tag range error wrong"; end;
      broken := faulted;
    end;
    err_reuse := false;
    err_unmatched := false;
    err_range := false;
    expect_reuse := false;
    expect_unmatched := false;

    -- picker works from the registered done bits
    old_done := done;
    count_before := count;
    up_ack_valid := false;
    undefine up_ack_tag;
    found := false;
    for k: Tag do
      t := (last_sent + 1 + k) % TAGS;
      if !found & old_done[t] then
        found := true;
        up_ack_valid := true;
        up_ack_tag := t;
        last_sent := t;
        done[t] := false;
      end;
    end;

    -- branch acks, two or more for one tag lower the count together; acks in
    -- the cycle of a set count against the old state and the set then wins
    for k: Tag do
      if ack_q[k] > 0 & !(OLD_SET_RULE & pop_tag = k) then
        if ack_q[k] > count[k] then
          err_unmatched := true;
          if count[k] != 0 then done[k] := true; end;
          count[k] := 0;
        else
          count[k] := count[k] - ack_q[k];
          if count[k] = 0 then done[k] := true; end;
        end;
      end;
    end;
    if ack_q[TAGS] > 0 then err_range := true; end;

    -- set on a last flit's pop
    if pop_tag < TAGS then
      t := pop_tag;
      if count_before[t] != 0 | old_done[t] then err_reuse := true; end;
      if OLD_SET_RULE then
        if ack_q[t] > width then
          count[t] := 0;
        else
          count[t] := width - ack_q[t];
        end;
        if ack_q[t] > width then err_unmatched := true; end;
        if count[t] = 0 then done[t] := true; end;
      else
        count[t] := width;
        done[t] := width = 0;
      end;
    end;

    -- reference: a set on a pending tag and acks beyond what is owed are errors
    if pop_tag < TAGS then
      t := pop_tag;
      if active[t] then
        expect_reuse := true;
      else
        active[t] := true;
        owed[t] := width;
        if ack_q[t] > 0 then expect_unmatched := true; end;
      end;
    end;
    for k: Tag do
      if !(pop_tag = k & !expect_reuse) & ack_q[k] > 0 then
        legal := ack_q[k] - bad_acks[k];
        if bad_acks[k] > 0 then expect_unmatched := true; end;
        owed[k] := owed[k] - legal;
      end;
    end;

    -- register the arriving acks, marking those beyond the acks owed
    expect_range := ack_q[TAGS] > 0;
    faulted := faulted | expect_reuse | expect_unmatched;
    for k: Tag do
      ack_q[k] := arriving[k];
      if active[k] & arriving[k] <= owed[k] then
        bad_acks[k] := 0;
      elsif active[k] then
        bad_acks[k] := arriving[k] - owed[k];
      else
        bad_acks[k] := arriving[k];
      end;
    end;
    ack_q[TAGS] := arriving[TAGS];

    -- every finished transfer is acked within a few cycles
    for k: Tag do
      if !faulted & active[k] & owed[k] = 0 & count[k] = 0 then
        if wait[k] = TAGS + 1 then error "finished transfer not acked upstream"; end;
        wait[k] := wait[k] + 1;
      end;
    end;
  end;
end;

invariant "count never below the acks owed"
  forall t: Tag do
    !faulted & active[t] & !done[t] -> count[t] = owed[t]
  end;
