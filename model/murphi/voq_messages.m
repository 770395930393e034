-- ------------------------------------------------------------------
-- voq_messages.m    Queue operations as messages
-- ------------------------------------------------------------------

-- FAULT selects a known-bad variant, 0 is the design:
--   1  eligibility from a non-empty flag that the dequeue clears late
--   2  credits counted at the dequeue output
--   3  admission that sees the free list, not the free count
--   4  deq_tx_empty raised with a credit pulse still to come
const
  QUEUES       : 2;
  DESCRIPTORS  : 3;
  LIMIT        : 2;
  CREDIT_LIMIT : 2;
  TIMEOUT      : 2;
  ENGINE_DEPTH : 3;
  FAULT        : 0;

type
  queue_t   : 0..QUEUES-1;
  desc_t    : 0..DESCRIPTORS-1;
  count_t   : 0..DESCRIPTORS;
  data_t    : 0..1;
  credit_t  : 0..CREDIT_LIMIT;
  used_t    : 0..CREDIT_LIMIT+ENGINE_DEPTH+1;
  timer_t   : 0..TIMEOUT;
  slot_t    : 0..ENGINE_DEPTH-1;
  fill_t    : 0..ENGINE_DEPTH;
  op_kind_t : enum { OP_ALLOC, OP_GRANT };

  operation_t : record
    kind  : op_kind_t;
    queue : queue_t;
    data  : data_t;
  end;

  list_t : record
    empty : boolean;
    head  : desc_t;
    tail  : desc_t;
  end;

var
  -- enqueue port, one request held
  port_valid  : boolean;
  port_queue  : queue_t;
  port_data   : data_t;

  -- admission and scheduler
  pending     : array [queue_t] of count_t;
  free_count  : count_t;
  nonempty    : array [queue_t] of boolean;
  outstanding : credit_t;
  output_used : used_t;
  credit_on   : boolean;
  xoff        : array [queue_t] of boolean;
  timer       : array [queue_t] of timer_t;

  -- queue engine, operations in issue order
  engine      : array [slot_t] of operation_t;
  engine_fill : fill_t;
  lists       : array [queue_t] of list_t;
  free_list   : list_t;
  link        : array [desc_t] of desc_t;
  memory      : array [desc_t] of data_t;

  -- released descriptors on their way to the free list
  released    : array [desc_t] of boolean;

  -- queue-empty notices to the scheduler (fault 1 only)
  empty_note  : array [queue_t] of boolean;

  -- stack-port transmit
  tx_held     : credit_t;
  tx_pulses   : used_t;

  -- reference order of admitted descriptors
  expect      : array [queue_t] of array [desc_t] of data_t;
  expect_fill : array [queue_t] of count_t;

-- ==================================================================
-- Helpers
-- ==================================================================

function list_length(l : list_t) : count_t;
var
  d : desc_t;
  n : count_t;
begin
  if l.empty then
    return 0;
  end;
  d := l.head;
  n := 1;
  while d != l.tail do
    assert n < DESCRIPTORS "linked list longer than the descriptor count";
    d := link[d];
    n := n + 1;
  end;
  return n;
end;

function on_list(l : list_t; x : desc_t) : boolean;
var
  d : desc_t;
  n : count_t;
begin
  if l.empty then
    return false;
  end;
  d := l.head;
  n := 1;
  while true do
    if d = x then
      return true;
    end;
    if d = l.tail | n = DESCRIPTORS then
      return false;
    end;
    d := link[d];
    n := n + 1;
  end;
end;

function places(x : desc_t) : 0..QUEUES+2;
var
  n : 0..QUEUES+2;
begin
  n := 0;
  if on_list(free_list, x) then
    n := n + 1;
  end;
  if released[x] then
    n := n + 1;
  end;
  for q : queue_t do
    if on_list(lists[q], x) then
      n := n + 1;
    end;
  end;
  return n;
end;

function allocs_in_flight() : fill_t;
var
  n : fill_t;
begin
  n := 0;
  for s : slot_t do
    if s < engine_fill & engine[s].kind = OP_ALLOC then
      n := n + 1;
    end;
  end;
  return n;
end;

function ops_in_flight(k : op_kind_t; q : queue_t) : fill_t;
var
  n : fill_t;
begin
  n := 0;
  for s : slot_t do
    if s < engine_fill & engine[s].kind = k & engine[s].queue = q then
      n := n + 1;
    end;
  end;
  return n;
end;

function eligible(q : queue_t) : boolean;
var
  has_work  : boolean;
  has_credit : boolean;
begin
  if FAULT = 1 then
    has_work := nonempty[q];
  else
    has_work := pending[q] > 0;
  end;
  if FAULT = 2 then
    has_credit := output_used < CREDIT_LIMIT;
  else
    has_credit := outstanding < CREDIT_LIMIT;
  end;
  return has_work & has_credit & credit_on & !xoff[q];
