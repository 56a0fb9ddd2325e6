-- Update messages: engine, broadcast bus with per-pipe stages, read-back

const
  PIPES: 2;
  CHUNKS: 2;
  ROUTES: 5;
  MAX_ROUTES: 2;
  BUS_DEPTH: 4;
  POSITIONS: 13;

  -- routes, in rising length
  R16: 1;      -- the /16
  RWIDE: 2;    -- a level-24 route over every entry of the chunk
  R24: 3;      -- a level-24 route over entry 0
  R32A: 4;     -- a level-32 route under entry 0
  R32B: 5;     -- a level-32 route under entry 2

  EMPTY: 0;
  PIVOT: ROUTES + 1;
  NONE: CHUNKS;

type
  pipe_t: 0..PIPES-1;
  chunk_t: 0..CHUNKS-1;
  chunk_opt_t: 0..CHUNKS;
  route_t: 1..ROUTES;
  entry_t: 0..3;
  row_t: 0..1;
  lane_t: 0..1;
  parent_t: 0..1;
  position_t: 0..POSITIONS;
  depth_t: 0..BUS_DEPTH;
  value_t: 0..ROUTES+CHUNKS;
  code_t: 0..3;
  level_t: 0..5;
  table_t: enum { T_NONE, T_L16, T_L24, T_L32 };
  phase_t: enum { IDLE, SEND, WAIT };
  routes_t: array [route_t] of boolean;
  row_data_t: array [lane_t] of value_t;
  bitmap_t: array [entry_t] of code_t;

  config_t: record
    routes: routes_t;
    chunk24: chunk_opt_t;
    chunk32: array [parent_t] of chunk_opt_t;
  end;

  slot_t: record
    write: table_t;
    chunk: chunk_t;
    row: row_t;
    data: row_data_t;
    bitmap: bitmap_t;
    owner: parent_t;
    read: table_t;
    read_chunk: chunk_t;
    read_row: row_t;
    read_pipe: pipe_t;
    -- ghost
    free24: chunk_opt_t;
    free32: array [parent_t] of chunk_opt_t;
    before: routes_t;
    after: routes_t;
    position: position_t;
    last: boolean;
  end;

  chunk_rows_t: array [chunk_t] of array [entry_t] of value_t;
  chunk_bitmaps_t: array [chunk_t] of bitmap_t;

  pipe_state_t: record
    way: value_t;
    level24: chunk_rows_t;
    bitmap24: chunk_bitmaps_t;
    filled24: array [chunk_t] of array [row_t] of boolean;
    level32: chunk_rows_t;
    bitmap32: chunk_bitmaps_t;
    owner32: array [chunk_t] of array [row_t] of parent_t;
    bus: array [depth_t] of slot_t;
    count: depth_t;
    read_pending: boolean;
    read_data: row_data_t;
    -- ghost
    before: routes_t;
    after: routes_t;
    position: position_t;
  end;

var
  pipes: array [pipe_t] of pipe_state_t;
  current: config_t;
  next: config_t;
  phase: phase_t;
  position: position_t;
  have_data: boolean;
  data: row_data_t;
  readback_valid: boolean;
  readback: row_data_t;


-- routes and the tables that they imply

function parent_entry(parent: parent_t): entry_t;
begin
  if parent = 0 then return 0; else return 2; endif;
end;

function covers(route: route_t; entry24: entry_t; entry32: entry_t): boolean;
begin
  switch route
  case R16, RWIDE: return true;
  case R24: return entry24 = 0;
  case R32A: return entry24 = 0 & entry32 = 0;
  else return entry24 = 2 & entry32 = 1;
  endswitch;
end;

function origin(route: route_t): code_t;
begin
  switch route
  case R16: return 1;
  case RWIDE, R24: return 2;
  else return 3;
  endswitch;
end;

function route_level(route: route_t): level_t;
begin
  return origin(route) + 2;
end;

function best(routes: routes_t; entry24: entry_t; entry32: entry_t; deepest: route_t): value_t;
begin
  for r := deepest to 1 by -1 do
    if routes[r] & covers(r, entry24, entry32) then return r; endif;
  endfor;
  return EMPTY;
