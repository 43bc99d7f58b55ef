-- =============================================================================
-- plj_open_table.m : open-table pipeline, one rule per clock edge
-- =============================================================================
--
-- Three updates on one stripe share two slots. Updates 0 and 1 overlap, 1 and
-- 2 overlap, 0 and 2 do not. A descriptor may also arrive while the table is
-- full (the replay input does not wait for a slot), so stage A can stall.
-- Durable notices, completion tokens (one duplicate) and marker done pulses
-- are inputs that may land on any edge. The last token moves a slot to the
-- retiring state, and the marker done pulse for its index entry frees it.
--
-- Left out: each update has one child drive write, and tags are exact, so
-- generation and epoch wrap are not modeled. Tokens carry no child number, so
-- a duplicate token of an update with several children counts down twice and
-- can retire it with a drive write still due. This is a known weakness of the
-- design and is not covered here.
--
-- Earlier protocol counterexamples, closed in the design modeled here:
-- 1. A match vector registered on the edge of a free kept the freed slot's
--    bit, and stage A wrote the entry into that slot waiting on itself. The
--    compare result is now masked with the free of its own edge too.
-- 2. Update 1 was held in stage A when the last token of update 0 freed its
--    slot. The free masked its match bit, so it was written with no wait bit
--    and no marker barrier flag and was granted before the marker of update 0
--    was durable. The last token now leaves the slot retiring, valid and
--    holding its column, until the marker done of its index entry frees it.

-- =============================================================================
-- Sizes
-- =============================================================================

const
  SLOTS      : 2;
  UPDATES    : 3;
  SPACING    : 2;
  DUPLICATES : 1;

-- =============================================================================
-- Types and state
-- =============================================================================

type
  slot_t    : 0..SLOTS-1;
  update_t  : 0..UPDATES-1;
  choice_t  : 0..UPDATES;
  pick_t    : 0..SLOTS;

  slot_r : record
    valid    : boolean;
    upd      : update_t;
    waits    : array [slot_t] of boolean;
    durable  : boolean;
    granted  : boolean;
    retiring : boolean;
  end;

  stage_r : record
    valid : boolean;
    upd   : update_t;
    match : array [slot_t] of boolean;
  end;

  token_state_t : enum { T_NONE, T_OUT, T_SENT };

var
  slots        : array [slot_t] of slot_r;
  stage        : stage_r;
  next_upd     : choice_t;
  gap          : 0..SPACING;
  tokens       : array [update_t] of token_state_t;
  duplicates   : 0..DUPLICATES;

  -- checker state
  retired      : array [update_t] of boolean;
  marker_out   : array [update_t] of boolean;
  freed        : array [update_t] of boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function overlap(a : update_t; b : update_t) : boolean;
begin
  return a != b & (a + 1 = b | b + 1 = a);
end;

function eligible(k : slot_t) : boolean;
begin
  return slots[k].valid
       & slots[k].durable
       & !slots[k].granted
       & !slots[k].retiring
       & forall c : slot_t do !slots[k].waits[c] end;
end;

function any_eligible() : boolean;
begin
  return exists k : slot_t do eligible(k) end;
end;

-- Slot holding the granted entry that a token's tag names
function tag_hit(u : update_t) : pick_t;
begin
  for k : slot_t do
    if slots[k].valid & slots[k].granted & slots[k].upd = u then
      return k;
    end;
  end;
  return SLOTS;
end;

-- Slot retiring with the index entry of a marker done pulse
function marker_hit(u : update_t) : pick_t;
begin
  for k : slot_t do
    if slots[k].valid & slots[k].retiring & slots[k].upd = u then
      return k;
    end;
  end;
  return SLOTS;
end;

function oldest_not_durable() : pick_t;
var
  best : pick_t;
begin
  best := SLOTS;
  for k : slot_t do
    if slots[k].valid & !slots[k].durable then
      if best = SLOTS then
        best := k;
      elsif slots[k].upd < slots[best].upd then
        best := k;
      end;
    end;
  end;
  return best;
end;

function all_done() : boolean;
begin
  return next_upd = UPDATES
       & !stage.valid
       & forall u : update_t do freed[u] end;
end;

startstate
begin
  for k : slot_t do
    undefine slots[k];
    slots[k].valid := false;
  end;
  undefine stage;
  stage.valid := false;
  next_upd := 0;
  gap := 0;
  for u : update_t do
    tokens[u] := T_NONE;
    retired[u] := false;
    marker_out[u] := false;
    freed[u] := false;
  end;
  duplicates := DUPLICATES;
end;

-- =============================================================================
-- Clock edge
-- =============================================================================
--
-- descriptor : a descriptor is at the ingress in this cycle
-- token      : update whose token reaches the tag check, UPDATES for none
-- notice     : a durable notice for the oldest open record
-- done       : update whose marker done pulse arrives, UPDATES for none
-- pick       : slot granted in this cycle, SLOTS for none

