-- ------------------------------------------------------------------
-- voq_pipeline.m    Queue engine pipeline, cycle by cycle
-- ------------------------------------------------------------------

-- One rule firing is one core clock cycle. Reads of the link and
-- state macros return data in the next cycle and never see a write
-- of their own cycle. FAULT selects a known-bad variant, 0 is the
-- design:
--   1  no link write buffer, a colliding write goes to the macro
--   2  no next-pointer bypass from the enqueue's tail-link write
--   3  no tail bypass from the enqueue's tail write (empty queue)
--   4  no head bypass from the dequeue's head write (back-to-back)
const
  QUEUES      : 2;
  DESCRIPTORS : 4;
  LANES       : 2;
  LIMIT       : 3;
  FAULT       : 0;

type
  queue_t : 0..QUEUES-1;
  input_t : 0..QUEUES;
  desc_t  : 0..DESCRIPTORS-1;
  count_t : 0..DESCRIPTORS;
  word_t  : 0..(DESCRIPTORS/LANES)-1;
  lane_t  : 0..LANES-1;
  phase_t : 0..1;

var
  phase       : phase_t;

  -- admission and scheduler
  pending     : array [queue_t] of count_t;
  free_count  : count_t;

  -- queue state: empty flags in flip-flops, head and tail macros
  empty_flag  : array [queue_t] of boolean;
  head_mem    : array [queue_t] of desc_t;
  tail_mem    : array [queue_t] of desc_t;

  -- link macro and its write buffer
  link_mem    : array [desc_t] of desc_t;
  buffer_on   : boolean;
  buffer_word : word_t;
  buffer_lane : array [lane_t] of boolean;
  buffer_data : array [lane_t] of desc_t;

  -- free list registers
  free_head   : desc_t;
  free_tail   : desc_t;
  free_length : count_t;
  head_due    : boolean;

  -- macro read data, one cycle after the read
  enq_tail_rd : desc_t;
  deq_head_rd : desc_t;
  deq_tail_rd : desc_t;
  deq_link_rd : desc_t;
  alloc_rd    : desc_t;

  -- enqueue stages
  e1_valid    : boolean;
  e1_queue    : queue_t;
  e1_desc     : desc_t;
  e2_valid    : boolean;
  e2_queue    : queue_t;
  e2_desc     : desc_t;
  e2_tail     : desc_t;
  e2_link     : boolean;
  e2_pop      : boolean;

  -- dequeue stages
  g_valid     : boolean;
  g_queue     : queue_t;
  d1_valid    : boolean;
  d1_queue    : queue_t;
  d2_valid    : boolean;
  d2_queue    : queue_t;
  d2_head     : desc_t;
  d2_last     : boolean;
  d2_next     : desc_t;
  d3_valid    : boolean;
  d3_queue    : queue_t;
  d3_head     : desc_t;

  -- reference order and descriptor ownership
  expect      : array [queue_t] of array [desc_t] of desc_t;
  expect_fill : array [queue_t] of count_t;
  in_use      : array [desc_t] of boolean;

-- ==================================================================
-- Link memory
-- ==================================================================

function word_of(d : desc_t) : word_t;
begin
  return d / LANES;
end;

function lane_of(d : desc_t) : lane_t;
begin
  return d % LANES;
end;

-- Read of one link: the macro word with the buffered lanes merged
procedure link_read(d : desc_t; var result : desc_t);
begin
  if buffer_on & buffer_word = word_of(d) & buffer_lane[lane_of(d)] then
    result := buffer_data[lane_of(d)];
  elsif isundefined(link_mem[d]) then
    undefine result;
  else
    result := link_mem[d];
  end;
end;

procedure buffer_put(d : desc_t; x : desc_t);
begin
  if !buffer_on then
    undefine buffer_data;
    for l : lane_t do
      buffer_lane[l] := false;
    end;
  end;
  buffer_on := true;
  buffer_word := word_of(d);
  buffer_lane[lane_of(d)] := true;
  buffer_data[lane_of(d)] := x;
end;