end;

function needs24(routes: routes_t): boolean;
begin
  return routes[RWIDE] | routes[R24] | routes[R32A] | routes[R32B];
end;

function needs32(routes: routes_t; parent: parent_t): boolean;
begin
  if parent = 0 then return routes[R32A]; else return routes[R32B]; endif;
end;

function way_value(config: config_t): value_t;
begin
  if config.chunk24 != NONE then return PIVOT + config.chunk24; endif;
  if config.routes[R16] then return R16; endif;
  return EMPTY;
end;

function entry24_value(config: config_t; entry: entry_t): value_t;
begin
  for parent: parent_t do
    if entry = parent_entry(parent) & config.chunk32[parent] != NONE then
      return PIVOT + config.chunk32[parent];
    endif;
  endfor;
  return best(config.routes, entry, 0, R24);
end;

function entry24_code(config: config_t; entry: entry_t): code_t;
var value: value_t;
begin
  value := entry24_value(config, entry);
  if value = EMPTY | value >= PIVOT then return 0; endif;
  return origin(value);
end;

function entry32_value(config: config_t; parent: parent_t; entry: entry_t): value_t;
begin
  return best(config.routes, parent_entry(parent), entry, ROUTES);
end;

function entry32_code(config: config_t; parent: parent_t; entry: entry_t): code_t;
var value: value_t;
begin
  value := entry32_value(config, parent, entry);
  if value = EMPTY then return 0; endif;
  return origin(value);
end;

function expected(routes: routes_t; entry24: entry_t; entry32: entry_t): value_t;
begin
  return best(routes, entry24, entry32, ROUTES);
end;

function same_results(first: routes_t; second: routes_t): boolean;
begin
  return forall entry24: entry_t do
    forall entry32: entry_t do
      expected(first, entry24, entry32) = expected(second, entry24, entry32)
    endforall
  endforall;
end;


-- the engine's slot order for one command
-- Slots 0 to 5 fill new chunks, deepest first, 6 to 11 change rows of chunks
-- in use, and 12 rewrites the level-16 way.

function slot_kind(k: position_t): position_t;
begin
  return k;
end;

function position_table(k: position_t): table_t;
var kind: position_t;
begin
  kind := slot_kind(k);
  if kind = 12 then return T_L16; endif;
  if kind <= 3 | (kind >= 6 & kind <= 9) then return T_L32; endif;
  return T_L24;
end;

function position_parent(k: position_t): parent_t;
begin
  return (slot_kind(k) % 6) / 2;
end;

function position_row(k: position_t): row_t;
begin
  return slot_kind(k) % 2;
end;

function position_new(k: position_t): boolean;
begin
  return slot_kind(k) < 6;
end;

function position_chunk(k: position_t): chunk_t;
begin
  if position_table(k) = T_L32 then
    return next.chunk32[position_parent(k)];
  endif;
  return next.chunk24;
end;

function lane_value(config: config_t; k: position_t; lane: lane_t): value_t;
var entry: entry_t;
begin
  entry := position_row(k) * 2 + lane;
  if position_table(k) = T_L32 then
    return entry32_value(config, position_parent(k), entry);
  endif;
  return entry24_value(config, entry);
end;

function lane_changes(k: position_t; lane: lane_t): boolean;
begin
  return lane_value(current, k, lane) != lane_value(next, k, lane);
end;

function position_used(k: position_t): boolean;
begin
  switch position_table(k)
  case T_L16:
    return way_value(current) != way_value(next);
  case T_L32:
    if next.chunk32[position_parent(k)] = NONE then return false; endif;
    if position_new(k) then return current.chunk32[position_parent(k)] = NONE; endif;
    if current.chunk32[position_parent(k)] = NONE then return false; endif;
  else
    if next.chunk24 = NONE then return false; endif;
    if position_new(k) then return current.chunk24 = NONE; endif;
    if current.chunk24 = NONE then return false; endif;
  endswitch;
  return lane_changes(k, 0) | lane_changes(k, 1);
end;

function needs_read(k: position_t): boolean;
begin
  if position_new(k) then return false; endif;
  if position_table(k) = T_L16 then return true; endif;
  return !(lane_changes(k, 0) & lane_changes(k, 1));
