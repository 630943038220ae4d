-- Channel abort between the top and one partition

const
  WINDOW: 2;
  REQUEST_CREDITS: 2;
  RETURN_CREDITS: 2;
  LINK: 5;

type
  seq_t: 0..WINDOW-1;
  gen_t: 0..1;
  request_count_t: 0..REQUEST_CREDITS;
  return_count_t: 0..RETURN_CREDITS;
  link_count_t: 0..LINK;
  link_index_t: 0..LINK-1;
  return_index_t: 0..RETURN_CREDITS-1;
  window_count_t: 0..WINDOW;

  seq_state_t: enum {FREE, WAITING, SENT, GOOD, FAILED};
  down_kind_t: enum {REQUEST_WORD, END_MARKER};
  up_kind_t: enum {ELEMENT_WORD, ABORT_MARKER, STATUS_CHANGE};
  partition_state_t: enum {SERVING, ABORTING, WAIT_END, WAIT_RUN};

  down_t: record
    kind: down_kind_t;
    seq: seq_t;
    gen: gen_t;
  end;

  up_t: record
    kind: up_kind_t;
    seq: seq_t;
    gen: gen_t;
    ready: boolean;
  end;

var
  -- top
  seq_state: array [seq_t] of seq_state_t;
  seq_gen: array [seq_t] of gen_t;
  next_seq: seq_t;
  head_seq: seq_t;
  station: array [seq_t] of seq_t;
  station_count: window_count_t;
  request_credits: request_count_t;
  aborted: boolean;
  end_sent: boolean;
  ready_seen: boolean;
  return_queue: array [return_index_t] of up_t;
  return_count: 0..RETURN_CREDITS;

  -- strip in both directions, in order
  down_link: array [request_count_t] of down_t;
  down_count: request_count_t;
  request_credit_link: request_count_t;
  up_link: array [link_index_t] of up_t;
  up_count: link_count_t;
  return_credit_link: return_count_t;

  -- partition
  partition_state: partition_state_t;
  request_queue: array [request_count_t] of down_t;
  queue_count: request_count_t;
  batch: array [request_count_t] of down_t;
  batch_count: request_count_t;
  return_credits: return_count_t;
  status_ready: boolean;
  crossing_runs: boolean;

function credited_up(): link_count_t;
var
  count: link_count_t;
begin
  count := 0;
  for index: link_index_t do
    if index < up_count & up_link[index].kind != STATUS_CHANGE then count := count + 1; endif;
  endfor;
  return count;
end;

procedure push_up(kind: up_kind_t; seq: seq_t; gen: gen_t; ready: boolean);
begin
  if up_count = LINK then
    error "return link overflow";
  endif;
  up_link[up_count].kind := kind;
  if kind = ELEMENT_WORD then
    up_link[up_count].seq := seq;
    up_link[up_count].gen := gen;
  endif;
  if kind = STATUS_CHANGE then
    up_link[up_count].ready := ready;
  endif;
  up_count := up_count + 1;
end;

procedure push_down(kind: down_kind_t; seq: seq_t; gen: gen_t);
begin
  down_link[down_count].kind := kind;
  if kind = REQUEST_WORD then
    down_link[down_count].seq := seq;
    down_link[down_count].gen := gen;
  endif;
  down_count := down_count + 1;
end;

startstate "after reset"
begin
  for seq: seq_t do
    seq_state[seq] := FREE;
    seq_gen[seq] := 0;
    undefine station[seq];
  endfor;
  next_seq := 0;
  head_seq := 0;
  station_count := 0;
  request_credits := REQUEST_CREDITS;
  aborted := false;
  end_sent := false;
  ready_seen := true;
  for index: return_index_t do undefine return_queue[index]; endfor;
  return_count := 0;
  for index: request_count_t do
    undefine down_link[index];
    undefine request_queue[index];
    undefine batch[index];
  endfor;
  down_count := 0;
  request_credit_link := 0;
  for index: link_index_t do undefine up_link[index]; endfor;
  up_count := 0;
  return_credit_link := 0;
  partition_state := SERVING;
  queue_count := 0;
  batch_count := 0;
  return_credits := RETURN_CREDITS;
  status_ready := true;
  crossing_runs := true;
end;

-- top: ingress and lanes

rule "top accepts an index"
  seq_state[next_seq] = FREE
==>
begin
  seq_gen[next_seq] := 1 - seq_gen[next_seq];
  if aborted then
    seq_state[next_seq] := FAILED;
  else
    seq_state[next_seq] := WAITING;
    station[station_count] := next_seq;
    station_count := station_count + 1;
  endif;
  next_seq := (next_seq + 1) % WINDOW;
end;

rule "station sends a request"
  !aborted & station_count > 0 & request_credits > 0
==>
var
  seq: seq_t;
begin
  seq := station[0];
  for index: seq_t do
    if index + 1 < station_count then station[index] := station[index + 1]; endif;
  endfor;
  station_count := station_count - 1;
  undefine station[station_count];
  push_down(REQUEST_WORD, seq, seq_gen[seq]);
  request_credits := request_credits - 1;
  seq_state[seq] := SENT;
end;

rule "station sends the end marker"
  aborted & !end_sent & request_credits > 0
==>
begin
  push_down(END_MARKER, 0, 0);
  request_credits := request_credits - 1;
  end_sent := true;
end;

rule "top takes a request credit"
  request_credit_link > 0
==>
begin
  request_credit_link := request_credit_link - 1;
  request_credits := request_credits + 1;
end;

-- top: return and reorder

rule "top receives from the partition"
  up_count > 0
==>
var
  message: up_t;
