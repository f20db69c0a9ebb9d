-- Luanda-PHE slice pipeline model

const
  LINES: 2;
  ENTRIES: 2;

  -- 0 is the design; seeded faults: 1 return request that ignores fills, 2 live compare skips
  -- DROPPED, 3 return request held for any waiting fill (ignores rd_next)
  FAULT: 0;

  -- 1 limits each cycle to one hint, demand or fill, with no snoops (used with three entries)
  SINGLE_INPUT: 0;

  -- 0 leaves out the drain check, which takes too long with three entries
  CHECK_DRAIN: 1;

  -- 1 grants each early read as soon as the top may (used with three entries)
  PROMPT_GRANT: 0;

type
  Line: 0..LINES-1;
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  LineInput: 0..LINES;
  EntryInput: 0..ENTRIES;
  GrantAge: 0..2;

  EntryState: enum { FREE, WAIT, FILLED, DEMANDED, RETURNING, DROPPED };
  ReadState: enum { READ_NONE, READ_QUEUED, READ_BUS, READ_OUT, READ_ARRIVED };
  HoldState: enum { HOLD_EMPTY, HOLD_WAITING, HOLD_BEAT0, HOLD_BEAT1 };

  Entry: record
    state: EntryState;
    read: ReadState;
    line: Line;
    line_written: boolean;
    tracker_written: boolean;
  end;

var
  entry: array [EntryIndex] of Entry;

  -- slice input registers
  hint_valid: boolean;
  hint_line: Line;
  demand_valid: boolean;
  demand_line: Line;
  snoop_valid: boolean;
  snoop_line: Line;
  fill_valid: boolean;
  fill_entry: EntryIndex;

  -- rd_next, read data arrives in the next cycle (kept only while the slice looks at it)
  fill_next: boolean;

  -- hint pipeline and history row
  allocate_valid: boolean;
  allocate_line: Line;
  allocate_repeat: boolean;
  history_valid: boolean;
  history_line: Line;

  -- tracker macro write buffer
  buffer_valid: boolean;
  buffer_entry: EntryIndex;

  -- launcher queue and request bus
  launch: array [EntryIndex] of EntryIndex;
  launch_count: EntryCount;
  bus_valid: boolean;
  bus_entry: EntryIndex;
  request_before: boolean;
  request_more_before: boolean;
  granted_before: boolean;

  -- return queue, line read, macro output, line hold
  return_queue: array [EntryIndex] of EntryIndex;
  return_count: EntryCount;
  read_valid: boolean;
  read_entry: EntryIndex;
  output_valid: boolean;
  output_entry: EntryIndex;
  hold: HoldState;
  hold_entry: EntryIndex;
  return_request: boolean;
  return_request_before: boolean;
  grant_age: GrantAge;

  -- returns owed to demands that hit
  returns_owed: EntryCount;

-- Helpers

function match_count(l: Line): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for e: EntryIndex do
    if entry[e].state != FREE & entry[e].line = l then
      count := count + 1;
    end;
  end;
  return count;
end;

function live_compare(l: Line): boolean;
begin
  return exists e: EntryIndex do
    entry[e].state != FREE
    & entry[e].line = l
    & (FAULT != 2 | entry[e].state != DROPPED)
  end;
end;

function hit_count(): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for e: EntryIndex do
    if entry[e].state = DEMANDED | entry[e].state = RETURNING then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure free_entry(e: EntryIndex);
begin
  assert entry[e].read = READ_NONE "entry freed while its read is out";
  entry[e].state := FREE;
  undefine entry[e].line;
  undefine entry[e].line_written;
  undefine entry[e].tracker_written;
end;

procedure push_return(e: EntryIndex);
begin
  assert return_count < ENTRIES "return queue overflow";
  return_queue[return_count] := e;
  return_count := return_count + 1;
end;

procedure pop_return();
begin
  for i: EntryIndex do
    if i + 1 < return_count then
      return_queue[i] := return_queue[i + 1];
    end;
  end;
  return_count := return_count - 1;
  undefine return_queue[return_count];
end;

procedure pop_launch();
begin
  for i: EntryIndex do
    if i + 1 < launch_count then
      launch[i] := launch[i + 1];
    end;
  end;
  launch_count := launch_count - 1;
  undefine launch[launch_count];
end;

-- One clock cycle of the slice

procedure cycle(hint_in: LineInput; demand_in: LineInput; snoop_in: LineInput;
                fill_in: EntryInput; next_in: boolean;
                request_grant: boolean; return_grant: boolean);
