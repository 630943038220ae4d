-- Partition crossing between clk_core and clk_ch

const
  PARTS: 2;
  READS: 2;
  DEPTH: 2;
  CREDITS: 2;

  -- handshake phases, Gray coded so that each step changes one bit. A core
  -- reset moves RUN to STOPPED and holds every other phase. A channel reset
  -- steps READY back through CLEARED to STOPPED and holds STOPPED.
  RUN: 0;
  STOPPED: 1;
  CLEARED: 3;
  READY: 2;
  NONE: PARTS;

type
  code_t: 0..3;
  part_t: 0..PARTS-1;
  current_t: 0..PARTS;
  pointer_t: 0..2*DEPTH-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..CREDITS;
  tag_t: 0..1;
  bit_t: 0..1;

  read_t: record
    stale: boolean;
    tag: tag_t;
  end;

  slot_data_t: record
    valid: boolean;
    stale: boolean;
  end;

var
  -- core side
  core_reset: boolean;
  core_phase: code_t;
  core_toggle: array [part_t] of bit_t;
  core_release_sync: array [part_t] of bit_t;
  core_read: pointer_t;
  core_write_sync: pointer_t;
  core_sees: code_t;
  abort_active: boolean;

  -- channel side
  ch_reset: boolean;
  ch_phase: code_t;
  ch_release: array [part_t] of bit_t;
  ch_toggle_sync: array [part_t] of bit_t;
  ch_draining: array [part_t] of boolean;
  ch_left: array [part_t] of 0..READS;
  ch_current: current_t;
  ch_write: pointer_t;
  ch_read_sync: pointer_t;
  ch_sees: code_t;
  ch_credits: count_t;
  ch_tag: tag_t;
  pending: array [count_t] of read_t;
  pending_count: count_t;
  buffer: array [count_t] of read_t;
  buffer_count: count_t;
  fifo: array [slot_t] of slot_data_t;

  -- controller
  owed: array [count_t] of read_t;
  owed_count: count_t;
  row_open: boolean;

  -- checker state
  part_fresh: array [part_t] of boolean;
  part_stale: array [part_t] of boolean;
  abort_round: boolean;
  core_round: boolean;
  abort_owed: boolean;
  ch_unserved: boolean;

function distance(write: pointer_t; read: pointer_t): pointer_t;
begin
  return (write + 2 * DEPTH - read) % (2 * DEPTH);
end;

function next_pointer(pointer: pointer_t): pointer_t;
begin
  return (pointer + 1) % (2 * DEPTH);
end;

function all_released_zero(): boolean;
begin
  for part: part_t do
    if core_release_sync[part] != 0 then return false; endif;
  endfor;
  return true;
end;

function all_core_toggles_zero(): boolean;
begin
  for part: part_t do
    if core_toggle[part] != 0 then return false; endif;
  endfor;
  return true;
end;

function all_toggles_zero(): boolean;
begin
  for part: part_t do
    if ch_toggle_sync[part] != 0 then return false; endif;
  endfor;
  return true;
end;

procedure core_set_phase(phase: code_t);
begin
  core_phase := phase;
end;

-- status_ready of the partition, before the top's part of the abort
function core_ready(): boolean;
begin
  return !core_reset & core_phase = RUN & core_sees != STOPPED & !abort_active;
end;

-- After a channel reset the partition serves only once the channel side has
-- restarted, out of reset, up to READY
procedure check_ready_rise(before: boolean);
begin
  if !before & core_ready() & ch_unserved then
    error "status_ready raised before the channel side restarted after its reset";
  endif;
end;

procedure ch_set_phase(phase: code_t);
begin
  ch_phase := phase;
end;

procedure drop_element(item: read_t);
begin
  if !item.stale & !abort_round then
    error "element of a live request lost without an abort";
  endif;
end;

procedure clear_buffer();
begin
  for index: count_t do
    if index < buffer_count then drop_element(buffer[index]); endif;
    undefine buffer[index];
  endfor;
  buffer_count := 0;
end;

procedure clear_pending();
begin
  for index: count_t do undefine pending[index]; endfor;
  pending_count := 0;
end;

-- mark everything in flight as stale
procedure core_epoch_ends();
begin
  for index: count_t do
    if index < owed_count then owed[index].stale := true; endif;
    if index < buffer_count then buffer[index].stale := true; endif;
  endfor;
  for slot: slot_t do
    if fifo[slot].valid then fifo[slot].stale := true; endif;
  endfor;
  for part: part_t do part_stale[part] := true; endfor;