end;

function next_used(k: position_t): position_t;
var j: position_t;
begin
  j := k;
  while j < POSITIONS & !position_used(j) do j := j + 1; end;
  return j;
end;

-- A slot writes the bitmap row as it stands after its own entry row, so a row of
-- the same chunk that a later slot of this command writes keeps its old codes.
function bitmap_code(k: position_t; entry: entry_t): code_t;
var row_done: boolean;
begin
  if position_new(k) then row_done := true;
  else
    row_done := entry / 2 = position_row(k) |
                (entry / 2 = 0 & position_row(k) = 1 & position_used(k - 1));
  endif;
  if position_table(k) = T_L32 then
    if row_done then return entry32_code(next, position_parent(k), entry); endif;
    return entry32_code(current, position_parent(k), entry);
  endif;
  if row_done then return entry24_code(next, entry); endif;
  return entry24_code(current, entry);
end;

-- A read can ride on the slot before it when that slot writes another macro.
-- Row 0 of a chunk level sits in the low macro and row 1 in the high one.
function can_ride(k: position_t; read_k: position_t): boolean;
begin
  return position_table(k) != position_table(read_k) |
         position_row(k) != position_row(read_k);
end;


-- bus

procedure broadcast(slot: slot_t);
begin
  for p: pipe_t do
    pipes[p].bus[pipes[p].count] := slot;
    pipes[p].count := pipes[p].count + 1;
  endfor;
end;

function bus_room(): boolean;
begin
  return forall p: pipe_t do pipes[p].count < BUS_DEPTH endforall;
end;

procedure clear_slot(var slot: slot_t);
begin
  undefine slot;
  slot.write := T_NONE;
  slot.read := T_NONE;
  slot.free24 := NONE;
  for parent: parent_t do slot.free32[parent] := NONE; endfor;
  slot.before := current.routes;
  slot.after := next.routes;
  slot.last := false;
end;

procedure finish_command();
begin
  current := next;
  phase := IDLE;
  position := 0;
  have_data := false;
  undefine data;
  undefine next;
end;


-- engine

function route_count(routes: routes_t): 0..ROUTES;
var count: 0..ROUTES;
begin
  count := 0;
  for r: route_t do if routes[r] then count := count + 1; endif; endfor;
  return count;
end;

function plan(route: route_t; add: boolean; chunk24: chunk_t; chunk32: chunk_t): config_t;
var result: config_t;
begin
  result := current;
  result.routes[route] := add;
  if !needs24(result.routes) then
    result.chunk24 := NONE;
  elsif current.chunk24 = NONE then
    result.chunk24 := chunk24;
  endif;
  for parent: parent_t do
    if !needs32(result.routes, parent) then
      result.chunk32[parent] := NONE;
    elsif current.chunk32[parent] = NONE then
      result.chunk32[parent] := chunk32;
    endif;
  endfor;
  return result;
end;

-- Only chunk choices that matter are explored: a chunk number is 0 where
-- the command takes no chunk of that level.
function command_valid(route: route_t; add: boolean; chunk24: chunk_t; chunk32: chunk_t): boolean;
var result: config_t; new24: boolean; new32: boolean;
begin
  if current.routes[route] = add then return false; endif;
  if add & route_count(current.routes) = MAX_ROUTES then return false; endif;
  result := plan(route, add, chunk24, chunk32);
  new24 := current.chunk24 = NONE & result.chunk24 != NONE;
  new32 := false;
  for parent: parent_t do
    if current.chunk32[parent] = NONE & result.chunk32[parent] != NONE then new32 := true; endif;
  endfor;
  if !new24 & chunk24 != 0 then return false; endif;
  if !new32 & chunk32 != 0 then return false; endif;
  return !(result.chunk32[0] != NONE & result.chunk32[0] = result.chunk32[1]);
end;

