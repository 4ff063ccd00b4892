const
  LANES : 2;
  SLOTS : 4;
  FIFO_DEPTH : 3;
  STALL_LAG : 2;
  ROB_RESERVE : STALL_LAG;
  FIFO_RESERVE : STALL_LAG;
  OUTPUT_DEPTH : 2;
  LATENCY_MIN : 2;
  LATENCY_MAX : 3;
  HOLDOFF : 3;
  -- true lets the head slot retire in the cycle its last return is merged
  RETIRE_ON_MERGE : false;

type
  slot_t : 0..SLOTS - 1;
  lane_t : 0..LANES - 1;
  mask_t : 0..(1 << LANES) - 1;
  count_t : 0..2 * SLOTS - 1;
  value_t : 0..2 * SLOTS * LANES - 1;
  fill_t : 0..FIFO_DEPTH;
  depth_t : 0..FIFO_DEPTH - 1;
  age_t : 0..LATENCY_MAX - 1;
  holdoff_t : 0..HOLDOFF;
  output_fill_t : 0..OUTPUT_DEPTH;
  output_index_t : 0..OUTPUT_DEPTH - 1;

  -- offer 0 is an idle cycle, offer k a group with ray mask k - 1
  offer_t : 0..1 << LANES;

  -- return choice 0 is none, 1 to LATENCY_MAX the request of age
  -- choice - 1, then a copy of the return being merged, then a stray
  -- return to each lane of the head slot
  return_choice_t : 0..LATENCY_MAX + 1 + LANES;

  -- serial is the allocation count, a ghost one bit wider than the slot
  slot_record : record
    valid : boolean;
    serial : count_t;
    rayed : array [lane_t] of boolean;
    requested : array [lane_t] of boolean;
  end;

  queue_entry : record
    slot : slot_t;
    serial : count_t;
  end;

  lane_fifo : record
    count : fill_t;
    entry : array [depth_t] of queue_entry;
  end;

  request_register : record
    valid : boolean;
    slot : slot_t;
    lane : lane_t;
    serial : count_t;
  end;

  -- flight entries are indexed by age, since one request is taken per cycle
  flight_entry : record
    valid : boolean;
    slot : slot_t;
    lane : lane_t;
    serial : count_t;
    stale : boolean;
  end;

  return_register : record
    valid : boolean;
    slot : slot_t;
    lane : lane_t;
    visibility : value_t;
    serial : count_t;
    stale : boolean;
    stray : boolean;
  end;

  read_register : record
    valid : boolean;
    serial : count_t;
  end;

  output_register : record
    count : output_fill_t;
    serial : array [output_index_t] of count_t;
  end;

var
  records : array [slot_t] of slot_record;
  pending : array [slot_t] of array [lane_t] of boolean;
  ray_result : array [slot_t] of array [lane_t] of value_t;
  tail : count_t;
  head : count_t;
  fifo : array [lane_t] of lane_fifo;
  last_lane : lane_t;
  request : request_register;
  ret : return_register;
  read : read_register;
  output : output_register;
  condition : boolean;
  stall : boolean;
  holdoff : holdoff_t;
  flight : array [age_t] of flight_entry;
  retired : count_t;

function occupancy() : 0..SLOTS;
begin
  return (tail + 2 * SLOTS - head) % (2 * SLOTS);
end;

function lane_value(serial : count_t; lane : lane_t) : value_t;
begin
  return serial * LANES + lane;
end;

function ray_of(mask : mask_t; lane : lane_t) : boolean;
begin
  return ((mask >> lane) & 1) = 1;
end;