end;

-- Power-up leaves each phase register at any value, with both resets asserted
ruleset start_core: code_t; start_ch: code_t do
startstate "power-up with both resets"
begin
  core_reset := true;
  core_phase := start_core;
  core_read := 0;
  core_write_sync := 0;
  core_sees := start_ch;
  abort_active := false;
  ch_reset := true;
  ch_phase := start_ch;
  ch_current := NONE;
  ch_write := 0;
  ch_read_sync := 0;
  ch_sees := start_core;
  ch_credits := CREDITS;
  ch_tag := 0;
  pending_count := 0;
  buffer_count := 0;
  owed_count := 0;
  row_open := false;
  abort_round := true;
  core_round := true;
  abort_owed := false;
  ch_unserved := false;
  for part: part_t do
    core_toggle[part] := 0;
    core_release_sync[part] := 0;
    ch_release[part] := 0;
    ch_toggle_sync[part] := 0;
    ch_draining[part] := false;
    ch_left[part] := 0;
    part_fresh[part] := false;
    part_stale[part] := true;
  endfor;
  for slot: slot_t do
    fifo[slot].valid := false;
    undefine fifo[slot].stale;
  endfor;
  for index: count_t do
    undefine pending[index];
    undefine buffer[index];
    undefine owed[index];
  endfor;
end;
end;

-- resets

rule "core reset asserts"
  !core_reset
==>
begin
  core_reset := true;
  if core_phase = RUN then core_set_phase(STOPPED); endif;
  core_epoch_ends();
  abort_active := false;
  core_round := true;
  abort_owed := false;
  ch_unserved := false;
end;

-- A power-up RUN stops at the first edge in reset
rule "core reset stops a power-up RUN"
  core_reset & core_phase = RUN
==>
begin
  core_set_phase(STOPPED);
end;

-- While held in CLEARED or READY, the reset keeps the crossing registers at zero
rule "core reset zeroes its crossing registers"
  core_reset & (core_phase = CLEARED | core_phase = READY)
  & (core_read != 0 | !all_core_toggles_zero())
==>
begin
  for part: part_t do core_toggle[part] := 0; endfor;
  core_read := 0;
end;

-- The reset lasts at least 16 clk_core cycles, so a power-up RUN has stopped
rule "core reset ends"
  core_reset & core_phase != RUN
==>
begin
  core_reset := false;
end;

rule "channel reset asserts"
  !ch_reset
==>
begin
  ch_reset := true;
  if ch_phase = RUN then ch_set_phase(STOPPED); endif;
  abort_round := true;
  -- A channel reset alone must abort, unless it joins an abort under way or
  -- comes after a core reset before the core side has seen the channel side
  -- clear for it.
  if !core_reset & !abort_active
     & !(core_round & (core_phase = STOPPED | core_sees = STOPPED)) then
    abort_owed := true;
  endif;
  for part: part_t do
    ch_draining[part] := false;
    ch_left[part] := 0;
  endfor;
  ch_current := NONE;
  ch_credits := CREDITS;
  clear_pending();
  clear_buffer();
  for index: count_t do undefine owed[index]; endfor;
  owed_count := 0;
  row_open := false;
end;

-- Each step changes one bit. A power-up RUN stops at the first edge, and in
-- READY and CLEARED the reset keeps the crossing registers at zero.
rule "channel reset steps back"
  ch_reset & ch_phase != STOPPED
==>
begin
  if ch_phase = READY then
    for part: part_t do ch_release[part] := 0; endfor;
    ch_write := 0;
    ch_set_phase(CLEARED);
  elsif ch_phase = CLEARED then
    for part: part_t do ch_release[part] := 0; endfor;
    ch_write := 0;
    ch_set_phase(STOPPED);
  else
    ch_set_phase(STOPPED);
  endif;
end;

-- The reset lasts at least 16 clk_ch cycles, longer than either side takes
-- to see the other settle
rule "channel reset ends"
  ch_reset & ch_phase = STOPPED & core_sees = STOPPED & ch_sees = core_phase
==>
begin
  if abort_owed then
    error "channel reset ends with no abort started";
  endif;
  if core_ready() then
    error "status_ready at 1 at the end of a channel reset";
  endif;
  ch_reset := false;
