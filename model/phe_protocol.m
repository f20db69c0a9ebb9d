-- Luanda-PHE message model

const
  LINES: 2;
  CONTESTED_LINES: 1;
  ENTRIES: 2;
  CORES: 2;
  QUEUE_DEPTH: 2;
  MAX_VERSION: 2;

  -- 0 is the design; seeded faults: 1 rule H removed, 2 demand passes snoop, 3 no stale flag
  FAULT: 0;

type
  Line: 0..LINES-1;
  ContestedLine: 0..CONTESTED_LINES-1;
  EntryIndex: 0..ENTRIES-1;
  Core: 0..CORES-1;
  Version: 0..MAX_VERSION;
  Owner: 0..CORES;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;

  EntryState: enum { FREE, WAIT, FILLED, DEMANDED, RETURNING, DROPPED };
  ReadState: enum { READ_NONE, READ_OUT, READ_DONE };
  CoreState: enum { CORE_INVALID, CORE_MODIFIED };
  HomeState: enum { HOME_IDLE, HOME_DEMAND, HOME_RETURN, HOME_MEMORY, HOME_GRANT };
  MessageKind: enum { DEMAND, SNOOP };

  Entry: record
    state: EntryState;
    line: Line;
    version: Version;
    owner: Owner;
    error_flag: boolean;
    stale: boolean;
    core: Core;
    read: ReadState;
    read_version: Version;
    read_owner: Owner;
    read_error: boolean;
  end;

  Message: record
    kind: MessageKind;
    line: Line;
    core: Core;
    writeback: boolean;
    version: Version;
  end;

  Home: record
    state: HomeState;
    core: Core;
    recalled: boolean;
  end;

var
  entry: array [EntryIndex] of Entry;
  queue: array [QueueIndex] of Message;
  queue_count: QueueCount;
  hint: array [Line] of boolean;
  core: array [Core] of array [Line] of CoreState;
  home: array [Line] of Home;
  snoop_owed: array [Line] of boolean;
  snoop_writeback: array [Line] of boolean;
  write_pending: array [Line] of boolean;
  memory: array [Line] of Version;
  directory: array [Line] of Owner;
  snooped: array [Line] of Version;

-- Entry helpers

procedure clear_entry(e: EntryIndex);
begin
  assert entry[e].read = READ_NONE "entry freed while its read is out";
  entry[e].state := FREE;
  undefine entry[e].line;
  undefine entry[e].version;
  undefine entry[e].owner;
  undefine entry[e].error_flag;
  undefine entry[e].stale;
  undefine entry[e].core;
  undefine entry[e].read_version;
  undefine entry[e].read_owner;
  undefine entry[e].read_error;
end;

function live_match(l: Line): boolean;
begin
  return exists e: EntryIndex do entry[e].state != FREE & entry[e].line = l end;
end;

function match_count(l: Line): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryIndex do
    if entry[e].state != FREE & entry[e].line = l then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure push(kind: MessageKind; l: Line; c: Core; writeback: boolean; version: Version);
begin
  assert queue_count < QUEUE_DEPTH "request queue overflow";
  queue[queue_count].kind := kind;
  queue[queue_count].line := l;
  queue[queue_count].writeback := writeback;
  if kind = DEMAND then
    queue[queue_count].core := c;
  elsif writeback then
    queue[queue_count].version := version;
  end;
  queue_count := queue_count + 1;
end;

procedure pop(position: QueueIndex);
begin
  for i: QueueIndex do
    if i >= position & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Home agent helpers

procedure recall(l: Line; o: Owner);
begin
  if o != CORES then
    if core[o][l] = CORE_MODIFIED then
      core[o][l] := CORE_INVALID;
      if memory[l] < MAX_VERSION then
        memory[l] := memory[l] + 1;
      end;
      home[l].recalled := true;
    end;
  end;
end;

procedure decide_from_return(l: Line; version: Version; owner: Owner);
begin
  if owner = CORES then
    assert version = memory[l] "returned line is not the current memory data";
    home[l].state := HOME_GRANT;
  else
    home[l].state := HOME_MEMORY;
  end;
end;

procedure home_response(l: Line; c: Core; hit: boolean);
begin
  assert home[l].state = HOME_DEMAND & home[l].core = c "demand response not expected";
  if hit then
    home[l].state := HOME_RETURN;
  else
    home[l].state := HOME_MEMORY;
  end;
end;

-- Slice match of one snoop and one demand