ruleset route: route_t; add: boolean; chunk24: chunk_t; chunk32: chunk_t do
  rule "command"
    phase = IDLE & command_valid(route, add, chunk24, chunk32)
  ==>
  begin
    next := plan(route, add, chunk24, chunk32);
    phase := SEND;
    position := next_used(0);
    have_data := false;

    -- A route hidden under longer ones at every entry writes no row, so the
    -- command ends without a slot.
    if position = POSITIONS then finish_command(); endif;
  end;
endruleset;

ruleset read_pipe: pipe_t do
  rule "write slot"
    phase = SEND & bus_room() & (!needs_read(position) | have_data)
  ==>
  var slot: slot_t; k: position_t; after: position_t; ride: boolean;
  begin
    k := position;
    clear_slot(slot);
    slot.write := position_table(k);
    slot.position := k;
    if slot.write != T_L16 then
      slot.chunk := position_chunk(k);
      slot.row := position_row(k);
      for lane: lane_t do
        if !needs_read(k) | lane_changes(k, lane) then
          slot.data[lane] := lane_value(next, k, lane);
        else
          slot.data[lane] := data[lane];
        endif;
      endfor;
      for entry: entry_t do slot.bitmap[entry] := bitmap_code(k, entry); endfor;
      if slot.write = T_L32 then slot.owner := position_parent(k); endif;
    else
      slot.data[0] := way_value(next);
    endif;

    -- pointers that this slot removes
    if slot.write = T_L16 & current.chunk24 != NONE & next.chunk24 = NONE then
      slot.free24 := current.chunk24;
      for parent: parent_t do slot.free32[parent] := current.chunk32[parent]; endfor;
    endif;
    if slot.write = T_L24 & !position_new(k) then
      for parent: parent_t do
        if parent_entry(parent) / 2 = slot.row & current.chunk32[parent] != NONE &
           next.chunk32[parent] = NONE then
          slot.free32[parent] := current.chunk32[parent];
        endif;
      endfor;
    endif;

    -- a read for the next slot rides here where it can
    after := next_used(k + 1);
    ride := after < POSITIONS & needs_read(after) & can_ride(k, after);
    if ride then
      slot.read := position_table(after);
      slot.read_chunk := 0;
      slot.read_row := 0;
      if slot.read != T_L16 then
        slot.read_chunk := position_chunk(after);
        slot.read_row := position_row(after);
      endif;
      slot.read_pipe := read_pipe;
    endif;

    slot.last := after = POSITIONS;
    broadcast(slot);
    have_data := false;
    undefine data;
    if slot.last then
      finish_command();
    else
      position := after;
      if ride then phase := WAIT; endif;
    endif;
  end;

  rule "read slot"
    phase = SEND & needs_read(position) & !have_data & pipes[read_pipe].count < BUS_DEPTH
  ==>
  var slot: slot_t;
  begin
    clear_slot(slot);
    slot.read := position_table(position);
    slot.read_chunk := 0;
    slot.read_row := 0;
    if slot.read != T_L16 then
      slot.read_chunk := position_chunk(position);
      slot.read_row := position_row(position);
    endif;
    slot.read_pipe := read_pipe;
    slot.position := position;
    alias p: pipes[read_pipe] do
      p.bus[p.count] := slot;
      p.count := p.count + 1;
    endalias;
    phase := WAIT;
  end;
endruleset;

rule "read data"
  readback_valid
==>
begin
  if phase != WAIT then error "read data that the engine does not expect"; endif;
  data := readback;
  have_data := true;
  readback_valid := false;
  undefine readback;
  phase := SEND;
end;


-- pipes

procedure release24(var p: pipe_state_t; chunk: chunk_t);
begin
  undefine p.level24[chunk];
  undefine p.bitmap24[chunk];
  for row: row_t do p.filled24[chunk][row] := false; endfor;
end;

procedure release32(var p: pipe_state_t; chunk: chunk_t);
begin
  undefine p.level32[chunk];
  undefine p.bitmap32[chunk];
  undefine p.owner32[chunk];
end;