function return_allowed(choice : return_choice_t) : boolean;
begin
  if choice = 0 then
    return !flight[LATENCY_MAX - 1].valid;
  elsif choice <= LATENCY_MAX then
    return flight[choice - 1].valid & choice >= LATENCY_MIN &
           (choice = LATENCY_MAX | !flight[LATENCY_MAX - 1].valid);
  elsif flight[LATENCY_MAX - 1].valid | holdoff > 0 then
    return false;
  elsif choice = LATENCY_MAX + 1 then
    return ret.valid & !ret.stale & !ret.stray & pending[ret.slot][ret.lane];
  else
    return records[head % SLOTS].valid &
           !pending[head % SLOTS][choice - LATENCY_MAX - 2];
  end;
end;

procedure clear_fifo(lane : lane_t);
begin
  undefine fifo[lane];
  fifo[lane].count := 0;
end;

procedure clear_core();
begin
  for slot : slot_t do
    undefine records[slot];
    records[slot].valid := false;
    for lane : lane_t do
      pending[slot][lane] := false;
    end;
  end;
  undefine ray_result;
  tail := 0;
  head := 0;
  for lane : lane_t do
    clear_fifo(lane);
  end;
  -- lane 0 is served first after a reset
  last_lane := LANES - 1;
  undefine request;
  request.valid := false;
  undefine ret;
  ret.valid := false;
  undefine read;
  read.valid := false;
  undefine output;
  output.count := 0;
  condition := false;
  stall := false;
  retired := 0;
end;

-- port return of this cycle, already checked by return_allowed

procedure present_return(choice : return_choice_t; var port : return_register);
begin
  undefine port;
  port.valid := false;
  if choice = 0 then
    return;
  end;
  port.valid := true;
  port.stray := false;
  if choice <= LATENCY_MAX then
    port.slot := flight[choice - 1].slot;
    port.lane := flight[choice - 1].lane;
    port.stale := flight[choice - 1].stale;
    if !port.stale then
      port.serial := flight[choice - 1].serial;
      port.visibility := lane_value(port.serial, port.lane);
    end;
  elsif choice = LATENCY_MAX + 1 then
    port.slot := ret.slot;
    port.lane := ret.lane;
    port.stale := false;
    port.stray := true;
  else
    port.slot := head % SLOTS;
    port.lane := choice - LATENCY_MAX - 2;
    port.stale := false;
    port.stray := true;
  end;
end;

-- ray unit ages its requests and takes at most one new one

procedure advance_flight(choice : return_choice_t; accept : boolean; stale : boolean);
begin
  if choice >= 1 & choice <= LATENCY_MAX then
    undefine flight[choice - 1];
    flight[choice - 1].valid := false;
  end;
  assert !flight[LATENCY_MAX - 1].valid "ray unit missed its latency bound";
  for age := LATENCY_MAX - 1 to 1 by -1 do
    flight[age] := flight[age - 1];
  end;
  undefine flight[0];
  flight[0].valid := false;
  if accept then
    flight[0].valid := true;
    flight[0].slot := request.slot;
    flight[0].lane := request.lane;
    flight[0].serial := request.serial;
    flight[0].stale := false;
  end;
  if stale then
    for age : age_t do
      if flight[age].valid then
        flight[age].stale := true;
        undefine flight[age].serial;
      end;
    end;
  end;
end;

startstate "idle"
begin
  clear_core();
  holdoff := 0;
  for age : age_t do
    undefine flight[age];
    flight[age].valid := false;
  end;
end;

-- one clock cycle, every register updated at once