begin
  message := up_link[0];
  for index: link_index_t do
    if index + 1 < up_count then up_link[index] := up_link[index + 1]; endif;
  endfor;
  up_count := up_count - 1;
  undefine up_link[up_count];
  if message.kind = STATUS_CHANGE then
    -- leave the aborted state in the cycle that shows status_ready, because a
    -- new abort can lower it again in the next cycle
    ready_seen := message.ready;
    if message.ready & aborted & !end_sent then
      error "status_ready raised before the end marker was sent";
    endif;
    if message.ready & aborted & end_sent then
      aborted := false;
    endif;
  else
    if return_count = RETURN_CREDITS then
      error "return queue overflow";
    endif;
    if message.kind = ABORT_MARKER & return_count != 0 then
      error "abort marker behind elements in the return queue";
    endif;
    return_queue[return_count] := message;
    return_count := return_count + 1;
  endif;
end;

ruleset position: return_index_t do
  rule "reorder writes an element"
    position < return_count & return_queue[position].kind = ELEMENT_WORD
  ==>
  var
    message: up_t;
  begin
    message := return_queue[position];
    if seq_state[message.seq] != SENT | seq_gen[message.seq] != message.gen then
      error "stale element accepted as good";
    endif;
    seq_state[message.seq] := GOOD;
    for index: return_index_t do
      if index >= position & index + 1 < return_count then
        return_queue[index] := return_queue[index + 1];
      endif;
    endfor;
    return_count := return_count - 1;
    undefine return_queue[return_count];
    return_credit_link := return_credit_link + 1;
  end;
end;

rule "abort marker leaves the return queue"
  return_count = 1 & return_queue[0].kind = ABORT_MARKER
==>
begin
  if aborted then
    error "abort marker while the top is already aborted";
  endif;
  return_count := 0;
  undefine return_queue[0];
  return_credit_link := return_credit_link + 1;
  aborted := true;
  end_sent := false;
  for seq: seq_t do
    if seq_state[seq] = WAITING | seq_state[seq] = SENT then
      seq_state[seq] := FAILED;
    endif;
    undefine station[seq];
  endfor;
  station_count := 0;
end;

rule "top delivers the head element"
  seq_state[head_seq] = GOOD | seq_state[head_seq] = FAILED
==>
begin
  seq_state[head_seq] := FREE;
  head_seq := (head_seq + 1) % WINDOW;
end;

-- partition

rule "partition takes a request"
  down_count > 0 & queue_count < REQUEST_CREDITS
==>
begin
  request_queue[queue_count] := down_link[0];
  for index: request_count_t do
    if index + 1 < down_count then down_link[index] := down_link[index + 1]; endif;
  endfor;
  down_count := down_count - 1;
  undefine down_link[down_count];
  queue_count := queue_count + 1;
end;

rule "partition moves a request on"
  queue_count > 0 & (partition_state != SERVING | batch_count < REQUEST_CREDITS)
==>
var
  message: down_t;
begin
  message := request_queue[0];
  for index: request_count_t do
    if index + 1 < queue_count then request_queue[index] := request_queue[index + 1]; endif;
  endfor;
  queue_count := queue_count - 1;
  undefine request_queue[queue_count];
  request_credit_link := request_credit_link + 1;
  if message.kind = END_MARKER then
    if partition_state != WAIT_END then
      error "end marker in a state that does not expect it";
    endif;
    partition_state := WAIT_RUN;
  elsif partition_state = SERVING then
    batch[batch_count] := message;
    batch_count := batch_count + 1;
  elsif partition_state = WAIT_RUN then
    error "request after the end marker before status_ready";
  endif;
end;

ruleset position: request_count_t do
  rule "partition returns an element"
    partition_state = SERVING & position < batch_count & return_credits > 0
  ==>
  begin
    push_up(ELEMENT_WORD, batch[position].seq, batch[position].gen, false);
    for index: request_count_t do
      if index >= position & index + 1 < batch_count then batch[index] := batch[index + 1]; endif;
    endfor;
    batch_count := batch_count - 1;
    undefine batch[batch_count];
    return_credits := return_credits - 1;
  end;
end;

rule "partition takes a return credit"
  return_credit_link > 0
==>
begin
  return_credit_link := return_credit_link - 1;
  return_credits := return_credits + 1;
end;

-- A channel reset may come at any time, in the crossing restart too. One
-- during an abort joins it, since the top takes one marker an abort.
rule "channel reset"
  true
==>
begin
  crossing_runs := false;
  for index: request_count_t do undefine batch[index]; endfor;
  batch_count := 0;
  if partition_state = SERVING then
    partition_state := ABORTING;
    status_ready := false;
    push_up(STATUS_CHANGE, 0, 0, false);
  endif;
end;

rule "crossing runs again"
  !crossing_runs
==>
begin
  crossing_runs := true;
end;

rule "partition sends the abort marker"
  partition_state = ABORTING & return_credits = RETURN_CREDITS
==>
begin
  push_up(ABORT_MARKER, 0, 0, false);
  return_credits := return_credits - 1;
  partition_state := WAIT_END;
end;

rule "partition serves again"
  partition_state = WAIT_RUN & crossing_runs
==>
begin
  partition_state := SERVING;
  status_ready := true;
  push_up(STATUS_CHANGE, 0, 0, true);
end;

-- properties

invariant "request credits conserved"
  request_credits + down_count + queue_count + request_credit_link = REQUEST_CREDITS;

invariant "return credits conserved"
  return_credits + credited_up() + return_count + return_credit_link = RETURN_CREDITS;

liveness "window drains"
  seq_state[0] = FREE & seq_state[1] = FREE;

liveness "partition serves again"
  partition_state = SERVING & !aborted;