end;

-- synchronizers, which have no reset

-- Every synchronizer of one direction has the same depth and samples on the
-- same edge, and each source changes one bit a step, so one rule takes all.
-- The core side starts an abort when it sees the channel side arrive at
-- STOPPED while it is not STOPPED itself.
rule "core samples the channel side"
  core_sees != ch_phase | core_write_sync != ch_write | core_release_sync != ch_release
==>
var
  before: boolean;
begin
  before := core_ready();
  if core_sees != STOPPED & ch_phase = STOPPED & !core_reset & core_phase != STOPPED then
    abort_active := true;
    abort_owed := false;
  endif;
  if core_sees != STOPPED & ch_phase = STOPPED & ch_reset then
    ch_unserved := true;
  endif;
  core_sees := ch_phase;
  core_write_sync := ch_write;
  for part: part_t do core_release_sync[part] := ch_release[part]; endfor;
  check_ready_rise(before);
end;

rule "channel samples the core side"
  ch_sees != core_phase | ch_read_sync != core_read | ch_toggle_sync != core_toggle
==>
begin
  ch_sees := core_phase;
  ch_read_sync := core_read;
  for part: part_t do ch_toggle_sync[part] := core_toggle[part]; endfor;
end;

-- core side transfers

ruleset part: part_t do
  rule "core scatters a batch and hands the part off"
    !core_reset & core_phase = RUN & core_toggle[part] = core_release_sync[part]
  ==>
  begin
    if ch_draining[part] then
      error "core overwrites a part that the drain still reads";
    endif;
    part_fresh[part] := true;
    part_stale[part] := false;
    core_toggle[part] := 1 - core_toggle[part];
  end;
end;

rule "core takes an element"
  !core_reset & core_phase = RUN & core_read != core_write_sync
==>
begin
  if !fifo[core_read % DEPTH].valid then
    error "core reads a FIFO slot that holds no element";
  endif;
  if fifo[core_read % DEPTH].stale then
    error "stale element accepted as good";
  endif;
  fifo[core_read % DEPTH].valid := false;
  undefine fifo[core_read % DEPTH].stale;
  core_read := next_pointer(core_read);
end;

-- core side handshake

rule "core stops"
  !core_reset & core_phase = RUN & core_sees = STOPPED
==>
begin
  core_set_phase(STOPPED);
end;

rule "core clears its crossing registers"
  !core_reset & core_phase = STOPPED & (core_sees = STOPPED | core_sees = CLEARED)
==>
begin
  for part: part_t do core_toggle[part] := 0; endfor;
  core_read := 0;
  core_set_phase(CLEARED);
end;

rule "core is ready"
  !core_reset & core_phase = CLEARED & (core_sees = CLEARED | core_sees = READY)
  & core_write_sync = 0 & all_released_zero()
==>
begin
  core_set_phase(READY);
end;

-- The other side may have run and stopped again on its own reset before this
-- side saw it run, so STOPPED also lets this side run, and it stops at once.
rule "core runs"
  !core_reset & core_phase = READY & (core_sees = READY | core_sees = RUN | core_sees = STOPPED)
==>
begin
  core_set_phase(RUN);
  if core_sees != STOPPED then core_round := false; endif;
  check_ready_rise(false);
end;

-- The end marker may come at any time, so the abort may end whenever the
-- crossing runs and the channel side is not stopped
rule "abort ends"
  !core_reset & abort_active & core_phase = RUN & core_sees != STOPPED
==>
begin
  abort_active := false;
  check_ready_rise(false);
end;

-- channel side transfers

ruleset part: part_t do
  rule "channel takes a hand-off"
    !ch_reset & ch_phase = RUN & ch_sees = RUN
    & ch_toggle_sync[part] != ch_release[part] & !ch_draining[part]
  ==>
  begin
    if !part_fresh[part] then
      error "drain of a part that was not handed off";
    endif;
    ch_draining[part] := true;
    ch_left[part] := READS;
  end;

  rule "channel issues a read"
    !ch_reset & ch_phase = RUN & ch_draining[part] & ch_left[part] > 0
    & ((ch_current = NONE & ch_sees = RUN) | ch_current = part)
    & ch_credits > 0 & pending_count < CREDITS & owed_count < CREDITS
  ==>
  begin
    if ch_left[part] = READS then
      if row_open then
        error "open_row while the row of another bucket is open";
      endif;
      row_open := true;
      ch_current := part;
    endif;
    pending[pending_count].tag := ch_tag;
    pending[pending_count].stale := part_stale[part];
    pending_count := pending_count + 1;
    owed[owed_count].tag := ch_tag;
    owed[owed_count].stale := part_stale[part];
    owed_count := owed_count + 1;
    ch_tag := 1 - ch_tag;
    ch_credits := ch_credits - 1;
    ch_left[part] := ch_left[part] - 1;
    if ch_left[part] = 0 then
      row_open := false;
      ch_current := NONE;
      ch_draining[part] := false;
      part_fresh[part] := false;
      ch_release[part] := 1 - ch_release[part];
    endif;
  end;
