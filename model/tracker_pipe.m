-- Ack tracker of one input, cycle by cycle

const
  TAGS: 3;
  BRANCHES: 4;
  ERRORS: true;
  ACKS_PER_CYCLE: 4;
  STRAY_ACKS: 1;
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

  -- reference: acks owed per transfer and what the errors must be
  active: array[Tag] of boolean;
  owed: array[Tag] of Count;
  bad_acks: array[AnyTag] of Count;
  wait: array[Tag] of 0..TAGS+1;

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
end;

startstate "reset"
begin
  reset();
end;

-- acks beyond those the tag still owes, counting the legal ones in ack_q
function stray(arriving: 0..ACKS_PER_CYCLE; t: Tag): 0..ACKS_PER_CYCLE;
var room: 0..BRANCHES;
begin
  room := owed[t] - (ack_q[t] - bad_acks[t]);
  if arriving > room then return arriving - room; end;
  return 0;
end;

-- One cycle. The arriving acks (one per branch, any tags) are registered into
-- ack_q and used next cycle. A last flit with tag pop_tag and width targets may
-- pop in this cycle (pop_tag = TAGS means no pop). The error environment adds at
-- most STRAY_ACKS acks a cycle beyond the legal ones and sets on any tag.
ruleset a0: AckCount; a1: AckCount; a2: AckCount; ax: 0..1; pop_tag: AnyTag; width: Count do
  rule "cycle"
    a0 + a1 + a2 + ax <= ACKS_PER_CYCLE
    & (TAGS = 3)
    & (pop_tag = TAGS -> width = 0)
    & stray(a0, 0) + stray(a1, 1) + stray(a2, 2) + ax <= (ERRORS ? STRAY_ACKS : 0)
    & ((!ERRORS & pop_tag < TAGS) -> (!active[pop_tag] & !(up_ack_valid & up_ack_tag = pop_tag)))
  ==>
  var arriving: array[AnyTag] of Count;
  var old_done: array[Tag] of boolean;
  var count_before: array[Tag] of Count;
  var found: boolean;
  var t: Tag;
  var legal: Count;
  var err_reuse: boolean;
  var err_unmatched: boolean;
  var err_range: boolean;
  var expect_reuse: boolean;
  var expect_unmatched: boolean;
  var expect_range: boolean;
  begin
    arriving[0] := a0;
    arriving[1] := a1;
    arriving[2] := a2;
    arriving[TAGS] := ax;
    err_reuse := false;
    err_unmatched := false;
    err_range := false;
    expect_reuse := false;
    expect_unmatched := false;

    -- last cycle's merged ack
    if up_ack_valid then
      t := up_ack_tag;
      if !active[t] then error "merged ack without a transfer, or a second one"; end;
      if owed[t] != 0 then error "merged ack before every branch acked"; end;
      active[t] := false;
      wait[t] := 0;
    end;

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
    expect_range := ack_q[TAGS] > 0;

    -- error flags
    if expect_reuse & !err_reuse then error "tag reuse not flagged"; end;
    if !expect_reuse & err_reuse then error "tag reuse flagged on a legal set"; end;
    if expect_unmatched & !err_unmatched then error "unmatched ack not flagged"; end;
    if !expect_unmatched & err_unmatched then error "unmatched ack flagged on legal acks"; end;
    if expect_range != err_range then error "ack tag range error wrong"; end;

    -- A reused tag or an unmatched ack leaves the tracker in no defined state,
    -- so once its flags are checked the model starts again from reset.
    if expect_reuse | expect_unmatched then
      reset();
    else

      -- register the arriving acks, marking those beyond the acks owed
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
        if active[k] & owed[k] = 0 & count[k] = 0 then
          if wait[k] = TAGS + 1 then error "finished transfer not acked upstream"; end;
          wait[k] := wait[k] + 1;
        end;
      end;
    end;
  end;
end;

invariant "count never below the acks owed"
  forall t: Tag do
    active[t] & !done[t] -> count[t] = owed[t]
  end;
