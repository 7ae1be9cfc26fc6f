const
  LANES: 2;
  PTR_BITS: 4;
  DEPTH: 8;
  WINDOW: 3;
  MAX_SKEW: 1;
  FRAME: 9;
  TAGS: 18;
  MIN_LANE_RESET: 2;
  WINDOWED: true;
  EXTRA_STAGE: true;
  DRAIN_WHILE_ABSENT: true;
  LANE_RESETS: true;
  LEADING_LANE_RESETS: true;
  NESTED_LANE_RESETS: true;
  SINGLE_LANE_RESET: false;
  FULL_JUMP_ONLY: false;
  RESET_WHEN_ALIGNED: false;
  CORE_RESETS: true;
  RESYNC_REQUESTS: true;
  PROGRESS: true;

type
  lane_t: 0..LANES-1;
  ptr_t: 0..2*DEPTH-1;
  entry_t: 0..DEPTH-1;
  tag_t: 0..TAGS-1;
  skew_t: 0..MAX_SKEW;
  edges_t: 0..3;
  length_t: 0..MIN_LANE_RESET;
  mask_t: 0..2*DEPTH-1;
  buffer_t: array [entry_t] of tag_t;

var
  -- stimulus and clocking
  next_tag: array [lane_t] of tag_t;
  turn: lane_t;
  edges_since: array [lane_t] of edges_t;
  short_gap: array [lane_t] of boolean;
  quiet: boolean;

  -- raw reset ports, true while asserted
  core_reset_port: boolean;
  lane_reset_port: array [lane_t] of boolean;
  lane_reset_length: array [lane_t] of length_t;
  lane_reset_spent: boolean;

  -- what the first synchronizer stage of the core will capture at its next edge
  core_release_seen: boolean;
  lane_present_seen: array [lane_t] of boolean;
  write_seen: array [lane_t] of mask_t;
  write_moved: array [lane_t] of mask_t;

  -- reset input of the lane synchronizer moved since the last lane edge
  lane_side_reset_moved: array [lane_t] of boolean;

  -- lane domain
  lane_reset_sync: array [lane_t] of array [0..1] of boolean;
  write_pointer: array [lane_t] of ptr_t;
  storage: array [lane_t] of buffer_t;

  -- core domain
  core_reset_sync: array [0..1] of boolean;
  lane_present_sync: array [lane_t] of array [0..1] of boolean;
  write_sync: array [lane_t] of array [0..1] of mask_t;
  write_binary: array [lane_t] of ptr_t;
  read_pointer: array [lane_t] of ptr_t;
  hold: array [lane_t] of boolean;
  window_open: boolean;
  window_lane: lane_t;
  aligned: boolean;
  release_busy: boolean;
  resync_request: boolean;
  resync_armed: boolean;

  -- checker state
  last_tag: array [lane_t] of tag_t;

function gray(value: ptr_t): mask_t;
begin
  return value ^ (value >> 1);
end;

function binary(code: mask_t): ptr_t;
var result: ptr_t;
begin
  result := code;
  for shift: 1 .. PTR_BITS-1 do
    result := result ^ (code >> shift);
  end;
  return result;
end;

function bit(value: mask_t; position: 0..PTR_BITS-1): 0..1;
begin
  return (value >> position) % 2;
end;

function within(choice: mask_t; moved: mask_t): boolean;
begin
  for position: 0 .. PTR_BITS-1 do
    if bit(moved, position) = 0 & bit(choice, position) = 1 then
      return false;
    end;
  end;
  return true;
end;

function merge(first: mask_t; second: mask_t): mask_t;
var result: mask_t;
begin
  result := 0;
  for position: 0 .. PTR_BITS-1 do
    if bit(first, position) = 1 | bit(second, position) = 1 then
      result := result + (1 << position);
    end;
  end;
  return result;
end;

function sample(source: boolean; moved: boolean; choice: boolean): boolean;
begin
  if moved then
    return choice;
  end;
  return source;