end;

rule "controller returns a read"
  owed_count > 0
==>
var
  item: read_t;
begin
  item := owed[0];
  for index: count_t do
    if index + 1 < owed_count then owed[index] := owed[index + 1]; endif;
  endfor;
  owed_count := owed_count - 1;
  undefine owed[owed_count];
  if pending_count = 0 then
    error "read data arrives with no pending entry";
  endif;
  if pending[0].tag != item.tag then
    error "read data paired with the wrong pending entry";
  endif;
  for index: count_t do
    if index + 1 < pending_count then pending[index] := pending[index + 1]; endif;
  endfor;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
  if ch_phase = RUN & ch_sees = RUN then
    buffer[buffer_count] := item;
    buffer_count := buffer_count + 1;
  else
    drop_element(item);
    ch_credits := ch_credits + 1;
  endif;
end;

rule "channel moves an element into the FIFO"
  !ch_reset & ch_phase = RUN & buffer_count > 0 & distance(ch_write, ch_read_sync) < DEPTH
==>
begin
  if fifo[ch_write % DEPTH].valid then
    error "FIFO slot overwritten before it was read";
  endif;
  fifo[ch_write % DEPTH].valid := true;
  fifo[ch_write % DEPTH].stale := buffer[0].stale;
  for index: count_t do
    if index + 1 < buffer_count then buffer[index] := buffer[index + 1]; endif;
  endfor;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
  ch_write := next_pointer(ch_write);
  ch_credits := ch_credits + 1;
end;

-- channel side handshake

rule "channel stops"
  !ch_reset & ch_phase = RUN & ch_sees = STOPPED
  & ch_current = NONE & owed_count = 0 & pending_count = 0
==>
begin
  ch_set_phase(STOPPED);
end;

rule "channel clears its crossing registers"
  !ch_reset & ch_phase = STOPPED & (ch_sees = STOPPED | ch_sees = CLEARED)
==>
begin
  if owed_count != 0 then
    error "crossing cleared while the controller still owes reads";
  endif;
  for part: part_t do
    ch_release[part] := 0;
    ch_draining[part] := false;
    ch_left[part] := 0;
  endfor;
  ch_write := 0;
  clear_buffer();
  for slot: slot_t do
    if fifo[slot].valid then
      if !fifo[slot].stale & !abort_round then
        error "element of a live request lost in the FIFO";
      endif;
    endif;
    fifo[slot].valid := false;
    undefine fifo[slot].stale;
  endfor;
  ch_credits := CREDITS;
  ch_set_phase(CLEARED);
end;

rule "channel is ready"
  !ch_reset & ch_phase = CLEARED & (ch_sees = CLEARED | ch_sees = READY)
  & ch_read_sync = 0 & all_toggles_zero()
==>
begin
  ch_set_phase(READY);
  ch_unserved := false;
end;

rule "channel runs"
  !ch_reset & ch_phase = READY & (ch_sees = READY | ch_sees = RUN | ch_sees = STOPPED)
==>
begin
  ch_set_phase(RUN);
  abort_round := false;
end;

-- properties

invariant "pointers within the FIFO depth while both sides run"
  (core_phase = RUN & ch_phase = RUN) -> distance(ch_write, core_read) <= DEPTH;

invariant "controller row open only inside a bucket"
  row_open = (ch_current != NONE);

invariant "credits account for every element"
  ch_credits + owed_count + buffer_count = CREDITS;

liveness "crossing runs again"
  core_phase = RUN & ch_phase = RUN & !core_reset & !ch_reset;

liveness "partition serves again"
  core_ready();

liveness "elements drain"
  owed_count = 0 & buffer_count = 0 & core_read = ch_write;