procedure match_snoop(l: Line; writeback: boolean; version: Version);
begin
  assert match_count(l) <= 1 "snoop matches more than one entry";
  if writeback then
    snooped[l] := version;
  end;
  for e: EntryIndex do
    if entry[e].state != FREE & entry[e].line = l then
      switch entry[e].state
      case WAIT:
        entry[e].state := DROPPED;
      case FILLED:
        clear_entry(e);
      case DEMANDED, RETURNING:
        if writeback & FAULT != 3 then
          entry[e].stale := true;
        end;
      else
      end;
    end;
  end;
end;

procedure match_demand(l: Line; c: Core);
var hit: boolean;
begin
  assert match_count(l) <= 1 "demand matches more than one entry";
  hit := false;
  for e: EntryIndex do
    if entry[e].state != FREE & entry[e].line = l then
      if entry[e].state = WAIT then
        entry[e].state := DEMANDED;
        entry[e].core := c;
        entry[e].error_flag := false;
        entry[e].stale := false;
        hit := true;
      elsif entry[e].state = FILLED then
        entry[e].state := RETURNING;
        entry[e].core := c;
        entry[e].error_flag := false;
        entry[e].stale := false;
        hit := true;
      end;
    end;
  end;
  home_response(l, c, hit);
end;

procedure take_message(position: QueueIndex);
var m: Message;
begin
  m := queue[position];
  pop(position);
  if m.kind = SNOOP then
    match_snoop(m.line, m.writeback, m.version);
  else
    match_demand(m.line, m.core);
  end;
end;

-- Mesh cores

ruleset l: Line do
  rule "core sends hint"
    !hint[l]
  ==>
  begin
    hint[l] := true;
  end;
end;

ruleset c: Core; l: ContestedLine do
  rule "core requests line"
    core[c][l] = CORE_INVALID
    & home[l].state = HOME_IDLE
    & !write_pending[l]
    & (FAULT = 1 | !snoop_owed[l])
    & queue_count < QUEUE_DEPTH
  ==>
  begin
    push(DEMAND, l, c, false, 0);
    home[l].state := HOME_DEMAND;
    home[l].core := c;
    home[l].recalled := false;
  end;

  rule "core writes back line"
    core[c][l] = CORE_MODIFIED
    & !write_pending[l]
  ==>
  begin
    core[c][l] := CORE_INVALID;
    write_pending[l] := true;
  end;
end;

-- Memory and directory

ruleset l: Line do
  rule "writeback reaches memory"
    write_pending[l]
  ==>
  begin
    write_pending[l] := false;
    if memory[l] < MAX_VERSION then
      memory[l] := memory[l] + 1;
    end;
    directory[l] := CORES;
    snoop_owed[l] := true;
    snoop_writeback[l] := true;
  end;
end;

-- Home agent

ruleset l: Line do
  rule "home sends snoop"
    snoop_owed[l]
    & queue_count < QUEUE_DEPTH
  ==>
  begin
    push(SNOOP, l, 0, snoop_writeback[l], memory[l]);
    snoop_owed[l] := false;
    snoop_writeback[l] := false;
  end;

  rule "home reads memory"
    home[l].state = HOME_MEMORY
    & !write_pending[l]
  ==>
  begin
    recall(l, directory[l]);
    home[l].state := HOME_GRANT;
  end;

  rule "home grants line"
    home[l].state = HOME_GRANT
  ==>
  begin
    for o: Core do
      if o != home[l].core then
        assert core[o][l] = CORE_INVALID "two writers of one line";
      end;
    end;
    core[home[l].core][l] := CORE_MODIFIED;
    directory[l] := home[l].core;
    snoop_owed[l] := true;
    if home[l].recalled then
      snoop_writeback[l] := true;
    end;
    home[l].state := HOME_IDLE;
    undefine home[l].core;
    undefine home[l].recalled;
  end;
end;

-- Slice hint path

ruleset l: Line do
  rule "slice drops hint"
    hint[l]
  ==>
  begin
    hint[l] := false;
  end;

  rule "slice allocates entry"
    hint[l]
    & !live_match(l)
    & exists e: EntryIndex do entry[e].state = FREE end
  ==>
  var chosen: EntryIndex;
  var found: boolean;
  begin
    hint[l] := false;
    found := false;
    for e: EntryIndex do
      if !found & entry[e].state = FREE then
        chosen := e;
        found := true;
      end;
    end;
    assert entry[chosen].read = READ_NONE "entry reused while its read is out";
    entry[chosen].state := WAIT;
    entry[chosen].line := l;
    entry[chosen].read := READ_OUT;
  end;