end;

function is_marker(tag: tag_t): boolean;
begin
  return tag % FRAME = 0;
end;

function lane_side_reset(lane: lane_t): boolean;
begin
  return core_reset_port | lane_reset_port[lane];
end;

function resettable(lane: lane_t): boolean;
begin
  return LANE_RESETS & (lane = 1 | LEADING_LANE_RESETS);
end;

function occupancy(lane: lane_t): ptr_t;
var written: ptr_t;
begin
  if EXTRA_STAGE then
    written := write_binary[lane];
  else
    written := binary(write_sync[lane][1]);
  end;
  return (written + 2*DEPTH - read_pointer[lane]) % (2*DEPTH);
end;

procedure move_read_pointer(lane: lane_t; value: ptr_t);
begin
  read_pointer[lane] := value;
end;

function head(lane: lane_t): tag_t;
var entry: entry_t;
begin
  entry := read_pointer[lane] % DEPTH;
  assert !isundefined(storage[lane][entry]) "entry read before it was written";
  return storage[lane][entry];
end;

procedure consume(lane: lane_t);
var entry: entry_t;
begin
  entry := read_pointer[lane] % DEPTH;
  assert !isundefined(storage[lane][entry]) "entry read before it was written";
  if !isundefined(last_tag[lane]) then
    assert storage[lane][entry] = (last_tag[lane] + 1) % TAGS "words leave a lane out of order";
  end;
  last_tag[lane] := storage[lane][entry];
  undefine storage[lane][entry];
  move_read_pointer(lane, (read_pointer[lane] + 1) % (2*DEPTH));
end;

-- tags are kept below FRAME on lane 0
-- shifting every tag by one multiframe changes neither markers nor pairing, so the two phases are one state
procedure shift_tags();
begin
  for lane: lane_t do
    next_tag[lane] := (next_tag[lane] + TAGS - FRAME) % TAGS;
    if !isundefined(last_tag[lane]) then
      last_tag[lane] := (last_tag[lane] + TAGS - FRAME) % TAGS;
    end;
    for entry: entry_t do
      if !isundefined(storage[lane][entry]) then
        storage[lane][entry] := (storage[lane][entry] + TAGS - FRAME) % TAGS;
      end;
    end;
  end;
end;

-- a settled lane has no reset in flight on either side, and its write pointer moves by one Gray bit at a time
function settled(lane: lane_t): boolean;
begin
  return !resettable(lane)
    | !core_reset_port & !lane_reset_port[lane] & lane_present_seen[lane]
      & lane_present_sync[lane][0] & lane_present_sync[lane][1]
      & lane_reset_sync[lane][0] & lane_reset_sync[lane][1] & !lane_side_reset_moved[lane];
end;

procedure shift_lane(lane: lane_t; offset: ptr_t);
var moved: buffer_t;
begin
  write_pointer[lane] := (write_pointer[lane] + 2*DEPTH - offset) % (2*DEPTH);
  write_binary[lane] := (write_binary[lane] + 2*DEPTH - offset) % (2*DEPTH);
  read_pointer[lane] := (read_pointer[lane] + 2*DEPTH - offset) % (2*DEPTH);
  for stage: 0..1 do
    write_sync[lane][stage] := gray((binary(write_sync[lane][stage]) + 2*DEPTH - offset) % (2*DEPTH));
  end;
  write_seen[lane] := gray((binary(write_seen[lane]) + 2*DEPTH - offset) % (2*DEPTH));
  if write_moved[lane] != 0 then
    write_moved[lane] := gray(write_pointer[lane]) ^ gray((write_pointer[lane] + 2*DEPTH - 1) % (2*DEPTH));
  end;
  for entry: entry_t do
    if isundefined(storage[lane][(entry + offset) % DEPTH]) then
      undefine moved[entry];
    else
      moved[entry] := storage[lane][(entry + offset) % DEPTH];
    end;
  end;
  storage[lane] := moved;