procedure buffer_drain();
begin
  for l : lane_t do
    if buffer_lane[l] then
      link_mem[buffer_word * LANES + l] := buffer_data[l];
    end;
  end;
  buffer_on := false;
  undefine buffer_word;
  undefine buffer_lane;
  undefine buffer_data;
end;

-- One write port. A write to the word being read in the same cycle
-- waits in the buffer, and the buffer drains in a cycle whose read is
-- of another word.
procedure link_write_port(write_on : boolean; wd : desc_t; wx : desc_t;
                          read_on : boolean; rd : desc_t);
begin
  if FAULT = 1 then
    if write_on then
      if read_on & word_of(rd) = word_of(wd) then
        error "link macro read and write of one word in one cycle";
      end;
      link_mem[wd] := wx;
    end;
    return;
  end;

  if write_on then
    if buffer_on & buffer_word = word_of(wd) then
      buffer_put(wd, wx);
    elsif read_on & word_of(rd) = word_of(wd) then
      cover "colliding write held in the buffer" true;
      if buffer_on then
        assert !(read_on & word_of(rd) = buffer_word) "write buffer full";
        buffer_drain();
      end;
      buffer_put(wd, wx);
    else
      link_mem[wd] := wx;
    end;
  end;

  if buffer_on & !(read_on & word_of(rd) = buffer_word) & !write_on then
    buffer_drain();
  end;
end;

-- ==================================================================
-- Helpers
-- ==================================================================