function read_row(p: pipe_state_t; table: table_t; chunk: chunk_t; row: row_t): row_data_t;
var result: row_data_t;
begin
  undefine result;
  switch table
  case T_L16:
    result[0] := p.way;
  case T_L24:
    if !p.filled24[chunk][row] then error "read of a level-24 row that was never filled"; endif;
    for lane: lane_t do result[lane] := p.level24[chunk][row * 2 + lane]; endfor;
  case T_L32:
    if isundefined(p.owner32[chunk][row]) then
      error "read of a level-32 row that was never filled";
    endif;
    for lane: lane_t do result[lane] := p.level32[chunk][row * 2 + lane]; endfor;
  endswitch;
  return result;
end;

ruleset pipe: pipe_t do
  rule "slot reaches pipe"
    pipes[pipe].count > 0
  ==>
  var slot: slot_t;
  begin
    alias p: pipes[pipe] do
      slot := p.bus[0];
      for d := 1 to BUS_DEPTH - 1 do p.bus[d - 1] := p.bus[d]; endfor;
      undefine p.bus[BUS_DEPTH - 1];
      p.count := p.count - 1;

      -- order of commands and slots
      if slot.position <= p.position & p.before = p.after then
        if !same_results(p.after, slot.before) then error "slot of a command out of order"; endif;
      elsif slot.position <= p.position then
        error "slot out of order within a command";
      endif;
      if slot.write != T_NONE then
        p.position := slot.position;
        p.before := slot.before;
        p.after := slot.after;
      endif;

      -- read first, as the macros do
      if slot.read != T_NONE & slot.read_pipe = pipe then
        if p.read_pending then error "second read while one is pending"; endif;
        p.read_pending := true;
        p.read_data := read_row(p, slot.read, slot.read_chunk, slot.read_row);
      endif;

      switch slot.write
      case T_L16:
        p.way := slot.data[0];
      case T_L24:
        for lane: lane_t do p.level24[slot.chunk][slot.row * 2 + lane] := slot.data[lane]; endfor;
        p.bitmap24[slot.chunk] := slot.bitmap;
        p.filled24[slot.chunk][slot.row] := true;
      case T_L32:
        for lane: lane_t do p.level32[slot.chunk][slot.row * 2 + lane] := slot.data[lane]; endfor;
        p.bitmap32[slot.chunk] := slot.bitmap;
        p.owner32[slot.chunk][slot.row] := slot.owner;
      endswitch;

      -- tables no longer reachable are left undefined
      if slot.free24 != NONE then release24(p, slot.free24); endif;
      for parent: parent_t do
        if slot.free32[parent] != NONE then release32(p, slot.free32[parent]); endif;
      endfor;

      if slot.last then
        p.before := p.after;
        p.position := POSITIONS;
      endif;
    endalias;
  end;

  rule "read performed"
    pipes[pipe].read_pending
  ==>
  begin
    if readback_valid then error "read-back bus already busy"; endif;
    readback := pipes[pipe].read_data;
    readback_valid := true;
    pipes[pipe].read_pending := false;
    undefine pipes[pipe].read_data;
  end;
endruleset;


-- lookups, against the tables of one pipe

function filled32_for(p: pipe_state_t; chunk: chunk_t; entry24: entry_t): boolean;
begin
  return forall row: row_t do
    !isundefined(p.owner32[chunk][row]) &
    parent_entry(p.owner32[chunk][row]) = entry24
  endforall;
end;

function chunk24_sound(p: pipe_state_t; chunk: chunk_t): boolean;
var value: value_t;
begin
  if !(p.filled24[chunk][0] & p.filled24[chunk][1]) then return false; endif;
  for entry: entry_t do
    value := p.level24[chunk][entry];
    if value >= PIVOT then
      if !filled32_for(p, value - PIVOT, entry) then return false; endif;
    endif;
  endfor;
  return true;
end;

-- 0 for no route, else the route; level in the second half
function lookup_route(p: pipe_state_t; entry24: entry_t; entry32: entry_t): value_t;
var value: value_t;
begin
  if p.way < PIVOT then return p.way; endif;
  value := p.level24[p.way - PIVOT][entry24];
  if value < PIVOT then return value; endif;
  return p.level32[value - PIVOT][entry32];
end;