end;

procedure clear_hunt();
begin
  for lane: lane_t do
    hold[lane] := false;
  end;
  window_open := false;
  undefine window_lane;
  aligned := false;
  release_busy := false;
  resync_request := false;
end;

procedure reset_lane_side(lane: lane_t);
begin
  if resettable(lane) then
    write_moved[lane] := merge(write_moved[lane], gray(write_pointer[lane]));
  end;
  write_pointer[lane] := 0;
  lane_reset_sync[lane][0] := false;
  lane_reset_sync[lane][1] := false;
end;

-- entries written since the lane side left reset stay live
procedure abandon(lane: lane_t);
begin
  for entry: entry_t do
    if entry >= write_pointer[lane] then
      undefine storage[lane][entry];
    end;
  end;
  undefine last_tag[lane];
end;

procedure reset_core();
begin
  core_reset_sync[0] := false;
  core_reset_sync[1] := false;
  for lane: lane_t do
    lane_present_sync[lane][0] := false;
    lane_present_sync[lane][1] := false;
    write_sync[lane][0] := 0;
    write_sync[lane][1] := 0;
    write_binary[lane] := 0;
    move_read_pointer(lane, 0);
    abandon(lane);
  end;
  clear_hunt();
end;

-- start in core reset at a free marker phase, skew and clock order
ruleset phase: 0..FRAME-1; skew: skew_t; first: lane_t; waited: edges_t do
startstate "power up"
  next_tag[0] := phase;
  next_tag[1] := (phase + TAGS - skew) % TAGS;
  turn := first;
  edges_since[first] := waited;
  edges_since[1 - first] := 0;
  for lane: lane_t do
    short_gap[lane] := false;
  end;
  quiet := false;
  core_reset_port := true;
  core_release_seen := false;
  lane_reset_spent := false;
  for lane: lane_t do
    lane_reset_port[lane] := false;
    lane_reset_length[lane] := 0;
    lane_present_seen[lane] := true;
    write_seen[lane] := 0;
    lane_side_reset_moved[lane] := false;
    write_moved[lane] := 0;
    write_pointer[lane] := 0;
    read_pointer[lane] := 0;
    reset_lane_side(lane);
  end;
  reset_core();
  resync_armed := true;
  for lane: lane_t do
    write_moved[lane] := 0;
  end;
endstartstate;
endruleset;

-- lane clock edge
-- two short gaps in a row are not allowed, because a lane word every two core edges leaves the release no time to drain a backlog
ruleset lane: lane_t; release_choice: boolean; late: boolean do
rule "lane edge"
  turn = lane & edges_since[lane] >= 2 & (edges_since[lane] = 3 | !short_gap[lane])
  & (release_choice = false | lane_side_reset_moved[lane])
  & (late = false | lane_reset_sync[lane][1] & !lane_side_reset(lane))
==>
var running: boolean; entry: entry_t; old_code: mask_t;
begin
  running := lane_reset_sync[lane][1];
  if !lane_side_reset(lane) then
    if running then
      entry := write_pointer[lane] % DEPTH;
      assert isundefined(storage[lane][entry]) "entry overwritten before it was read";
      storage[lane][entry] := next_tag[lane];
      old_code := gray(write_pointer[lane]);
      write_pointer[lane] := (write_pointer[lane] + 1) % (2*DEPTH);
      if resettable(lane) then
        write_moved[lane] := merge(write_moved[lane], old_code ^ gray(write_pointer[lane]));
      end;
      if !late then
        write_seen[lane] := gray(write_pointer[lane]);
      end;
    end;
    lane_reset_sync[lane][1] := lane_reset_sync[lane][0];
    lane_reset_sync[lane][0] := sample(true, lane_side_reset_moved[lane], release_choice);
  end;
  next_tag[lane] := (next_tag[lane] + 1) % TAGS;
  short_gap[lane] := edges_since[lane] = 2;
  if next_tag[0] = FRAME then
    shift_tags();
  end;
  edges_since[lane] := 0;
  turn := 1 - lane;
  lane_side_reset_moved[lane] := false;