ruleset offer : offer_t; ray_ready : boolean; choice : return_choice_t; ret_ready : boolean do
  rule "clock"
    (stall -> offer = 0) & (ray_ready -> request.valid) &
    (output.count = 0 -> ret_ready) & return_allowed(choice)
  ==>
  var
    allocate : boolean;
    mask : mask_t;
    tail_slot : slot_t;
    head_slot : slot_t;
    merge : boolean;
    drop : boolean;
    head_ready : boolean;
    pop : boolean;
    start_read : boolean;
    accept : boolean;
    request_free : boolean;
    fifo_busy : boolean;
    pick : lane_t;
    pick_found : boolean;
    bypass : boolean;
    bypass_lane : lane_t;
    port : return_register;
    next_condition : boolean;
  begin
    -- collector
    allocate := offer > 0 & !stall;
    mask := 0;
    if allocate then
      mask := offer - 1;
    end;
    tail_slot := tail % SLOTS;
    head_slot := head % SLOTS;

    -- return register
    merge := ret.valid & pending[ret.slot][ret.lane];
    drop := ret.valid & !merge;

    -- retire
    head_ready := records[head_slot].valid;
    for lane : lane_t do
      if pending[head_slot][lane] &
         !(RETIRE_ON_MERGE & merge & ret.slot = head_slot & ret.lane = lane) then
        head_ready := false;
      end;
    end;
    pop := output.count > 0 & ret_ready;
    start_read := head_ready &
                  output.count + (read.valid ? 1 : 0) <= 1 + (pop ? 1 : 0);

    -- ray queue arbitration
    accept := request.valid & ray_ready;
    request_free := !request.valid | accept;
    fifo_busy := false;
    for lane : lane_t do
      if fifo[lane].count > 0 then
        fifo_busy := true;
      end;
    end;
    pick_found := false;
    pick := 0;
    if request_free & holdoff = 0 & fifo_busy then
      for step := 1 to LANES do
        if !pick_found & fifo[(last_lane + step) % LANES].count > 0 then
          pick := (last_lane + step) % LANES;
          pick_found := true;
        end;
      end;
    end;
    bypass := false;
    bypass_lane := 0;
    if request_free & holdoff = 0 & !fifo_busy & mask != 0 then
      for step := 1 to LANES do
        if !bypass & ray_of(mask, (last_lane + step) % LANES) then
          bypass := true;
          bypass_lane := (last_lane + step) % LANES;
        end;
      end;
    end;

    present_return(choice, port);
    next_condition := occupancy() + ROB_RESERVE >= SLOTS |
                      (output.count = OUTPUT_DEPTH & !ret_ready);
    for lane : lane_t do
      if fifo[lane].count + FIFO_RESERVE >= FIFO_DEPTH then
        next_condition := true;
      end;
    end;

    -- ray unit takes the request
    if accept then
      assert records[request.slot].valid & records[request.slot].serial = request.serial &
             pending[request.slot][request.lane] "request for a lane that is not pending";
      assert !records[request.slot].requested[request.lane] "lane requested twice";
      records[request.slot].requested[request.lane] := true;
    end;

    if allocate then
      assert !records[tail_slot].valid "allocation meets an occupied slot";
    end;

    -- output register
    if pop then
      assert output.serial[0] = retired "group retired out of order";
      retired := (retired + 1) % (2 * SLOTS);
      for index := 0 to OUTPUT_DEPTH - 2 do
        if index + 1 < output.count then
          output.serial[index] := output.serial[index + 1];
        else
          undefine output.serial[index];
        end;
      end;
      undefine output.serial[OUTPUT_DEPTH - 1];
      output.count := output.count - 1;
    end;
    if read.valid then
      assert output.count < OUTPUT_DEPTH "output register overflow";
      output.serial[output.count] := read.serial;
      output.count := output.count + 1;
    end;

    -- retire read, taken before this cycle's merge is written
    if start_read then
      for lane : lane_t do
        if records[head_slot].rayed[lane] then
          assert records[head_slot].requested[lane] "rayed lane retired without a request";
          assert !isundefined(ray_result[head_slot][lane]) &
                 ray_result[head_slot][lane] = lane_value(records[head_slot].serial, lane)
            "retire read misses a return";
        else
          assert !records[head_slot].requested[lane] "unrayed lane was requested";
        end;
      end;
      read.valid := true;
      read.serial := records[head_slot].serial;
    else
      undefine read;
      read.valid := false;
    end;

    -- merge or drop
    if merge then
      assert !ret.stray "stray return merged";
      assert !ret.stale "pre-reset return merged into a reallocated slot";
      assert records[ret.slot].valid & ret.serial = records[ret.slot].serial
        "return merged into another allocation";
      assert records[ret.slot].requested[ret.lane] "return merged before its request";
      pending[ret.slot][ret.lane] := false;
      ray_result[ret.slot][ret.lane] := ret.visibility;
    end;
    -- a drop sets STATUS[0]. The flag is left out of the state because
    -- nothing in the pipeline reads it, so only its set term is checked.
    if drop then
      assert !ret.stale "pre-reset return passed the hold-off";
      assert ret.stray "own return dropped";
    end;

    -- free the head slot
    if start_read then
      undefine records[head_slot];
      records[head_slot].valid := false;
      undefine ray_result[head_slot];
      head := (head + 1) % (2 * SLOTS);
    end;

    advance_flight(choice, accept, false);

    -- request register
    if pick_found then
      request.valid := true;
      request.slot := fifo[pick].entry[0].slot;
      request.lane := pick;
      request.serial := fifo[pick].entry[0].serial;
      last_lane := pick;
      for index := 0 to FIFO_DEPTH - 2 do
        fifo[pick].entry[index] := fifo[pick].entry[index + 1];
      end;
      undefine fifo[pick].entry[FIFO_DEPTH - 1];
      fifo[pick].count := fifo[pick].count - 1;
    elsif bypass then
      request.valid := true;
      request.slot := tail_slot;
      request.lane := bypass_lane;
      request.serial := tail;
      last_lane := bypass_lane;
    elsif request_free then
      undefine request;
      request.valid := false;
    end;

    -- allocation and ray queue pushes
    if allocate then
      records[tail_slot].valid := true;
      records[tail_slot].serial := tail;
      for lane : lane_t do
        records[tail_slot].rayed[lane] := ray_of(mask, lane);
        records[tail_slot].requested[lane] := false;
        pending[tail_slot][lane] := ray_of(mask, lane);
        if ray_of(mask, lane) & !(bypass & lane = bypass_lane) then
          assert fifo[lane].count + (pick_found & pick = lane ? 1 : 0) < FIFO_DEPTH
            "ray FIFO overflow";
          fifo[lane].entry[fifo[lane].count].slot := tail_slot;
          fifo[lane].entry[fifo[lane].count].serial := tail;
          fifo[lane].count := fifo[lane].count + 1;
        end;
      end;
      tail := (tail + 1) % (2 * SLOTS);
    end;

    -- return register, closed during the hold-off
    if holdoff = 0 then
      ret := port;
    else
      undefine ret;
      ret.valid := false;
    end;

    -- stall flags
    stall := condition;
    condition := next_condition;

    if holdoff > 0 then
      holdoff := holdoff - 1;
    end;
  end;
end;

-- a cycle with the synchronized core reset high. ray_req_valid is held low
-- and the ray unit, which is not reset, returns into nothing.

ruleset choice : return_choice_t do
  rule "reset"
    choice <= LATENCY_MAX & return_allowed(choice)
  ==>
  begin
    clear_core();
    holdoff := HOLDOFF;
    advance_flight(choice, false, true);
  end;
end;

invariant "pending lanes are rayed lanes of live slots"
  forall slot : slot_t do forall lane : lane_t do
    pending[slot][lane] -> (records[slot].valid & records[slot].rayed[lane])
  endforall endforall;

invariant "occupancy within the buffer"
  occupancy() <= SLOTS;

invariant "no request issued during the hold-off"
  holdoff > 0 -> !request.valid;

liveness "stall clears"
  !stall;

liveness "everything drains"
  holdoff = 0 & occupancy() = 0 & !request.valid & !ret.valid & !read.valid &
  output.count = 0 &
  forall lane : lane_t do fifo[lane].count = 0 endforall &
  forall age : age_t do !flight[age].valid endforall;