function lookup_level(p: pipe_state_t; entry24: entry_t; entry32: entry_t): level_t;
var value: value_t; code: code_t;
begin
  if p.way = EMPTY then return 0; endif;
  if p.way < PIVOT then return 3; endif;
  value := p.level24[p.way - PIVOT][entry24];
  if value = EMPTY then return 0; endif;
  if value < PIVOT then
    code := p.bitmap24[p.way - PIVOT][entry24];
    if code = 0 then return 4; endif;
    return code + 2;
  endif;
  value := p.level32[value - PIVOT][entry32];
  if value = EMPTY then return 0; endif;
  code := p.bitmap32[p.level24[p.way - PIVOT][entry24] - PIVOT][entry32];
  if code = 0 then return 5; endif;
  return code + 2;
end;

function result_matches(p: pipe_state_t; routes: routes_t; entry24: entry_t; entry32: entry_t): boolean;
var route: value_t;
begin
  route := expected(routes, entry24, entry32);
  if lookup_route(p, entry24, entry32) != route then return false; endif;
  if route = EMPTY then return lookup_level(p, entry24, entry32) = 0; endif;
  return lookup_level(p, entry24, entry32) = route_level(route);
end;

startstate
begin
  for p: pipe_t do
    alias q: pipes[p] do
      undefine q;
      q.way := EMPTY;
      for c: chunk_t do
        release24(q, c);
        release32(q, c);
      endfor;
      q.count := 0;
      q.read_pending := false;
      for r: route_t do q.before[r] := false; q.after[r] := false; endfor;
      q.position := POSITIONS;
    endalias;
  endfor;
  for r: route_t do current.routes[r] := false; endfor;
  current.chunk24 := NONE;
  for parent: parent_t do current.chunk32[parent] := NONE; endfor;
  undefine next;
  phase := IDLE;
  position := 0;
  have_data := false;
  undefine data;
  readback_valid := false;
  undefine readback;
end;


-- ownership: every pointer that a pipe holds names a chunk filled for it
invariant "ownership"
  forall p: pipe_t do
    pipes[p].way < PIVOT | chunk24_sound(pipes[p], pipes[p].way - PIVOT)
  endforall;

-- data: every lookup returns the result before or after the pipe's command
invariant "data"
  forall p: pipe_t do
    forall entry24: entry_t do
      forall entry32: entry_t do
        (pipes[p].way < PIVOT | chunk24_sound(pipes[p], pipes[p].way - PIVOT)) ->
        (result_matches(pipes[p], pipes[p].before, entry24, entry32) |
         result_matches(pipes[p], pipes[p].after, entry24, entry32))
      endforall
    endforall
  endforall;

-- all pipes agree once the bus has drained
invariant "pipes agree"
  (phase = IDLE & forall p: pipe_t do pipes[p].count = 0 endforall) ->
  forall p: pipe_t do
    forall entry24: entry_t do
      forall entry32: entry_t do
        result_matches(pipes[p], current.routes, entry24, entry32)
      endforall
    endforall
  endforall;

-- no deadlock on the read-back: a waiting engine always gets its data
liveness "read returns"
  phase != WAIT;

-- reached at least once
cover "read rides on a write slot"
  exists p: pipe_t do exists d: depth_t do
    d < pipes[p].count & pipes[p].bus[d].write != T_NONE & pipes[p].bus[d].read != T_NONE
  endexists endexists;

cover "read-only slot"
  exists p: pipe_t do exists d: depth_t do
    d < pipes[p].count & pipes[p].bus[d].write = T_NONE
  endexists endexists;

cover "level-24 chunk released"
  exists p: pipe_t do pipes[p].count > 0 & pipes[p].bus[0].free24 != NONE endexists;

cover "level-32 chunk released under a live level-24 chunk"
  exists p: pipe_t do
    pipes[p].count > 0 & pipes[p].bus[0].write = T_L24 &
    exists parent: parent_t do pipes[p].bus[0].free32[parent] != NONE endexists
  endexists;

cover "both level-32 chunks in use"
  current.chunk32[0] != NONE & current.chunk32[1] != NONE;

cover "pipes a full bus apart"
  pipes[0].count = BUS_DEPTH & pipes[1].count = 0;

cover "pipe between two tables"
  exists p: pipe_t do !same_results(pipes[p].before, pipes[p].after) endexists;