var fill_stays: boolean;
var read_stalled: boolean;
var tracker_port_busy: boolean;
var buffer_draining: boolean;
var row_valid: boolean;
var row_line: Line;
var repeat: boolean;
var chosen: EntryIndex;
var found: boolean;
var hit: boolean;
var allocated: boolean;
var line_ready: boolean;
var launch_before: EntryCount;
var new_read: boolean;
var f: EntryIndex;
begin
  launch_before := launch_count;

  -- decide the macro port
  fill_stays := fill_valid & read_valid & fill_in = 0;
  read_stalled := fill_valid & read_valid & fill_in != 0;
  if read_valid & !read_stalled then
    assert return_request "return request late for a line read";
  end;

  -- match snoop first
  if snoop_valid then
    assert match_count(snoop_line) <= 1 "snoop hit vector not one-hot";
    for e: EntryIndex do
      if entry[e].state != FREE & entry[e].line = snoop_line then
        switch entry[e].state
        case WAIT:
          entry[e].state := DROPPED;
        case FILLED:
          free_entry(e);
        else
        end;
      end;
    end;
  end;

  -- then the demand
  if demand_valid then
    assert match_count(demand_line) <= 1 "demand hit vector not one-hot";
    hit := false;
    for e: EntryIndex do
      if entry[e].state != FREE & entry[e].line = demand_line then
        if entry[e].state = WAIT then
          entry[e].state := DEMANDED;
          hit := true;
        elsif entry[e].state = FILLED then
          entry[e].state := RETURNING;
          push_return(e);
          hit := true;
        end;
      end;
    end;
    if hit then
      returns_owed := returns_owed + 1;
    end;
  end;

  -- then read data from the input register
  if fill_valid then
    f := fill_entry;
    assert entry[f].read = READ_ARRIVED "fill for an entry without a read";
    if !fill_stays then
      entry[f].read := READ_NONE;
      if entry[f].state = WAIT | entry[f].state = DEMANDED then
        entry[f].line_written := true;
      end;
      switch entry[f].state
      case WAIT:
        entry[f].state := FILLED;
      case DEMANDED:
        entry[f].state := RETURNING;
        push_return(f);
      case DROPPED:
        free_entry(f);
      else
        error "fill for an entry that is not waiting";
      end;
    end;
  end;

  -- capture new read data
  if !fill_stays then
    fill_valid := false;
    undefine fill_entry;
  end;
  if fill_in != 0 then
    assert !fill_valid "read data input register overrun";
    f := fill_in - 1;
    assert entry[f].read = READ_OUT "read data for an entry without a read out";
    entry[f].read := READ_ARRIVED;
    fill_valid := true;
    fill_entry := f;
  end;

  -- send beats of the held line
  if hold = HOLD_BEAT1 then
    assert entry[hold_entry].state = RETURNING "line returned for an entry not returning";
    free_entry(hold_entry);
    returns_owed := returns_owed - 1;
    hold := HOLD_EMPTY;
    undefine hold_entry;
  elsif hold = HOLD_BEAT0 then
    hold := HOLD_BEAT1;
  end;

  -- return grant
  if return_grant then
    grant_age := 0;
    if hold = HOLD_WAITING then
      hold := HOLD_BEAT0;
    else
      assert hold = HOLD_EMPTY & output_valid "return grant without a line ready";
    end;
  elsif grant_age < 2 then
    grant_age := grant_age + 1;
  end;

  -- macro output into the line hold
  if output_valid then
    assert hold = HOLD_EMPTY "line hold overrun";
    hold_entry := output_entry;
    if return_grant then
      hold := HOLD_BEAT0;
    else
      hold := HOLD_WAITING;
    end;
  end;
  output_valid := false;
  undefine output_entry;

  -- line and tracker macro read
  tracker_port_busy := read_valid;
  if read_valid & !read_stalled then
    f := read_entry;
    assert entry[f].state = RETURNING "line read for an entry not returning";
    assert entry[f].line_written "line read before its fill was written";
    assert entry[f].tracker_written | (buffer_valid & buffer_entry = f) "tracker row read before it was written";
    output_valid := true;
    output_entry := f;
    read_valid := false;
    undefine read_entry;
  end;

  -- start the next line read
  new_read := !read_valid
              & !output_valid
              & return_count > 0
              & (hold = HOLD_EMPTY | hold = HOLD_BEAT0 | hold = HOLD_BEAT1);
  if new_read then
    read_valid := true;
    read_entry := return_queue[0];
    pop_return();
  end;

  -- tracker write buffer drains when the read leaves the port
  buffer_draining := buffer_valid & !tracker_port_busy;
  if buffer_draining then
    entry[buffer_entry].tracker_written := true;
    buffer_valid := false;
    undefine buffer_entry;
  end;

  -- early read bus and grant
  if bus_valid then
    entry[bus_entry].read := READ_OUT;
  end;
  bus_valid := request_grant;
  undefine bus_entry;
  if request_grant then
    assert launch_count > 0 "request grant with an empty launcher";
    bus_entry := launch[0];
    entry[launch[0]].read := READ_BUS;
    pop_launch();
  end;

  -- hint compare and allocation
  if allocate_valid & !allocate_repeat then
    if !live_compare(allocate_line) then
      found := false;
      for e: EntryIndex do
        if !found & entry[e].state = FREE then
          chosen := e;
          found := true;
        end;
      end;
      allocated := false;
      if found then
        if !tracker_port_busy & !buffer_draining then
          allocated := true;
        elsif !buffer_valid then
          buffer_valid := true;
          buffer_entry := chosen;
          allocated := true;
        end;
      end;
      if allocated then
        assert entry[chosen].read = READ_NONE "entry reused while its read is out";
        entry[chosen].state := WAIT;
        entry[chosen].line := allocate_line;
        entry[chosen].line_written := false;
        entry[chosen].tracker_written := !tracker_port_busy & !buffer_draining;
        entry[chosen].read := READ_QUEUED;
        assert launch_count < ENTRIES "launcher overflow";
        launch[launch_count] := chosen;
        launch_count := launch_count + 1;
      end;
    end;
  end;

  -- history lookup with bypass of the pending write
  if allocate_valid & !allocate_repeat then
    history_valid := true;
    history_line := allocate_line;
  end;
  allocate_valid := hint_valid;
  if hint_valid then
    allocate_line := hint_line;
    allocate_repeat := history_valid & history_line = hint_line;
  else
    undefine allocate_line;
    undefine allocate_repeat;
  end;

  -- slice input registers
  hint_valid := hint_in != 0;
  demand_valid := demand_in != 0;
  snoop_valid := snoop_in != 0;
  undefine hint_line;
  undefine demand_line;
  undefine snoop_line;
  if hint_in != 0 then
    hint_line := hint_in - 1;
  end;
  if demand_in != 0 then
    demand_line := demand_in - 1;
  end;
  if snoop_in != 0 then
    snoop_line := snoop_in - 1;
  end;

  -- registered requests to the top
  request_before := launch_before > 0;
  request_more_before := launch_before >= 2;
  granted_before := request_grant;
  line_ready := output_valid | hold = HOLD_WAITING;
  return_request_before := return_request;
  return_request := line_ready | (read_valid & (FAULT = 1 | !(fill_valid & (FAULT = 3 | next_in))));

  -- rd_next matters only with a fill waiting for a line read
  if read_valid & fill_valid then
    fill_next := next_in;
  else
    undefine fill_next;
  end;