end;

-- Early read and fill

ruleset e: EntryIndex do
  rule "controller reads line"
    entry[e].read = READ_OUT
  ==>
  begin
    entry[e].read := READ_DONE;
    entry[e].read_version := memory[entry[e].line];
    entry[e].read_owner := directory[entry[e].line];
    entry[e].read_error := false;
  end;

  rule "controller reads line with error"
    entry[e].read = READ_OUT
  ==>
  begin
    entry[e].read := READ_DONE;
    entry[e].read_error := true;
  end;

  rule "fill reaches slice"
    entry[e].read = READ_DONE
  ==>
  var read_failed: boolean;
  begin
    read_failed := entry[e].read_error;
    entry[e].read := READ_NONE;
    switch entry[e].state
    case WAIT:
      if read_failed then
        clear_entry(e);
      else
        entry[e].state := FILLED;
        entry[e].version := entry[e].read_version;
        entry[e].owner := entry[e].read_owner;
      end;
    case DEMANDED:
      entry[e].state := RETURNING;
      if read_failed then
        entry[e].error_flag := true;
      else
        entry[e].version := entry[e].read_version;
        entry[e].owner := entry[e].read_owner;
      end;
    case DROPPED:
      clear_entry(e);
    else
      error "fill for an entry without a read";
    end;
    undefine entry[e].read_version;
    undefine entry[e].read_owner;
    undefine entry[e].read_error;
  end;

  rule "entry times out"
    entry[e].state = WAIT | entry[e].state = FILLED
  ==>
  begin
    if entry[e].state = WAIT then
      entry[e].state := DROPPED;
    else
      clear_entry(e);
    end;
  end;

  rule "slice returns line"
    entry[e].state = RETURNING
  ==>
  var l: Line;
  var c: Core;
  begin
    l := entry[e].line;
    c := entry[e].core;
    assert home[l].state = HOME_RETURN & home[l].core = c "line return not expected";
    if entry[e].error_flag | entry[e].stale then
      home[l].state := HOME_MEMORY;
    else
      assert entry[e].version >= snooped[l] "stale line returned as a normal hit";
      decide_from_return(l, entry[e].version, entry[e].owner);
    end;
    clear_entry(e);
  end;
end;

-- Slice match order

rule "slice takes request"
  queue_count > 0
==>
begin
  take_message(0);
end;

rule "demand passes snoop"
  FAULT = 2
  & queue_count = 2
  & queue[0].kind = SNOOP
  & queue[1].kind = DEMAND
==>
begin
  take_message(1);
end;

startstate
begin
  for e: EntryIndex do
    entry[e].read := READ_NONE;
    clear_entry(e);
  end;
  queue_count := 0;
  for i: QueueIndex do
    undefine queue[i];
  end;
  for l: Line do
    hint[l] := false;
    home[l].state := HOME_IDLE;
    undefine home[l].core;
    undefine home[l].recalled;
    snoop_owed[l] := false;
    snoop_writeback[l] := false;
    write_pending[l] := false;
    memory[l] := 0;
    directory[l] := CORES;
    snooped[l] := 0;
    for c: Core do
      core[c][l] := CORE_INVALID;
    end;
  end;
end;

-- Properties

invariant "one writer per line"
  forall l: Line do
    forall a: Core do
      forall b: Core do
        a = b | core[a][l] = CORE_INVALID | core[b][l] = CORE_INVALID
      end
    end
  end;

invariant "one live entry per line"
  forall l: Line do match_count(l) <= 1 end;

invariant "read out only for a live entry"
  forall e: EntryIndex do
    entry[e].read = READ_NONE
    | entry[e].state = WAIT
    | entry[e].state = DEMANDED
    | entry[e].state = DROPPED
  end;

invariant "one hit per waiting demand"
  forall l: Line do
    (home[l].state = HOME_RETURN)
    = (exists e: EntryIndex do
         (entry[e].state = DEMANDED | entry[e].state = RETURNING) & entry[e].line = l
       end)
  end;

liveness "everything drains"
  queue_count = 0
  & forall l: Line do
      !hint[l] & home[l].state = HOME_IDLE & !snoop_owed[l] & !write_pending[l]
    end
  & forall e: EntryIndex do entry[e].state = FREE end;