end;

function tx_empty() : boolean;
begin
  if FAULT = 4 then
    return tx_held = 0;
  end;
  return tx_held = 0 & tx_pulses = 0;
end;

procedure push_list(var l : list_t; d : desc_t);
begin
  if l.empty then
    l.empty := false;
    l.head := d;
  else
    link[l.tail] := d;
  end;
  l.tail := d;
  undefine link[d];
end;

procedure pop_list(var l : list_t; var d : desc_t);
begin
  d := l.head;
  if l.head = l.tail then
    l.empty := true;
    undefine l.head;
    undefine l.tail;
  else
    l.head := link[d];
  end;
  undefine link[d];
end;

procedure push_engine(k : op_kind_t; q : queue_t; x : data_t);
begin
  assert engine_fill < ENGINE_DEPTH "queue engine overrun";
  engine[engine_fill].kind := k;
  engine[engine_fill].queue := q;
  engine[engine_fill].data := x;
  engine_fill := engine_fill + 1;
end;

procedure core_reset();
begin
  undefine port_queue;
  undefine port_data;
  port_valid := false;
  undefine engine;
  engine_fill := 0;
  undefine link;
  undefine memory;
  undefine expect;
  for q : queue_t do
    pending[q] := 0;
    nonempty[q] := false;
    xoff[q] := false;
    undefine timer[q];
    lists[q].empty := true;
    undefine lists[q].head;
    undefine lists[q].tail;
    empty_note[q] := false;
    expect_fill[q] := 0;
  end;
  for d : desc_t do
    released[d] := false;
    if d < DESCRIPTORS - 1 then
      link[d] := d + 1;
    end;
  end;
  free_list.empty := false;
  free_list.head := 0;
  free_list.tail := DESCRIPTORS - 1;
  free_count := DESCRIPTORS;
  outstanding := 0;
  output_used := 0;
  credit_on := false;
end;

-- ==================================================================
-- Start
-- ==================================================================

startstate "after core reset, transmit idle"
begin
  tx_held := 0;
  tx_pulses := 0;
  core_reset();
end;

-- ==================================================================
-- Enqueue port and admission
-- ==================================================================

ruleset q : queue_t; x : data_t do
  rule "ingress offers an enqueue"
    !port_valid
  ==>
  begin
    port_valid := true;
    port_queue := q;
    port_data := x;
  end;
end;

-- The limit and the free count are decided together, before the
-- pending count moves, so a queue under its limit meets an empty
-- free list as refusal reason 2.
rule "admission decides"
  port_valid & engine_fill < ENGINE_DEPTH
==>
var
  q         : queue_t;
  has_free  : boolean;
begin
  q := port_queue;
  if FAULT = 3 then
    has_free := !free_list.empty;
  else
    has_free := free_count > 0;
  end;

  if pending[q] >= LIMIT then
    cover "refused at the limit" true;
  elsif !has_free then
    cover "refused for an empty free list" true;
    cover "refused for an empty free list with a queue at its limit"
      exists r : queue_t do pending[r] = LIMIT endexists;
    cover "refused for an empty free list with allocations in flight"
      allocs_in_flight() > 0;
  else
    pending[q] := pending[q] + 1;
    if FAULT = 1 then
      nonempty[q] := true;
    end;
    if FAULT != 3 then
      free_count := free_count - 1;
    end;
    expect[q][expect_fill[q]] := port_data;
    expect_fill[q] := expect_fill[q] + 1;
    push_engine(OP_ALLOC, q, port_data);
  end;

  port_valid := false;
  undefine port_queue;
  undefine port_data;
end;

-- ==================================================================
-- Scheduler
-- ==================================================================

ruleset q : queue_t do
  rule "scheduler grants"
    eligible(q) & engine_fill < ENGINE_DEPTH
  ==>
  begin
    if pending[q] > 0 then
      pending[q] := pending[q] - 1;
    end;
    if FAULT != 2 then
      outstanding := outstanding + 1;
    end;
    push_engine(OP_GRANT, q, 0);
    undefine engine[engine_fill - 1].data;
  end;
end;

ruleset q : queue_t do
  rule "scheduler takes a queue-empty notice"
    empty_note[q]
  ==>
  begin
    empty_note[q] := false;
    nonempty[q] := false;
  end;
end;

-- ==================================================================
-- Queue engine
-- ==================================================================

rule "engine takes the oldest operation"
  engine_fill > 0
==>
var
  op : operation_t;
  d  : desc_t;