end;

-- Inputs of one cycle

ruleset hint_in: LineInput; demand_in: LineInput; snoop_in: LineInput;
        fill_in: EntryInput; next_in: boolean;
        request_grant: boolean; return_grant: boolean do
  rule "clock"
    (isundefined(fill_next)
     ? fill_in = 0 | entry[fill_in - 1].read = READ_OUT
     : (fill_next ? fill_in != 0 & entry[fill_in - 1].read = READ_OUT : fill_in = 0))
    -- rd_next is offered only where the slice can look at it in the next cycle
    & (!next_in
       | (fill_in != 0
          & (fill_valid | (!read_valid & (return_count > 0 | demand_valid)))
          & (bus_valid | exists e: EntryIndex do entry[e].read = READ_OUT & fill_in != e + 1 end)))
    & (SINGLE_INPUT = 0
       | (snoop_in = 0
          & (hint_in != 0 ? 1 : 0) + (demand_in != 0 ? 1 : 0) + (fill_in != 0 ? 1 : 0) <= 1))
    & (!request_grant | (request_before & (!granted_before | request_more_before)))
    & (PROMPT_GRANT = 0 | request_grant = (request_before & (!granted_before | request_more_before)))
    & (!return_grant | (return_request_before & grant_age = 2))
  ==>
  begin
    cycle(hint_in, demand_in, snoop_in, fill_in, next_in, request_grant, return_grant);
  end;
end;

startstate
begin
  for e: EntryIndex do
    entry[e].read := READ_NONE;
    free_entry(e);
    undefine launch[e];
    undefine return_queue[e];
  end;
  hint_valid := false;
  demand_valid := false;
  snoop_valid := false;
  fill_valid := false;
  undefine fill_next;
  allocate_valid := false;
  history_valid := false;
  buffer_valid := false;
  launch_count := 0;
  bus_valid := false;
  request_before := false;
  request_more_before := false;
  granted_before := false;
  return_count := 0;
  read_valid := false;
  output_valid := false;
  hold := HOLD_EMPTY;
  return_request := false;
  return_request_before := false;
  grant_age := 2;
  returns_owed := 0;
end;

-- Properties

invariant "hit vectors one-hot"
  forall l: Line do match_count(l) <= 1 end;

invariant "read out only for a live entry"
  forall e: EntryIndex do
    entry[e].read = READ_NONE
    | entry[e].state = WAIT
    | entry[e].state = DEMANDED
    | entry[e].state = DROPPED
  end;

invariant "one return per hit"
  returns_owed = hit_count();

liveness "slice drains"
  CHECK_DRAIN = 0
  | !hint_valid & !demand_valid & !snoop_valid & !fill_valid & !allocate_valid
  & !buffer_valid & !bus_valid & launch_count = 0 & return_count = 0
  & !read_valid & !output_valid & hold = HOLD_EMPTY & returns_owed = 0
  & forall e: EntryIndex do entry[e].state = FREE end;