ruleset descriptor : boolean; token : choice_t; notice : boolean;
        done : choice_t; pick : pick_t do
  rule "clock edge"
    (descriptor -> (next_upd < UPDATES & gap = 0 & !stage.valid))
    & (token != UPDATES ->
         (tokens[token] = T_OUT | (tokens[token] = T_SENT & duplicates > 0)))
    & (notice -> oldest_not_durable() != SLOTS)
    & (done != UPDATES -> marker_out[done])
    & (pick = SLOTS -> !any_eligible())
    & (pick != SLOTS -> eligible(pick))
  ==>
  var
    retiring  : pick_t;
    freeing   : pick_t;
    free_mask : array [slot_t] of boolean;
    next      : array [slot_t] of slot_r;
    target    : pick_t;
    held      : array [slot_t] of boolean;
    u         : update_t;
  begin
    next := slots;

    -- Tag check and retire
    retiring := SLOTS;
    if token != UPDATES then
      retiring := tag_hit(token);
      if tokens[token] = T_OUT & duplicates > 0 then
        tokens[token] := T_SENT;
      else
        if tokens[token] = T_SENT then
          duplicates := duplicates - 1;
        end;
        tokens[token] := T_NONE;
      end;
      if duplicates = 0 then
        for w : update_t do
          if tokens[w] = T_SENT then
            tokens[w] := T_NONE;
          end;
        end;
      end;
    end;
    if retiring != SLOTS then
      assert pick != retiring "slot granted and retired on one edge";
      u := slots[retiring].upd;
      retired[u] := true;
      marker_out[u] := true;
      next[retiring].granted := false;
      next[retiring].retiring := true;
    end;

    -- Marker done pulse frees the retiring slot
    for k : slot_t do
      free_mask[k] := false;
    end;
    freeing := SLOTS;
    if done != UPDATES then
      freeing := marker_hit(done);
      assert freeing != SLOTS "marker done pulse with no retiring slot";
      assert pick != freeing "slot granted and freed on one edge";
      marker_out[done] := false;
      freed[done] := true;
      free_mask[freeing] := true;
      undefine next[freeing];
      next[freeing].valid := false;

      -- Column clear wins over any row write on this edge
      for r : slot_t do
        if r != freeing & slots[r].valid & slots[r].waits[freeing] then
          next[r].waits[freeing] := false;
        end;
      end;
    end;

    -- Durable notice
    if notice then
      target := oldest_not_durable();
      next[target].durable := true;
    end;

    -- Grant
    if pick != SLOTS then
      u := slots[pick].upd;
      for o : update_t do
        if o < u & overlap(o, u) then
          assert retired[o] "overlapping successor granted before its predecessor retired";
          assert freed[o] "overlapping successor granted before older marker is durable";
        end;
      end;
      next[pick].granted := true;
      tokens[u] := T_OUT;
    end;

    -- Stage A: allocate from slots free during this cycle, or stall
    if stage.valid then
      for k : slot_t do
        held[k] := stage.match[k] & !free_mask[k];
      end;
      target := SLOTS;
      for k : slot_t do
        if target = SLOTS & !slots[k].valid then
          target := k;
        end;
      end;
      if target != SLOTS then
        assert !held[target] "entry waits on its own slot";
        next[target].valid := true;
        next[target].upd := stage.upd;
        next[target].waits := held;
        next[target].durable := false;
        next[target].granted := false;
        next[target].retiring := false;
        undefine stage;
        stage.valid := false;
      else
        stage.match := held;
      end;
    end;

    -- Stage C: compare against the entries valid in this cycle, less the free
    if descriptor then
      stage.valid := true;
      stage.upd := next_upd;
      for k : slot_t do
        stage.match[k] := slots[k].valid & overlap(slots[k].upd, next_upd)
                        & !free_mask[k];
      end;
      next_upd := next_upd + 1;
      gap := SPACING;
    elsif gap > 0 then
      gap := gap - 1;
    end;

    slots := next;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "wait bit points at a valid older entry"
  forall k : slot_t do forall c : slot_t do
    (slots[k].valid & slots[k].waits[c])
      -> (c != k & slots[c].valid & slots[c].upd < slots[k].upd)
  end end;

invariant "retiring slot is valid and not granted"
  forall k : slot_t do
    (slots[k].valid & slots[k].retiring) -> !slots[k].granted
  end;

invariant "no lost entry"
  forall u : update_t do
    u < next_upd ->
      (freed[u]
       | (stage.valid & stage.upd = u)
       | exists k : slot_t do slots[k].valid & slots[k].upd = u end)
  end;

invariant "one slot per update"
  forall k : slot_t do forall c : slot_t do
    (k != c & slots[k].valid & slots[c].valid) -> slots[k].upd != slots[c].upd
  end end;

liveness "every entry grants and frees"
  all_done();