end;
endruleset;

-- core clock edge
rule "core edge"
  edges_since[turn] < 3
==>
var absent: array [lane_t] of boolean;
    count: array [lane_t] of ptr_t;
    next_code: array [lane_t] of mask_t;
    next_present: array [lane_t] of boolean;
    was_held: array [lane_t] of boolean;
    any_absent: boolean;
    new_holder: boolean;
    holder: lane_t;
begin
  for lane: lane_t do
    next_code[lane] := write_seen[lane];
    next_present[lane] := lane_present_seen[lane];
  end;

  if core_reset_port then
    -- held in reset
  elsif !core_reset_sync[1] then
    core_reset_sync[1] := core_reset_sync[0];
    core_reset_sync[0] := core_release_seen;
  else
    any_absent := false;
    for lane: lane_t do
      absent[lane] := !lane_present_sync[lane][1];
      any_absent := any_absent | absent[lane];
      count[lane] := occupancy(lane);
      if !absent[lane] then
        assert count[lane] <= DEPTH "core sees more words than the buffer holds";
      end;
      was_held[lane] := hold[lane];
    end;

    -- group release and marker hunt
    if resync_request then
      clear_hunt();
    elsif any_absent then
      clear_hunt();
      if DRAIN_WHILE_ABSENT then
        for lane: lane_t do
          if !absent[lane] & count[lane] >= 1 then
            consume(lane);
          end;
        end;
      end;
    elsif aligned then
      if release_busy then
        release_busy := false;
      elsif count[0] >= 1 & count[1] >= 1 then
        assert head(0) = head(1) "group mixes sample indices";
        if is_marker(head(0)) != is_marker(head(1)) then
          clear_hunt();
        else
          release_busy := true;
          resync_armed := true;
        end;
        consume(0);
        consume(1);
      end;
    elsif was_held[0] & was_held[1] then
      aligned := true;
      window_open := false;
      undefine window_lane;
    elsif WINDOWED & window_open & count[window_lane] >= WINDOW + 1 then
      for lane: lane_t do
        if was_held[lane] then
          consume(lane);
        end;
        hold[lane] := false;
      end;
      window_open := false;
      undefine window_lane;
    else
      new_holder := false;
      for lane: lane_t do
        if !was_held[lane] & count[lane] >= 1 then
          if is_marker(head(lane)) then
            hold[lane] := true;
            if !new_holder then
              holder := lane;
            end;
            new_holder := true;
          else
            consume(lane);
          end;
        end;
      end;
      if new_holder & !window_open then
        window_open := true;
        window_lane := holder;
      end;
    end;

    -- lane reset seen by the core
    for lane: lane_t do
      if absent[lane] then
        write_sync[lane][0] := 0;
        write_sync[lane][1] := 0;
        write_binary[lane] := 0;
        move_read_pointer(lane, 0);
        abandon(lane);
      else
        write_binary[lane] := binary(write_sync[lane][1]);
        write_sync[lane][1] := write_sync[lane][0];
        write_sync[lane][0] := next_code[lane];
      end;
      lane_present_sync[lane][1] := lane_present_sync[lane][0];
      lane_present_sync[lane][0] := next_present[lane];
    end;
  end;

  for lane: lane_t do
    if edges_since[lane] < 3 then
      edges_since[lane] := edges_since[lane] + 1;
    end;
    if lane_reset_port[lane] & lane_reset_length[lane] < MIN_LANE_RESET then
      lane_reset_length[lane] := lane_reset_length[lane] + 1;
    end;
    write_moved[lane] := 0;
    write_seen[lane] := gray(write_pointer[lane]);
    lane_present_seen[lane] := !lane_reset_port[lane];
    if read_pointer[lane] != 0 & settled(lane) then
      shift_lane(lane, read_pointer[lane]);
    end;
  end;
  core_release_seen := !core_reset_port;
