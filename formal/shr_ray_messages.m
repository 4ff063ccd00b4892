const
  SLOTS : 3;
  LANES : 2;
  LATENCY_MIN : 1;
  LATENCY_MAX : 2;
  HOLDOFF : 2;

type
  slot_t : 0..SLOTS - 1;
  lane_t : 0..LANES - 1;
  mask_t : 0..(1 << LANES) - 1;
  count_t : 0..2 * SLOTS - 1;
  value_t : 0..2 * SLOTS * LANES - 1;
  age_t : 0..LATENCY_MAX;
  holdoff_t : 0..HOLDOFF;

  -- queued lanes wait in the ray queue, requested is a ghost set when
  -- the ray unit takes the request
  lane_state : record
    rayed : boolean;
    queued : boolean;
    pending : boolean;
    requested : boolean;
    visibility : value_t;
  end;

  -- serial is the allocation count that filled the slot, a ghost
  -- wider than the slot index so that two tenants of one slot differ
  slot_state : record
    valid : boolean;
    serial : count_t;
    lane : array [lane_t] of lane_state;
  end;

  -- one entry per ray id, stale for a request taken before a reset
  ray_state : record
    busy : boolean;
    stale : boolean;
    serial : count_t;
    age : age_t;
  end;

var
  rob : array [slot_t] of slot_state;
  tail : count_t;
  head : count_t;
  status_stray : boolean;
  in_reset : boolean;
  reset_aged : boolean;
  holdoff : holdoff_t;
  rays : array [slot_t] of array [lane_t] of ray_state;
  retired : count_t;

function occupancy() : 0..SLOTS;
begin
  return (tail + 2 * SLOTS - head) % (2 * SLOTS);
end;

function lane_value(serial : count_t; lane : lane_t) : value_t;
begin
  return serial * LANES + lane;
end;

function is_pending(slot : slot_t; lane : lane_t) : boolean;
begin
  return rob[slot].valid & rob[slot].lane[lane].pending;
end;

procedure free_slot(slot : slot_t);
begin
  undefine rob[slot];
  rob[slot].valid := false;
end;

procedure free_ray(slot : slot_t; lane : lane_t);
begin
  undefine rays[slot][lane];
  rays[slot][lane].busy := false;
end;

-- ray unit takes a request

procedure ray_accept(slot : slot_t; lane : lane_t; serial : count_t);
begin
  assert !rays[slot][lane].busy "ray id reused while in flight";
  rays[slot][lane].busy := true;
  rays[slot][lane].stale := false;
  rays[slot][lane].serial := serial;
  rays[slot][lane].age := 0;
end;

-- reorder buffer takes a return

procedure rob_return(slot : slot_t; lane : lane_t; visibility : value_t;
                     serial : count_t; stale : boolean; stray : boolean);
begin
  if in_reset | holdoff > 0 then
    return;
  end;

  if is_pending(slot, lane) then
    assert !stray "stray return merged";
    assert !stale "pre-reset return merged into a reallocated slot";
    assert serial = rob[slot].serial "return merged into another allocation";
    assert rob[slot].lane[lane].requested "return merged before its request";
    rob[slot].lane[lane].visibility := visibility;
    rob[slot].lane[lane].pending := false;
  else
    assert !stale "pre-reset return passed the hold-off";
    assert stray "own return dropped";
    status_stray := true;
  end;
end;

startstate "idle"
begin
  for slot : slot_t do
    free_slot(slot);
    for lane : lane_t do
      free_ray(slot, lane);
    end;
  end;
  tail := 0;
  head := 0;
  status_stray := false;
  in_reset := false;
  reset_aged := false;
  holdoff := 0;
  retired := 0;
end;

-- collector

ruleset mask : mask_t do
  rule "collector allocates a group"
    !in_reset & occupancy() < SLOTS
  ==>
  var slot : slot_t;
  begin
    slot := tail % SLOTS;
    assert !rob[slot].valid "allocation meets an occupied slot";
    rob[slot].valid := true;
    rob[slot].serial := tail;
    for lane : lane_t do
      rob[slot].lane[lane].rayed := ((mask >> lane) & 1) = 1;
      rob[slot].lane[lane].queued := rob[slot].lane[lane].rayed;
      rob[slot].lane[lane].pending := rob[slot].lane[lane].rayed;
      rob[slot].lane[lane].requested := false;
    end;
    tail := (tail + 1) % (2 * SLOTS);
  end;
end;

-- ray queue

