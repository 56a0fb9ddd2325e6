-- One lookup pipe, cycle by cycle: stages S0 to S7, notice register, read slots

const
  STAGES: 8;
  CLEAR_SLOTS: 2;
  SEQUENCE: 2;
  KINDS: 12;
  READBACK_LIMIT: 9;

type
  stage_t: 0..STAGES-1;
  sequence_t: 0..SEQUENCE-1;
  kind_t: 0..KINDS;
  table_t: enum { TENANT, L16, SHORT, L24_LOW, L24_HIGH, BITMAP24, L32_LOW, L32_HIGH, BITMAP32 };
  write_t: enum { W_NONE, W_L16, W_SHORT, W_L24_LOW, W_L32_HIGH, W_CLEAR };
  read_t: enum { R_NONE, R_L16, R_L24_LOW, R_L24_HIGH, R_L32_LOW };
  item_kind_t: enum { EMPTY, LOOKUP, SLOT };

  item_t: record
    kind: item_kind_t;
    write: write_t;
    read: read_t;
    same_row: boolean;
    last: boolean;
    sequence: sequence_t;
  end;

var
  stage: array [stage_t] of item_t;
  notice: item_t;
  held: item_t;
  ready: boolean;
  clearing: boolean;
  cleared: array [table_t] of 0..CLEAR_SLOTS;
  next_in: sequence_t;
  next_out: sequence_t;

  -- engine side of the bus
  clear_left: 0..CLEAR_SLOTS;
  waiting: boolean;
  wait_cycles: 0..READBACK_LIMIT-1;


-- where each table is read and written: the macro takes its address in the
-- cycle that the item spends in this stage
function table_stage(table: table_t): stage_t;
begin
  switch table
  case TENANT, L16, SHORT: return 0;
  case L24_LOW, L24_HIGH, BITMAP24: return 2;
  else return 4;
  endswitch;
end;

function write_stage(table: table_t): stage_t;
begin
  return table_stage(table);
end;

function read_table(read: read_t): table_t;
begin
  switch read
  case R_L16: return L16;
  case R_L24_LOW: return L24_LOW;
  case R_L24_HIGH: return L24_HIGH;
  else return L32_LOW;
  endswitch;
end;

function writes(s: stage_t; table: table_t): boolean;
begin
  if stage[s].kind != SLOT then return false; endif;
  switch stage[s].write
  case W_L16: return table = L16;
  case W_SHORT: return table = SHORT;
  case W_L24_LOW: return table = L24_LOW | table = BITMAP24;
  case W_L32_HIGH: return table = L32_HIGH | table = BITMAP32;
  case W_CLEAR: return table = TENANT | table = L16 | table = BITMAP24 | table = BITMAP32;
  else return false;
  endswitch;
end;

function reads(s: stage_t; table: table_t): boolean;
begin
  if stage[s].kind = LOOKUP then return true; endif;
  if stage[s].kind != SLOT | stage[s].read = R_NONE then return false; endif;
  return read_table(stage[s].read) = table;
end;

function accesses(s: stage_t; table: table_t): boolean;
begin
  return writes(s, table) | reads(s, table);
end;

-- stage of an item's access to a table
function access_stage(s: stage_t; table: table_t): stage_t;
begin
  if writes(s, table) then return write_stage(table); endif;
  return table_stage(table);
end;

-- read data is in the row register two stages later
function readback_stage(item: item_t): stage_t;
begin
  return table_stage(read_table(item.read)) + 2;
end;

function slot_of_kind(kind: kind_t): item_t;
var item: item_t;
begin
  undefine item;
  item.kind := SLOT;
  item.write := W_NONE;
  item.read := R_NONE;
  item.same_row := false;
  item.last := false;
  switch kind
  case 1: item.write := W_L16;
  case 2: item.write := W_SHORT;
  case 3: item.write := W_L24_LOW;
  case 4: item.write := W_L32_HIGH;
  case 5: item.write := W_L24_LOW; item.read := R_L16;
  case 6: item.write := W_L24_LOW; item.read := R_L24_HIGH;
  case 7: item.write := W_L24_LOW; item.read := R_L24_LOW; item.same_row := true;
  case 8: item.write := W_L16; item.read := R_L32_LOW;
  case 9: item.read := R_L16;
  case 10: item.read := R_L24_HIGH;
  case 11: item.read := R_L32_LOW;
  case 12: item.write := W_L24_LOW; item.read := R_L24_LOW;
  endswitch;
  return item;