end;

-- reset ports
-- the core synchronizers are held in reset until the release, so what they would capture now is never used
rule "core reset asserted"
  CORE_RESETS & !core_reset_port & !quiet
==>
begin
  core_reset_port := true;
  for lane: lane_t do
    if !lane_reset_port[lane] then
      lane_side_reset_moved[lane] := true;
      reset_lane_side(lane);
    end;
  end;
  for lane: lane_t do
    write_seen[lane] := 0;
  end;
  reset_core();
end;

ruleset choice: boolean do
rule "core reset released"
  core_reset_port
==>
begin
  core_reset_port := false;
  core_release_seen := choice;
  for lane: lane_t do
    if !lane_reset_port[lane] then
      lane_side_reset_moved[lane] := true;
    end;
  end;
end;
endruleset;

-- a settled lane is kept relative to its read pointer, so the absolute pointer is chosen freely when its reset is asserted
-- this allows more reset jumps than a run can reach, never fewer
-- FULL_JUMP_ONLY keeps the one pointer whose Gray code has every bit set, so the jump to zero can be captured as any code
function moved_before_reset(lane: lane_t; offset: ptr_t): mask_t;
var written: ptr_t;
begin
  if !settled(lane) then
    return merge(write_moved[lane], gray(write_pointer[lane]));
  end;
  written := (write_pointer[lane] + offset) % (2*DEPTH);
  if write_moved[lane] = 0 then
    return gray(written);
  end;
  return merge(gray(written) ^ gray((written + 2*DEPTH - 1) % (2*DEPTH)), gray(written));
end;

ruleset lane: lane_t; present: boolean; choice: mask_t; offset: ptr_t do
rule "lane reset asserted"
  LANE_RESETS & (lane = 1 | LEADING_LANE_RESETS) & !quiet & !lane_reset_port[lane]
  & !(SINGLE_LANE_RESET & lane_reset_spent)
  & (!RESET_WHEN_ALIGNED | aligned)
  & (offset = 0 | settled(lane))
  & (!FULL_JUMP_ONLY | !settled(lane) | (write_pointer[lane] + offset) % (2*DEPTH) = binary(2*DEPTH-1))
  & (NESTED_LANE_RESETS | settled(lane))
  & (core_reset_port & choice = 0
     | !core_reset_port & within(choice, moved_before_reset(lane, offset)))
==>
begin
  if offset != 0 then
    shift_lane(lane, 2*DEPTH - offset);
  end;
  lane_reset_port[lane] := true;
  lane_reset_length[lane] := 0;
  lane_reset_spent := true;
  lane_present_seen[lane] := present;
  if !core_reset_port then
    lane_side_reset_moved[lane] := true;
    reset_lane_side(lane);
    write_seen[lane] := choice;
  end;
end;
endruleset;

ruleset lane: lane_t; present: boolean do
rule "lane reset released"
  lane_reset_port[lane] & lane_reset_length[lane] >= MIN_LANE_RESET
==>
begin
  lane_reset_port[lane] := false;
  lane_reset_length[lane] := 0;
  lane_present_seen[lane] := present;
  if !core_reset_port then
    lane_side_reset_moved[lane] := true;
  end;
end;
endruleset;

-- a further request waits for a released group, because requests closer than one hunt keep the buffers from draining
rule "resync request"
  RESYNC_REQUESTS & !resync_request & resync_armed & !quiet & core_reset_sync[1]
==>
begin
  resync_request := true;
  resync_armed := false;
end;

-- no further reset is asserted from here on
-- without the progress check this only removes successors, so the safety runs leave it out
rule "lanes behave"
  PROGRESS & !quiet
==>
begin
  quiet := true;
end;

liveness "hunt completes and a group is released"
  !PROGRESS | quiet & release_busy;