begin
  op := engine[0];
  for s : slot_t do
    if s + 1 < engine_fill then
      engine[s] := engine[s + 1];
    end;
  end;
  engine_fill := engine_fill - 1;
  undefine engine[engine_fill];

  if op.kind = OP_ALLOC then
    if free_list.empty then
      error "allocation from an empty free list";
    end;
    pop_list(free_list, d);
    memory[d] := op.data;
    push_list(lists[op.queue], d);
  else
    if lists[op.queue].empty then
      error "grant of a queue with nothing admitted";
    end;
    cover "grant of a queue holding one descriptor"
      lists[op.queue].head = lists[op.queue].tail;
    pop_list(lists[op.queue], d);
    if FAULT = 1 & lists[op.queue].empty then
      empty_note[op.queue] := true;
    end;

    -- dequeue output to transmit
    if tx_held = CREDIT_LIMIT then
      error "packet output without a credit";
    end;
    if expect_fill[op.queue] = 0 then
      error "packet output that was never admitted";
    end;
    if memory[d] != expect[op.queue][0] then
      error "descriptor out of order or corrupted";
    end;
    for i : desc_t do
      if i + 1 < expect_fill[op.queue] then
        expect[op.queue][i] := expect[op.queue][i + 1];
      end;
    end;
    expect_fill[op.queue] := expect_fill[op.queue] - 1;
    undefine expect[op.queue][expect_fill[op.queue]];
    tx_held := tx_held + 1;
    if FAULT = 2 then
      output_used := output_used + 1;
    end;

    undefine memory[d];
    released[d] := true;
  end;
end;

ruleset d : desc_t do
  rule "free list takes a released descriptor"
    released[d]
  ==>
  begin
    released[d] := false;
    push_list(free_list, d);
    if FAULT != 3 then
      free_count := free_count + 1;
    end;
  end;
end;

-- ==================================================================
-- Transmit and credits
-- ==================================================================

rule "transmit sends a packet and owes a credit"
  tx_held > 0
==>
begin
  tx_held := tx_held - 1;
  tx_pulses := tx_pulses + 1;
end;

-- A pulse with nothing outstanding, or before credits are enabled,
-- is ignored and counted as a credit error.
rule "credit pulse arrives"
  tx_pulses > 0
==>
begin
  tx_pulses := tx_pulses - 1;
  if credit_on & outstanding > 0 then
    outstanding := outstanding - 1;
  end;
  cover "credit pulse ignored" !credit_on | outstanding = 0;
  if FAULT = 2 & credit_on & output_used > 0 then
    output_used := output_used - 1;
  end;
end;

rule "credits enabled by deq_tx_empty"
  !credit_on & tx_empty()
==>
begin
  credit_on := true;
end;

-- ==================================================================
-- Backpressure
-- ==================================================================

ruleset q : queue_t do
  rule "XOFF message"
    true
  ==>
  begin
    xoff[q] := true;
    timer[q] := TIMEOUT;
  end;

  rule "XON message"
    xoff[q]
  ==>
  begin
    xoff[q] := false;
    undefine timer[q];
  end;
end;

rule "refresh tick"
  exists q : queue_t do xoff[q] endexists
==>
begin
  for q : queue_t do
    if xoff[q] then
      timer[q] := timer[q] - 1;
      if timer[q] = 0 then
        xoff[q] := false;
        undefine timer[q];
      end;
    end;
  end;
end;

-- ==================================================================
-- Core reset
-- ==================================================================

-- Transmit keeps its packets and its credit pulses across the reset.
rule "core reset"
  true
==>
begin
  core_reset();
end;

-- ==================================================================
-- Properties
-- ==================================================================

invariant "every descriptor in exactly one place"
  forall d : desc_t do places(d) = 1 endforall;

invariant "free count counts allocations in flight"
  FAULT = 3 | free_count + allocs_in_flight() = list_length(free_list);

invariant "pending count is admitted less granted"
  FAULT = 1 |
  forall q : queue_t do
    pending[q] + ops_in_flight(OP_GRANT, q)
      = list_length(lists[q]) + ops_in_flight(OP_ALLOC, q)
  endforall;

invariant "reference order matches the queue"
  forall q : queue_t do
    expect_fill[q] = list_length(lists[q]) + ops_in_flight(OP_ALLOC, q)
  endforall;

function grants_in_flight() : fill_t;
var
  n : fill_t;
begin
  n := 0;
  for q : queue_t do
    n := n + ops_in_flight(OP_GRANT, q);
  end;
  return n;
end;

invariant "outstanding counts every granted packet not yet credited"
  FAULT = 2 | FAULT = 4 | !credit_on |
  outstanding = grants_in_flight() + tx_held + tx_pulses;

liveness "every queue can drain"
  engine_fill = 0 & !port_valid & tx_held = 0 & tx_pulses = 0 &
  forall q : queue_t do lists[q].empty & pending[q] = 0 endforall;