end;

function empty_item(): item_t;
var item: item_t;
begin
  undefine item;
  item.kind := EMPTY;
  return item;
end;

function is_write_slot(item: item_t): boolean;
begin
  return item.kind = SLOT & item.write != W_NONE;
end;

function is_read_slot(item: item_t): boolean;
begin
  return item.kind = SLOT & item.write = W_NONE;
end;

-- an item is done with the pipe once past its last access and its read-back
function finished(s: stage_t): boolean;
begin
  if stage[s].kind != SLOT then return false; endif;
  if stage[s].read != R_NONE & s < readback_stage(stage[s]) then return false; endif;
  return forall table: table_t do
    !writes(s, table) | s >= write_stage(table)
  endforall;
end;


-- checks on the accesses of the current cycle

function accesses_sound(): boolean;
var
  write: array [stage_t] of array [table_t] of boolean;
  access: array [stage_t] of array [table_t] of boolean;
  at: array [stage_t] of array [table_t] of stage_t;
  users: 0..STAGES;
  write_ahead: boolean;
  access_ahead: boolean;
begin
  for s: stage_t do
    for table: table_t do
      write[s][table] := writes(s, table);
      access[s][table] := write[s][table] | reads(s, table);
      at[s][table] := access_stage(s, table);
    endfor;
  endfor;

  -- single-port macros
  for table: table_t do
    if table != SHORT then
      users := 0;
      for s: stage_t do
        if access[s][table] & at[s][table] = s then users := users + 1; endif;
      endfor;
      if users > 1 then error "two accesses to one macro in a cycle"; endif;
    endif;
  endfor;

  -- A read-first macro returns the written row itself, but it cannot read
  -- another row of the macro in the cycle that it writes.
  for s: stage_t do
    for table: table_t do
      if table != SHORT & write[s][table] & at[s][table] = s & reads(s, table) &
         !stage[s].same_row then
        error "slot reads and writes two rows of one macro";
      endif;
    endfor;
  endfor;

  -- Walking from S7 back to S0, an access must not meet an item ahead that has
  -- still to write the table (or writes it in this cycle), and a write must not
  -- meet an item ahead that has still to read it.
  for table: table_t do
    write_ahead := false;
    access_ahead := false;
    for s := STAGES - 1 to 0 by -1 do
      if access[s][table] then
        if at[s][table] = s & (write_ahead | (write[s][table] & access_ahead)) then
          error "an access overtakes an earlier item";
        endif;
        if at[s][table] > s then access_ahead := true; endif;
        if at[s][table] >= s & write[s][table] then write_ahead := true; endif;
      endif;
    endfor;
  endfor;

  -- the clear ahead of every lookup
  for table: table_t do
    if (table = TENANT | table = L16 | table = BITMAP24 | table = BITMAP32) &
       stage[table_stage(table)].kind = LOOKUP & cleared[table] < CLEAR_SLOTS then
      error "lookup reads a table that the clear has not reached";
    endif;
  endfor;
  return true;
end;

procedure apply_clear();
begin
  for table: table_t do
    if writes(write_stage(table), table) & stage[write_stage(table)].write = W_CLEAR &
       cleared[table] < CLEAR_SLOTS then
      cleared[table] := cleared[table] + 1;
    endif;
  endfor;
end;

procedure reset_state();
begin
  for s: stage_t do stage[s] := empty_item(); endfor;
  notice := empty_item();
  held := empty_item();
  ready := false;
  clearing := true;
  for table: table_t do cleared[table] := 0; endfor;
  cleared[SHORT] := CLEAR_SLOTS;
  next_in := 0;
  next_out := 0;
  clear_left := CLEAR_SLOTS;
  waiting := false;
  wait_cycles := 0;