procedure copy(var target : desc_t; source : desc_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

function link_value(d : desc_t) : desc_t;
begin
  if buffer_on & buffer_word = word_of(d) & buffer_lane[lane_of(d)] then
    return buffer_data[lane_of(d)];
  end;
  return link_mem[d];
end;

function in_flight() : boolean;
begin
  return e1_valid | e2_valid | g_valid | d1_valid | d2_valid | d3_valid;
end;

function on_queue(q : queue_t; x : desc_t) : boolean;
var
  d : desc_t;
  n : count_t;
begin
  if empty_flag[q] then
    return false;
  end;
  d := head_mem[q];
  n := 1;
  while true do
    if d = x then
      return true;
    end;
    if d = tail_mem[q] | n = DESCRIPTORS then
      return false;
    end;
    d := link_value(d);
    n := n + 1;
  end;
end;

function on_free_list(x : desc_t) : boolean;
var
  d : desc_t;
  n : count_t;
begin
  if free_length = 0 then
    return false;
  end;
  d := free_head;
  n := 1;
  while true do
    if d = x then
      return true;
    end;
    if d = free_tail | n = DESCRIPTORS then
      return false;
    end;
    d := link_value(d);
    n := n + 1;
  end;
end;

function places(x : desc_t) : 0..QUEUES+1;
var
  n : 0..QUEUES+1;
begin
  n := 0;
  if on_free_list(x) then
    n := n + 1;
  end;
  for q : queue_t do
    if on_queue(q, x) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ==================================================================
-- Start
-- ==================================================================

startstate "free list built"
begin
  phase := 0;
  undefine head_mem;
  undefine tail_mem;
  undefine link_mem;
  undefine expect;
  for q : queue_t do
    pending[q] := 0;
    empty_flag[q] := true;
    expect_fill[q] := 0;
  end;
  for d : desc_t do
    in_use[d] := false;
    if d < DESCRIPTORS - 1 then
      link_mem[d] := d + 1;
    end;
  end;
  free_count := DESCRIPTORS;
  free_head := 0;
  free_tail := DESCRIPTORS - 1;
  free_length := DESCRIPTORS;
  head_due := false;
  buffer_on := false;
  undefine buffer_word;
  undefine buffer_lane;
  undefine buffer_data;
  undefine enq_tail_rd;
  undefine deq_head_rd;
  undefine deq_tail_rd;
  undefine deq_link_rd;
  undefine alloc_rd;
  e1_valid := false;
  undefine e1_queue;
  undefine e1_desc;
  e2_valid := false;
  undefine e2_queue;
  undefine e2_desc;
  undefine e2_tail;
  undefine e2_link;
  undefine e2_pop;
  g_valid := false;
  undefine g_queue;
  d1_valid := false;
  undefine d1_queue;
  d2_valid := false;
  undefine d2_queue;
  undefine d2_head;
  undefine d2_last;
  undefine d2_next;
  d3_valid := false;
  undefine d3_queue;
  undefine d3_head;
end;

-- ==================================================================
-- Clock
-- ==================================================================

-- enq and grant are this cycle's inputs, QUEUES meaning none. The
-- frame's even cycle carries admission (E0), the grant decision, the
-- dequeue link read (D1), the tail-link write (E2) and the head
-- write (D3). The odd cycle carries the state reads of the dequeue
-- (D0), the allocation read (E1), the tail write and the head write
-- of an empty queue (E1) and the release (D2).
ruleset enq : input_t; grant : input_t do
rule "clock"
  (phase = 0 | (enq = QUEUES & grant = QUEUES)) &
  (grant = QUEUES | pending[grant] > 0)
==>
var
  admit      : boolean;
  new_desc   : desc_t;
  nx_e1_v    : boolean;
  nx_e1_q    : queue_t;
  nx_e1_d    : desc_t;
  nx_e2_v    : boolean;
  nx_e2_q    : queue_t;
  nx_e2_d    : desc_t;
  nx_e2_t    : desc_t;
  nx_e2_link : boolean;
  nx_e2_pop  : boolean;
  nx_d1_v    : boolean;
  nx_d1_q    : queue_t;
  nx_d2_v    : boolean;
  nx_d2_q    : queue_t;
  nx_d2_h    : desc_t;
  nx_d2_last : boolean;
  nx_d2_next : desc_t;
  nx_d3_v    : boolean;
  nx_d3_q    : queue_t;
  nx_d3_h    : desc_t;
  h          : desc_t;
  t          : desc_t;
  nh         : desc_t;
  old_tail   : desc_t;
  was_empty  : boolean;
  rd_on      : boolean;
  rd_desc    : desc_t;
  wr_on      : boolean;
  wr_desc    : desc_t;
  wr_data    : desc_t;
  nx_enq_tail_rd : desc_t;
  nx_deq_head_rd : desc_t;
  nx_deq_tail_rd : desc_t;
  nx_deq_link_rd : desc_t;
  nx_alloc_rd    : desc_t;
  set_empty  : array [queue_t] of boolean;
  clear_empty : array [queue_t] of boolean;
begin
  nx_e1_v := false;
  nx_e2_v := false;
  nx_d1_v := false;
  nx_d2_v := false;
  undefine nx_d2_next;
  nx_d3_v := false;
  rd_on := false;
  wr_on := false;
  undefine rd_desc;
  undefine wr_desc;
  undefine wr_data;
  copy(nx_enq_tail_rd, enq_tail_rd);
  copy(nx_deq_head_rd, deq_head_rd);
  copy(nx_deq_tail_rd, deq_tail_rd);
  copy(nx_deq_link_rd, deq_link_rd);
  copy(nx_alloc_rd, alloc_rd);
  for q : queue_t do
    set_empty[q] := false;
    clear_empty[q] := false;
  end;

  if phase = 0 then
    -- ---------------------------------------------------------------
    -- even cycle
    -- ---------------------------------------------------------------

    -- D3: head write of a dequeue that left the queue non-empty
    if d3_valid then
      head_mem[d3_queue] := d3_head;
    end;

    -- E2: tail-link write, free head from the allocation read
    if e2_valid then
      if e2_link then
        wr_on := true;
        wr_desc := e2_tail;
        wr_data := e2_desc;
      end;
      if e2_pop then
        copy(free_head, alloc_rd);
        head_due := false;
      end;
    end;

    -- D1: head and tail with bypasses, dequeue output, link read
    if d1_valid then
      copy(h, deq_head_rd);
      copy(t, deq_tail_rd);

      -- back-to-back grant: the older dequeue's head is still in D3
      if FAULT != 4 & d3_valid & d3_queue = d1_queue then
        h := d3_head;
        cover "head bypass for back-to-back grants" true;
      end;

      -- enqueue's tail write in the cycle of D0's read, so a queue
      -- holding one descriptor is not taken for empty
      if FAULT != 3 & e2_valid & e2_queue = d1_queue then
        t := e2_desc;
        cover "tail bypass" true;
        cover "tail bypass on a queue holding one descriptor"
          !isundefined(deq_tail_rd) & h = deq_tail_rd;
      end;

      if isundefined(h) then
        error "dequeue head unknown";
      end;
      if expect_fill[d1_queue] = 0 then
        error "dequeue of a queue with nothing admitted";
      end;
      if h != expect[d1_queue][0] then
        error "descriptor out of order";
      end;
      for i : desc_t do
        if i + 1 < expect_fill[d1_queue] then
          expect[d1_queue][i] := expect[d1_queue][i + 1];
        end;
      end;
      expect_fill[d1_queue] := expect_fill[d1_queue] - 1;
      undefine expect[d1_queue][expect_fill[d1_queue]];

      nx_d2_v := true;
      nx_d2_q := d1_queue;
      nx_d2_h := h;
      nx_d2_last := !isundefined(t) & h = t;
      if nx_d2_last then
        set_empty[d1_queue] := true;
      else
        rd_on := true;
        rd_desc := h;

        -- tail-link write of this cycle to the link being read
        if FAULT != 2 & e2_valid & e2_link & e2_tail = h then
          nx_d2_next := e2_desc;
          cover "next-pointer bypass" true;
        end;
      end;
    end;

    -- link macro ports of the even cycle
    if rd_on then
      link_read(rd_desc, nx_deq_link_rd);
    end;
    link_write_port(wr_on, wr_desc, wr_data, rd_on, rd_desc);

    -- E0: admission and allocation
    admit := enq != QUEUES;
    if admit then
      admit := pending[enq] < LIMIT & free_count > 0;
    end;
    if admit then
      if e2_valid & e2_pop then
        copy(new_desc, alloc_rd);
      else
        new_desc := free_head;
      end;
      assert !isundefined(new_desc) "allocation with no free head";
      if in_use[new_desc] then
        error "descriptor allocated twice";
      end;
      in_use[new_desc] := true;

      -- logical pop, the next free head comes back in E2
      free_length := free_length - 1;
      if free_length = 0 then
        undefine free_head;
        undefine free_tail;
        head_due := false;
      else
        head_due := true;
      end;

      cover "enqueue into a queue that the dequeue empties this cycle"
        set_empty[enq];
      cover "allocation of the last free descriptor" free_length = 0;

      pending[enq] := pending[enq] + 1;
      free_count := free_count - 1;
      expect[enq][expect_fill[enq]] := new_desc;
      expect_fill[enq] := expect_fill[enq] + 1;
      copy(nx_enq_tail_rd, tail_mem[enq]);
      nx_e1_v := true;
      nx_e1_q := enq;
      nx_e1_d := new_desc;
    end;

    -- grant decision
    if grant != QUEUES then
      pending[grant] := pending[grant] - 1;
    end;

  else
    -- ---------------------------------------------------------------
    -- odd cycle
    -- ---------------------------------------------------------------

    -- D0: head and tail state reads
    if g_valid then
      copy(nx_deq_head_rd, head_mem[g_queue]);
      copy(nx_deq_tail_rd, tail_mem[g_queue]);
      nx_d1_v := true;
      nx_d1_q := g_queue;
    end;

    -- D2: next head, release to the free list
    if d2_valid then
      if !d2_last then
        if isundefined(d2_next) then
          copy(nh, deq_link_rd);
        else
          nh := d2_next;
        end;

        if isundefined(nh) then
          error "next pointer unknown";
        end;
        nx_d3_v := true;
        nx_d3_q := d2_queue;
        nx_d3_h := nh;
      end;

      if !in_use[d2_head] then
        error "release of a free descriptor";
      end;
      in_use[d2_head] := false;
      if free_length = 0 then
        free_head := d2_head;
        cover "release into an empty free list" true;
      else
        wr_on := true;
        wr_desc := free_tail;
        wr_data := d2_head;
      end;
      free_tail := d2_head;
      free_length := free_length + 1;
      free_count := free_count + 1;
    end;

    -- E1: allocation read, tail and head writes
    if e1_valid then
      copy(old_tail, enq_tail_rd);
      was_empty := empty_flag[e1_queue];

      if head_due then
        rd_on := true;
        rd_desc := e1_desc;
      end;
      tail_mem[e1_queue] := e1_desc;
      if was_empty then
        head_mem[e1_queue] := e1_desc;
        clear_empty[e1_queue] := true;
      end;
      nx_e2_v := true;
      nx_e2_q := e1_queue;
      nx_e2_d := e1_desc;
      nx_e2_link := !was_empty;
      if !was_empty then
        nx_e2_t := old_tail;
      end;
      nx_e2_pop := head_due;
    end;

    -- link macro ports of the odd cycle
    if rd_on then
      link_read(rd_desc, nx_alloc_rd);
    end;
    link_write_port(wr_on, wr_desc, wr_data, rd_on, rd_desc);
  end;

  -- empty flags
  for q : queue_t do
    if set_empty[q] then
      empty_flag[q] := true;
      undefine head_mem[q];
      undefine tail_mem[q];
    end;
    if clear_empty[q] then
      empty_flag[q] := false;
    end;
  end;

  -- grant register, one grant per frame
  if phase = 0 & grant != QUEUES then
    g_valid := true;
    g_queue := grant;
  else
    g_valid := false;
    undefine g_queue;
  end;

  -- stage registers
  e1_valid := nx_e1_v;
  if nx_e1_v then
    e1_queue := nx_e1_q;
    e1_desc := nx_e1_d;
  else
    undefine e1_queue;
    undefine e1_desc;
  end;
  e2_valid := nx_e2_v;
  if nx_e2_v then
    e2_queue := nx_e2_q;
    e2_desc := nx_e2_d;
    copy(e2_tail, nx_e2_t);
    e2_link := nx_e2_link;
    e2_pop := nx_e2_pop;
  else
    undefine e2_queue;
    undefine e2_desc;
    undefine e2_tail;
    undefine e2_link;
    undefine e2_pop;
  end;
  d1_valid := nx_d1_v;
  if nx_d1_v then
    d1_queue := nx_d1_q;
  else
    undefine d1_queue;
  end;
  d2_valid := nx_d2_v;
  if nx_d2_v then
    d2_queue := nx_d2_q;
    d2_head := nx_d2_h;
    d2_last := nx_d2_last;
    copy(d2_next, nx_d2_next);
  else
    undefine d2_queue;
    undefine d2_head;
    undefine d2_last;
    undefine d2_next;
  end;
  d3_valid := nx_d3_v;
  if nx_d3_v then
    d3_queue := nx_d3_q;
    d3_head := nx_d3_h;
  else
    undefine d3_queue;
    undefine d3_head;
  end;

  -- read data is held only by the stage that uses it next
  if !(nx_e1_v) then undefine nx_enq_tail_rd; end;
  if !(nx_d1_v) then undefine nx_deq_head_rd; undefine nx_deq_tail_rd; end;
  if !(nx_d2_v & !nx_d2_last) then undefine nx_deq_link_rd; end;
  if !(nx_e2_v & nx_e2_pop) then undefine nx_alloc_rd; end;
  copy(enq_tail_rd, nx_enq_tail_rd);
  copy(deq_head_rd, nx_deq_head_rd);
  copy(deq_tail_rd, nx_deq_tail_rd);
  copy(deq_link_rd, nx_deq_link_rd);
  copy(alloc_rd, nx_alloc_rd);

  phase := 1 - phase;
end;
end;

-- ==================================================================
-- Properties
-- ==================================================================

invariant "at rest, every descriptor in exactly one place"
  in_flight() | forall d : desc_t do places(d) = 1 endforall;

invariant "at rest, the free count is the free list"
  in_flight() | free_count = free_length;

invariant "at rest, pending counts match the queues"
  in_flight() | forall q : queue_t do pending[q] = expect_fill[q] endforall;

liveness "every queue can drain"
  !in_flight() & free_count = DESCRIPTORS;