ruleset slot : slot_t; lane : lane_t do
  rule "ray queue issues a request"
    !in_reset & holdoff = 0 & rob[slot].valid & rob[slot].lane[lane].queued
  ==>
  begin
    assert rob[slot].lane[lane].pending "request for a lane that is not pending";
    assert !rob[slot].lane[lane].requested "lane requested twice";
    rob[slot].lane[lane].queued := false;
    rob[slot].lane[lane].requested := true;
    ray_accept(slot, lane, rob[slot].serial);
  end;
end;

-- ray unit

ruleset slot : slot_t; lane : lane_t do
  rule "ray unit returns a request"
    rays[slot][lane].busy & rays[slot][lane].age >= LATENCY_MIN
  ==>
  var ray : ray_state;
  begin
    ray := rays[slot][lane];
    free_ray(slot, lane);
    if ray.stale then
      rob_return(slot, lane, 0, 0, true, false);
    else
      rob_return(slot, lane, lane_value(ray.serial, lane), ray.serial, false, false);
    end;
  end;
end;

-- a stray or duplicate return carries the ray id of a lane that is not
-- pending. One aimed at a pending lane cannot be told from its own return.
ruleset slot : slot_t; lane : lane_t do
  rule "stray or duplicate return"
    !is_pending(slot, lane)
  ==>
  begin
    rob_return(slot, lane, 0, 0, false, true);
  end;
end;

-- retire

rule "reorder buffer retires the head group"
  !in_reset & occupancy() > 0 &
  forall lane : lane_t do !rob[head % SLOTS].lane[lane].pending endforall
==>
var slot : slot_t;
begin
  slot := head % SLOTS;
  assert rob[slot].valid "retire of an empty slot";
  assert rob[slot].serial = retired "group retired out of order";
  for lane : lane_t do
    if rob[slot].lane[lane].rayed then
      assert rob[slot].lane[lane].requested "rayed lane retired without a request";
      assert rob[slot].lane[lane].visibility = lane_value(rob[slot].serial, lane)
        "retired lane does not carry its own return";
    else
      assert !rob[slot].lane[lane].requested "unrayed lane was requested";
    end;
  end;
  free_slot(slot);
  head := (head + 1) % (2 * SLOTS);
  retired := (retired + 1) % (2 * SLOTS);
end;

-- time, a request must return within LATENCY_MAX steps

rule "time passes"
  (in_reset | holdoff > 0 |
   exists slot : slot_t do exists lane : lane_t do rays[slot][lane].busy endexists endexists) &
  forall slot : slot_t do forall lane : lane_t do
    !rays[slot][lane].busy | rays[slot][lane].age < LATENCY_MAX
  endforall endforall
==>
begin
  for slot : slot_t do
    for lane : lane_t do
      if rays[slot][lane].busy then
        rays[slot][lane].age := rays[slot][lane].age + 1;
      end;
    end;
  end;
  if in_reset then
    reset_aged := true;
  elsif holdoff > 0 then
    holdoff := holdoff - 1;
  end;
end;

-- core reset of at least one step, which the ray unit does not see

rule "core reset asserted"
  !in_reset
==>
begin
  for slot : slot_t do
    free_slot(slot);
    for lane : lane_t do
      if rays[slot][lane].busy then
        rays[slot][lane].stale := true;
        undefine rays[slot][lane].serial;
      end;
    end;
  end;
  tail := 0;
  head := 0;
  retired := 0;
  status_stray := false;
  holdoff := 0;
  in_reset := true;
  reset_aged := false;
end;

rule "core reset released"
  in_reset & reset_aged
==>
begin
  in_reset := false;
  reset_aged := false;
  holdoff := HOLDOFF;
end;

invariant "occupancy within the buffer"
  occupancy() <= SLOTS;

invariant "no request outside the reorder buffer"
  forall slot : slot_t do forall lane : lane_t do
    (rays[slot][lane].busy & !rays[slot][lane].stale) ->
      (is_pending(slot, lane) & rob[slot].lane[lane].requested &
       rob[slot].serial = rays[slot][lane].serial)
  endforall endforall;

invariant "no request issued during the hold-off"
  (in_reset | holdoff > 0) ->
    forall slot : slot_t do forall lane : lane_t do
      !rays[slot][lane].busy | rays[slot][lane].stale
    endforall endforall;

liveness "everything drains"
  !in_reset & holdoff = 0 & occupancy() = 0 &
  forall slot : slot_t do forall lane : lane_t do !rays[slot][lane].busy endforall endforall;