end;

startstate
begin
  reset_state();
end;

rule "core reset"
  true
==>
begin
  reset_state();
end;


-- one clock edge: the cluster offers a request or not, and the bus stage
-- below the pipe holds a slot or not

ruleset valid: boolean; kind: kind_t do
  rule "edge"
    -- the engine: the clear first, then commands, and nothing while a read is out
    (kind = 0 |
     (!waiting & clear_left > 0 & kind = 1) |
     (!waiting & clear_left = 0 & kind < KINDS))
  ==>
  var incoming: item_t; taken: boolean; entering: item_t;
  begin
    apply_clear();

    -- read data back to the engine
    for s: stage_t do
      if stage[s].kind = SLOT & stage[s].read != R_NONE & readback_stage(stage[s]) = s then
        if !waiting then error "read data that the engine does not expect"; endif;
        waiting := false;
        wait_cycles := 0;
      endif;
    endfor;

    -- response, in request order
    if stage[STAGES - 1].kind = LOOKUP then
      if stage[STAGES - 1].sequence != next_out then error "response out of order"; endif;
      next_out := (next_out + 1) % SEQUENCE;
    endif;

    -- shift
    for s := STAGES - 1 to 1 by -1 do
      if finished(s - 1) then
        stage[s] := empty_item();
      else
        stage[s] := stage[s - 1];
      endif;
    endfor;

    -- the slot on the bus
    if kind = 0 then
      incoming := empty_item();
    elsif clear_left > 0 then
      incoming := slot_of_kind(0);
      incoming.write := W_CLEAR;
      incoming.last := clear_left = 1;
      clear_left := clear_left - 1;
    else
      incoming := slot_of_kind(kind);
    endif;
    if waiting then
      if wait_cycles = READBACK_LIMIT - 1 then error "read data later than the plan allows"; endif;
      wait_cycles := wait_cycles + 1;
    endif;
    if incoming.kind = SLOT & incoming.read != R_NONE then waiting := true; endif;

    -- S0 takes the request, the slot from the notice register, or the read
    taken := valid & ready;
    entering := empty_item();
    if is_write_slot(notice) then
      if taken then error "request and slot reach S0 together"; endif;
      entering := notice;
      if notice.last then clearing := false; endif;
    elsif held.kind = SLOT then
      if taken then error "request taken while a read is held"; endif;
      entering := held;
      held := empty_item();
    elsif is_read_slot(notice) & taken then
      held := notice;
    elsif is_read_slot(notice) then
      entering := notice;
    endif;
    if taken then
      entering := empty_item();
      entering.kind := LOOKUP;
      entering.sequence := next_in;
      next_in := (next_in + 1) % SEQUENCE;
    endif;
    stage[0] := entering;

    -- the notice register and the registered ready
    notice := incoming;
    ready := !clearing & !is_write_slot(incoming) & held.kind != SLOT;
  end;
endruleset;


-- ownership of the macro ports, order of accesses, and the clear
invariant "table accesses"
  accesses_sound();

-- ready is low only during the clear, for a write slot's notice, or for a held read
invariant "ready low only for a reason"
  !ready -> (clearing | is_write_slot(notice) | held.kind = SLOT);

invariant "held read waits one cycle at most"
  held.kind = SLOT -> !ready;

cover "read-back after the longest wait"
  wait_cycles = READBACK_LIMIT - 1;

cover "read held for a busy cycle"
  held.kind = SLOT;

cover "request right behind the clear"
  stage[1].kind = SLOT & stage[1].write = W_CLEAR & stage[1].last & stage[0].kind = LOOKUP;

cover "write slots back to back"
  is_write_slot(stage[0]) & is_write_slot(stage[1]);

cover "read rides on a write slot into the level-32 stage"
  stage[4].kind = SLOT & stage[4].write = W_L16 & stage[4].read = R_L32_LOW;

cover "lookup between two write slots"
  is_write_slot(stage[4]) & stage[3].kind = LOOKUP & is_write_slot(stage[2]);
