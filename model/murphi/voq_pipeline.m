-- ------------------------------------------------------------------
-- voq_pipeline.m    Queue engine pipeline, cycle by cycle
-- ------------------------------------------------------------------

-- One rule firing is one core clock cycle, and the names follow the
-- queue engine's registers. Values that the design holds but never
-- uses again (a suppressed or unused read, the link of a tail, a
-- stage register behind a low valid) are undefined, so any use of
-- them is an error. FAULT selects a known-bad variant, 0 is the
-- design:
--   1  no link write buffer, a colliding write goes to the macro
--   2  a buffered link write is not seen by the read of its cycle
--   3  no tail bypass from the enqueue's second stage to the dequeue
--   4  no head bypass from the dequeue's third stage (back to back)
--   5  no tail bypass from the enqueue's third stage to its first
const
  QUEUES      : 2;
  DESCRIPTORS : 4;
  LANES       : 2;
  LIMIT       : 3;
  FAULT       : 0;

type
  queue_t   : 0..QUEUES-1;
  input_t   : 0..QUEUES;
  desc_t    : 0..DESCRIPTORS-1;
  count_t   : 0..DESCRIPTORS;
  pending_t : 0..LIMIT;
  word_t    : 0..(DESCRIPTORS/LANES)-1;
  lane_t    : 0..LANES-1;
  phase_t   : 0..1;

var
  frame_odd                : phase_t;

  -- scheduler and admission
  pending                  : array [queue_t] of pending_t;
  grant_valid              : boolean;
  grant_queue              : queue_t;
  free_count               : count_t;

  -- enqueue stages
  enqueue_first_valid      : boolean;
  enqueue_first_queue      : queue_t;
  enqueue_first_index      : desc_t;
  enqueue_second_valid     : boolean;
  enqueue_second_queue     : queue_t;
  enqueue_second_index     : desc_t;
  enqueue_second_was_empty : boolean;
  enqueue_second_tail      : desc_t;
  enqueue_third_valid      : boolean;
  enqueue_third_queue      : queue_t;
  enqueue_third_index      : desc_t;

  -- dequeue stages, the third held only while it forwards a head
  dequeue_first_valid      : boolean;
  dequeue_first_queue      : queue_t;
  dequeue_second_valid     : boolean;
  dequeue_second_queue     : queue_t;
  dequeue_second_last      : boolean;
  dequeue_third_valid      : boolean;
  dequeue_third_queue      : queue_t;
  dequeue_third_next       : desc_t;

  -- list-empty flags and state macros
  list_empty               : array [queue_t] of boolean;
  head_state               : array [queue_t] of desc_t;
  tail_state               : array [queue_t] of desc_t;
  head_read_data           : desc_t;
  tail_read_data           : desc_t;

  -- link macro, one bank, and its write buffer
  link_macro               : array [desc_t] of desc_t;
  buffer_valid             : boolean;
  buffer_word              : word_t;
  buffer_mask              : array [lane_t] of boolean;
  buffer_data              : array [lane_t] of desc_t;
  link_read_data           : desc_t;

  -- free stack
  free_head                : desc_t;
  pop_pending              : boolean;
  push_valid               : boolean;
  push_index               : desc_t;
  alloc_read_valid         : boolean;
  alloc_read_index         : desc_t;
  release_write_valid      : boolean;
  release_write_index      : desc_t;
  release_write_link       : desc_t;

  -- descriptor macro, holding the queue each descriptor was written for
  descriptor_queue         : array [desc_t] of queue_t;

  -- reference order and ownership
  expect                   : array [queue_t] of array [desc_t] of desc_t;
  expect_fill              : array [queue_t] of count_t;
  in_use                   : array [desc_t] of boolean;

-- ==================================================================
-- Helpers
-- ==================================================================

function word_of(d : desc_t) : word_t;
begin
  return d / LANES;
end;

function lane_of(d : desc_t) : lane_t;
begin
  return d % LANES;
end;

procedure copy(var target : desc_t; source : desc_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

-- Link as a read would see it, with the buffered lanes merged
function link_value(d : desc_t) : desc_t;
var
  result : desc_t;
begin
  if buffer_valid & buffer_word = word_of(d) & buffer_mask[lane_of(d)] then
    copy(result, buffer_data[lane_of(d)]);
  else
    copy(result, link_macro[d]);
  end;
  return result;
end;

-- Kill a link that no read may use again
procedure forget_link(d : desc_t);
begin
  undefine link_macro[d];
  if buffer_valid & buffer_word = word_of(d) & buffer_mask[lane_of(d)] then
    undefine buffer_data[lane_of(d)];
  end;
end;

procedure macro_write(d : desc_t; x : desc_t);
begin
  copy(link_macro[d], x);
end;

function at_rest() : boolean;
begin
  return !(enqueue_first_valid | enqueue_second_valid | enqueue_third_valid |
           dequeue_first_valid | dequeue_second_valid | dequeue_third_valid |
           grant_valid | push_valid | pop_pending | alloc_read_valid |
           release_write_valid);
end;

-- Every list equals its reference and the free stack holds the rest
function lists_whole() : boolean;
var
  d    : desc_t;
  next : desc_t;
  seen : array [desc_t] of boolean;
  held : count_t;
begin
  held := 0;
  for x : desc_t do
    seen[x] := false;
  end;

  for q : queue_t do
    if list_empty[q] then
      if expect_fill[q] != 0 then
        return false;
      end;
    else
      if expect_fill[q] = 0 | isundefined(head_state[q]) then
        return false;
      end;
      d := head_state[q];
      for i : desc_t do
        if i < expect_fill[q] then
          if d != expect[q][i] | seen[d] then
            return false;
          end;
          seen[d] := true;
          held := held + 1;
          if i + 1 < expect_fill[q] then
            copy(next, link_value(d));
            if isundefined(next) then
              return false;
            end;
            d := next;
          end;
        end;
      end;
      if isundefined(tail_state[q]) then
        return false;
      end;
      if d != tail_state[q] then
        return false;
      end;
    end;
  end;

  if free_count > 0 then
    if isundefined(free_head) then
      return false;
    end;
    d := free_head;
    for i : desc_t do
      if i < free_count then
        if seen[d] | in_use[d] then
          return false;
        end;
        seen[d] := true;
        held := held + 1;
        if i + 1 < free_count then
          copy(next, link_value(d));
          if isundefined(next) then
            return false;
          end;
          d := next;
        end;
      end;
    end;
  end;

  return held = DESCRIPTORS;
end;

-- ==================================================================
-- Start
-- ==================================================================

-- The state after the free-list build: descriptor i links to i + 1.
-- The link of the last one wraps to 0 in the design and is never used.
startstate "free list built"
begin
  frame_odd := 0;
  for q : queue_t do
    pending[q] := 0;
    list_empty[q] := true;
    expect_fill[q] := 0;
  end;
  grant_valid := false;
  undefine grant_queue;
  free_count := DESCRIPTORS;

  enqueue_first_valid := false;
  undefine enqueue_first_queue;
  undefine enqueue_first_index;
  enqueue_second_valid := false;
  undefine enqueue_second_queue;
  undefine enqueue_second_index;
  undefine enqueue_second_was_empty;
  undefine enqueue_second_tail;
  enqueue_third_valid := false;
  undefine enqueue_third_queue;
  undefine enqueue_third_index;

  dequeue_first_valid := false;
  undefine dequeue_first_queue;
  dequeue_second_valid := false;
  undefine dequeue_second_queue;
  undefine dequeue_second_last;
  dequeue_third_valid := false;
  undefine dequeue_third_queue;
  undefine dequeue_third_next;

  undefine head_state;
  undefine tail_state;
  undefine head_read_data;
  undefine tail_read_data;

  undefine link_macro;
  for d : desc_t do
    if d + 1 < DESCRIPTORS then
      link_macro[d] := d + 1;
    end;
  end;
  buffer_valid := false;
  undefine buffer_word;
  undefine buffer_mask;
  undefine buffer_data;
  undefine link_read_data;

  free_head := 0;
  pop_pending := false;
  push_valid := false;
  undefine push_index;
  alloc_read_valid := false;
  undefine alloc_read_index;
  release_write_valid := false;
  undefine release_write_index;
  undefine release_write_link;

  undefine descriptor_queue;
  undefine expect;
  for d : desc_t do
    in_use[d] := false;
  end;
end;

-- ==================================================================
-- Clock
-- ==================================================================

-- candidate is the enqueue decided in an even cycle and choice the
-- scheduler's decision registered for the odd cycle that follows,
-- QUEUES meaning none. The decision sees the pending counts at the
-- start of its cycle, as the registered eligibility does.
ruleset candidate : input_t; choice : input_t do
rule "clock"
  (frame_odd = 0 | (candidate = QUEUES & choice = QUEUES)) &
  (choice = QUEUES | pending[choice] > 0)
==>
var
  frame_even         : boolean;
  decide             : boolean;
  accept             : boolean;
  current_head       : desc_t;
  allocate_index     : desc_t;
  pushed             : boolean;
  grant_taken        : boolean;

  head_from_enqueue  : boolean;
  head_from_dequeue  : boolean;
  tail_from_enqueue  : boolean;
  dequeue_head       : desc_t;
  dequeue_tail       : desc_t;
  first_last         : boolean;

  tail_forward       : boolean;
  enqueue_tail       : desc_t;
  enqueue_empty      : boolean;

  head_write_data    : boolean;
  second_next        : desc_t;

  read_enable        : boolean;
  read_queue         : queue_t;
  write_enable       : boolean;
  write_queue        : queue_t;
  write_value        : desc_t;
  next_head_read     : desc_t;
  next_tail_read     : desc_t;

  read_valid         : boolean;
  read_index         : desc_t;
  write_valid        : boolean;
  write_index        : desc_t;
  write_link         : desc_t;
  collide            : boolean;
  hits_write         : boolean;
  hits_read          : boolean;
  next_valid         : boolean;
  next_word          : word_t;
  next_mask          : array [lane_t] of boolean;
  next_data          : array [lane_t] of desc_t;
  drain_word         : boolean;
  direct_write       : boolean;
  merge_hit          : boolean;
  next_link_read     : desc_t;
  old_buffer_word    : word_t;
  old_buffer_mask    : array [lane_t] of boolean;
  old_buffer_data    : array [lane_t] of desc_t;
begin
  frame_even := frame_odd = 0;
  undefine current_head;
  undefine allocate_index;
  undefine dequeue_head;
  undefine dequeue_tail;
  undefine enqueue_tail;
  undefine second_next;
  undefine next_head_read;
  undefine next_tail_read;
  undefine next_link_read;
  first_last := false;
  enqueue_empty := false;

  -- ----------------------------------------------------------------
  -- Free stack head and admission (even cycles)
  -- ----------------------------------------------------------------

  if frame_even then
    if pop_pending then
      copy(current_head, link_read_data);
    else
      copy(current_head, free_head);
    end;
    if push_valid then
      allocate_index := push_index;
    else
      copy(allocate_index, current_head);
    end;
  end;
  pushed := frame_even & push_valid;

  decide := frame_even & candidate != QUEUES;
  accept := false;
  if decide then
    accept := pending[candidate] < LIMIT & free_count != 0;
    cover "refusal at the queue limit" pending[candidate] = LIMIT;
    cover "refusal with no free descriptor"
      pending[candidate] < LIMIT & free_count = 0;
  end;

  grant_taken := !frame_even & grant_valid;

  -- ----------------------------------------------------------------
  -- Dequeue first stage (even): forwarding, empty test, output
  -- ----------------------------------------------------------------

  if dequeue_first_valid then
    head_from_enqueue := enqueue_second_valid & enqueue_second_was_empty &
                         enqueue_second_queue = dequeue_first_queue;
    head_from_dequeue := FAULT != 4 & dequeue_third_valid &
                         dequeue_third_queue = dequeue_first_queue;
    tail_from_enqueue := FAULT != 3 & enqueue_second_valid &
                         enqueue_second_queue = dequeue_first_queue;

    if head_from_enqueue then
      dequeue_head := enqueue_second_index;
    elsif head_from_dequeue then
      dequeue_head := dequeue_third_next;
      cover "back-to-back grants of one queue" true;
    else
      copy(dequeue_head, head_read_data);
    end;
    if tail_from_enqueue then
      dequeue_tail := enqueue_second_index;
      cover "tail bypass from the enqueue's second stage" true;
      cover "tail bypass on a queue holding one descriptor"
        !isundefined(tail_read_data) & !isundefined(dequeue_head) &
        dequeue_head = tail_read_data;
    else
      copy(dequeue_tail, tail_read_data);
    end;

    if isundefined(dequeue_head) then
      error "dequeue head unknown";
    end;
    if isundefined(dequeue_tail) then
      error "dequeue tail unknown";
    end;
    first_last := dequeue_head = dequeue_tail;

    -- output against the reference
    if expect_fill[dequeue_first_queue] = 0 then
      error "dequeue of a queue with nothing admitted";
    end;
    if dequeue_head != expect[dequeue_first_queue][0] then
      error "descriptor out of order";
    end;
    if isundefined(descriptor_queue[dequeue_head]) then
      error "descriptor read before its write";
    end;
    if descriptor_queue[dequeue_head] != dequeue_first_queue then
      error "descriptor data of another queue";
    end;
    for i : desc_t do
      if i + 1 < expect_fill[dequeue_first_queue] then
        expect[dequeue_first_queue][i] := expect[dequeue_first_queue][i + 1];
      end;
    end;
    expect_fill[dequeue_first_queue] := expect_fill[dequeue_first_queue] - 1;
    undefine expect[dequeue_first_queue][expect_fill[dequeue_first_queue]];

    if first_last & expect_fill[dequeue_first_queue] != 0 then
      error "queue emptied with descriptors admitted";
    end;
    if !first_last & expect_fill[dequeue_first_queue] = 0 then
      error "queue left non-empty after its last descriptor";
    end;

    -- release
    if !in_use[dequeue_head] then
      error "release of a free descriptor";
    end;
    in_use[dequeue_head] := false;
    undefine descriptor_queue[dequeue_head];
  end;

  -- ----------------------------------------------------------------
  -- Enqueue first stage (odd): descriptor write, tail forwarding
  -- ----------------------------------------------------------------

  if enqueue_first_valid then
    enqueue_empty := list_empty[enqueue_first_queue];
    tail_forward := FAULT != 5 & enqueue_third_valid &
                    enqueue_third_queue = enqueue_first_queue;
    if !enqueue_empty then
      if tail_forward then
        enqueue_tail := enqueue_third_index;
        cover "enqueue tail from its third stage" true;
      else
        copy(enqueue_tail, tail_read_data);
      end;
      if isundefined(enqueue_tail) then
        error "enqueue tail unknown";
      end;
    end;
    cover "enqueue into a queue emptied one cycle before"
      enqueue_empty & dequeue_second_valid & dequeue_second_last &
      dequeue_second_queue = enqueue_first_queue;
    descriptor_queue[enqueue_first_index] := enqueue_first_queue;
  end;

  -- ----------------------------------------------------------------
  -- Dequeue second stage (odd): next head from the link read
  -- ----------------------------------------------------------------

  head_write_data := dequeue_second_valid & !dequeue_second_last;
  if head_write_data then
    copy(second_next, link_read_data);
    if isundefined(second_next) then
      error "next pointer unknown";
    end;
  end;

  -- ----------------------------------------------------------------
  -- Head state macro
  -- ----------------------------------------------------------------

  -- A read that meets a write of its queue is dropped, because the
  -- forwarding supplies that value.
  read_enable := grant_taken &
                 !(head_write_data & dequeue_second_queue = grant_queue);
  cover "head state read dropped for a head write"
    grant_taken & !read_enable;
  if enqueue_second_valid then
    write_enable := enqueue_second_was_empty;
    write_queue := enqueue_second_queue;
    write_value := enqueue_second_index;
  else
    write_enable := head_write_data;
    if head_write_data then
      write_queue := dequeue_second_queue;
      write_value := second_next;
    end;
  end;
  if read_enable then
    if write_enable & write_queue = grant_queue then
      error "head state read and write of one word in one cycle";
    end;
    copy(next_head_read, head_state[grant_queue]);
  end;
  if write_enable then
    head_state[write_queue] := write_value;
  end;

  -- ----------------------------------------------------------------
  -- Tail state macro
  -- ----------------------------------------------------------------

  if frame_even then
    read_enable := decide;
    if decide then
      read_queue := candidate;
    end;
  else
    read_enable := grant_taken;
    if grant_taken then
      read_queue := grant_queue;
    end;
  end;
  if read_enable & enqueue_second_valid then
    if enqueue_second_queue = read_queue then
      read_enable := false;
      cover "tail state read dropped for a tail write" true;
    end;
  end;
  if read_enable then
    copy(next_tail_read, tail_state[read_queue]);
  end;
  if enqueue_second_valid then
    tail_state[enqueue_second_queue] := enqueue_second_index;
  end;

  -- ----------------------------------------------------------------
  -- Link macro and write buffer
  -- ----------------------------------------------------------------

  -- Even cycles: the dequeue's link follow and the enqueue's tail-link
  -- write. Odd cycles: the allocation read and the release write.
  read_valid := dequeue_first_valid | alloc_read_valid;
  if dequeue_first_valid then
    read_index := dequeue_head;
  elsif alloc_read_valid then
    read_index := alloc_read_index;
  end;
  write_valid := (enqueue_second_valid & !enqueue_second_was_empty) |
                 release_write_valid;
  if release_write_valid then
    write_index := release_write_index;
    copy(write_link, release_write_link);
  elsif write_valid then
    if isundefined(enqueue_second_tail) then
      error "tail-link write to an unknown descriptor";
    end;
    write_index := enqueue_second_tail;
    write_link := enqueue_second_index;
  end;

  collide := write_valid & read_valid & word_of(write_index) = word_of(read_index);
  hits_write := write_valid & buffer_valid & buffer_word = word_of(write_index);
  hits_read := read_valid & buffer_valid & buffer_word = word_of(read_index);

  next_valid := buffer_valid;
  if buffer_valid then
    next_word := buffer_word;
    old_buffer_word := buffer_word;
  end;
  for l : lane_t do
    if buffer_valid then
      next_mask[l] := buffer_mask[l];
      old_buffer_mask[l] := buffer_mask[l];
      copy(next_data[l], buffer_data[l]);
      copy(old_buffer_data[l], buffer_data[l]);
    else
      undefine next_mask[l];
      undefine next_data[l];
    end;
  end;
  drain_word := false;
  direct_write := false;

  if collide & FAULT != 1 then
    cover "colliding link write held in the buffer" true;
    next_valid := true;
    next_word := word_of(write_index);
    if buffer_valid & !hits_write then
      cover "buffered link write evicted by a collision on another word" true;
      drain_word := true;
      for l : lane_t do
        next_mask[l] := l = lane_of(write_index);
        undefine next_data[l];
      end;
    elsif !buffer_valid then
      for l : lane_t do
        next_mask[l] := false;
        undefine next_data[l];
      end;
    end;
    next_mask[lane_of(write_index)] := true;
    copy(next_data[lane_of(write_index)], write_link);
  elsif write_valid then
    if collide then
      error "link macro read and write of one word in one cycle";
    end;
    direct_write := true;
    if hits_write then
      cover "buffered link write merged into a write of its word" true;
      drain_word := true;
      next_valid := false;
    end;
  elsif buffer_valid & !hits_read then
    drain_word := true;
    next_valid := false;
  end;

  -- the read sees the buffer as this cycle leaves it
  if read_valid then
    if FAULT = 2 then
      merge_hit := buffer_valid & buffer_word = word_of(read_index) &
                   buffer_mask[lane_of(read_index)];
      if merge_hit then
        copy(next_link_read, buffer_data[lane_of(read_index)]);
      end;
    else
      merge_hit := false;
      if next_valid then
        merge_hit := next_word = word_of(read_index) &
                     next_mask[lane_of(read_index)];
      end;
      if merge_hit then
        copy(next_link_read, next_data[lane_of(read_index)]);
        cover "buffered link write read in its own cycle" collide;
        cover "buffered link write read in a later cycle" !collide;
      end;
    end;
    if !merge_hit then
      copy(next_link_read, link_macro[read_index]);
    end;
  end;

  -- macro writes, never to the word being read
  if drain_word then
    if read_valid & word_of(read_index) = old_buffer_word then
      error "link macro read and write of one word in one cycle";
    end;
    for l : lane_t do
      if old_buffer_mask[l] then
        macro_write(old_buffer_word * LANES + l, old_buffer_data[l]);
      end;
    end;
  end;
  if direct_write then
    macro_write(write_index, write_link);
  end;
  buffer_valid := next_valid;
  if next_valid then
    buffer_word := next_word;
    for l : lane_t do
      buffer_mask[l] := next_mask[l];
      if next_mask[l] then
        copy(buffer_data[l], next_data[l]);
      else
        undefine buffer_data[l];
      end;
    end;
  else
    undefine buffer_word;
    undefine buffer_mask;
    undefine buffer_data;
  end;

  -- a followed or allocated link is never read again
  if read_valid then
    forget_link(read_index);
  end;

  -- ----------------------------------------------------------------
  -- Free stack (even cycles)
  -- ----------------------------------------------------------------

  if accept then
    if isundefined(allocate_index) then
      error "allocation of an unknown descriptor";
    end;
    if in_use[allocate_index] then
      error "descriptor allocated twice";
    end;
    cover "allocation meets a release" push_valid;
    cover "allocation of the last free descriptor" free_count = 1 & !pushed;
    in_use[allocate_index] := true;
    expect[candidate][expect_fill[candidate]] := allocate_index;
    expect_fill[candidate] := expect_fill[candidate] + 1;
  end;

  if frame_even then
    cover "release into an empty free list" pushed & free_count = 0;
    alloc_read_valid := accept & !push_valid;
    if accept & !push_valid then
      copy(alloc_read_index, current_head);
    else
      undefine alloc_read_index;
    end;
    release_write_valid := push_valid & !accept;
    if push_valid & !accept then
      release_write_index := push_index;
      copy(release_write_link, current_head);
    else
      undefine release_write_index;
      undefine release_write_link;
    end;
    if push_valid & !accept then
      free_head := push_index;
    else
      copy(free_head, current_head);
    end;
    pop_pending := accept & !push_valid;
    push_valid := dequeue_first_valid;
    if dequeue_first_valid then
      push_index := dequeue_head;
    else
      undefine push_index;
    end;
  else
    alloc_read_valid := false;
    undefine alloc_read_index;
    release_write_valid := false;
    undefine release_write_index;
    undefine release_write_link;
  end;

  if accept then
    free_count := free_count - 1;
  end;
  if pushed then
    free_count := free_count + 1;
  end;

  -- ----------------------------------------------------------------
  -- Pending counts and list-empty flags
  -- ----------------------------------------------------------------

  if accept then
    pending[candidate] := pending[candidate] + 1;
  end;
  if grant_taken then
    pending[grant_queue] := pending[grant_queue] - 1;
  end;

  if dequeue_first_valid & first_last then
    list_empty[dequeue_first_queue] := true;
    undefine head_state[dequeue_first_queue];
    undefine tail_state[dequeue_first_queue];
  end;
  if enqueue_first_valid then
    list_empty[enqueue_first_queue] := false;
  end;

  -- ----------------------------------------------------------------
  -- Stage registers
  -- ----------------------------------------------------------------

  dequeue_third_valid := head_write_data;
  if head_write_data then
    dequeue_third_queue := dequeue_second_queue;
    dequeue_third_next := second_next;
  else
    undefine dequeue_third_queue;
    undefine dequeue_third_next;
  end;

  dequeue_second_valid := dequeue_first_valid;
  if dequeue_first_valid then
    dequeue_second_queue := dequeue_first_queue;
    dequeue_second_last := first_last;
  else
    undefine dequeue_second_queue;
    undefine dequeue_second_last;
  end;

  dequeue_first_valid := grant_taken;
  if grant_taken then
    dequeue_first_queue := grant_queue;
  else
    undefine dequeue_first_queue;
  end;

  enqueue_third_valid := enqueue_second_valid;
  if enqueue_second_valid then
    enqueue_third_queue := enqueue_second_queue;
    enqueue_third_index := enqueue_second_index;
  else
    undefine enqueue_third_queue;
    undefine enqueue_third_index;
  end;

  enqueue_second_valid := enqueue_first_valid;
  if enqueue_first_valid then
    enqueue_second_queue := enqueue_first_queue;
    enqueue_second_index := enqueue_first_index;
    enqueue_second_was_empty := enqueue_empty;
    copy(enqueue_second_tail, enqueue_tail);
  else
    undefine enqueue_second_queue;
    undefine enqueue_second_index;
    undefine enqueue_second_was_empty;
    undefine enqueue_second_tail;
  end;

  enqueue_first_valid := accept;
  if accept then
    enqueue_first_queue := candidate;
    enqueue_first_index := allocate_index;
  else
    undefine enqueue_first_queue;
    undefine enqueue_first_index;
  end;

  grant_valid := frame_even & choice != QUEUES;
  if grant_valid then
    grant_queue := choice;
  else
    undefine grant_queue;
  end;

  -- read data is kept only for the stage that uses it next
  if dequeue_first_valid then
    copy(head_read_data, next_head_read);
  else
    undefine head_read_data;
  end;
  if dequeue_first_valid | enqueue_first_valid then
    copy(tail_read_data, next_tail_read);
  else
    undefine tail_read_data;
  end;
  if (dequeue_second_valid & !dequeue_second_last) | (!frame_even & pop_pending) then
    copy(link_read_data, next_link_read);
  else
    undefine link_read_data;
  end;

  frame_odd := 1 - frame_odd;
end;
end;

-- ==================================================================
-- Properties
-- ==================================================================

invariant "at rest, every descriptor in exactly one place"
  !at_rest() | lists_whole();

invariant "at rest, pending counts match the queues"
  !at_rest() | forall q : queue_t do pending[q] = expect_fill[q] endforall;

invariant "the link buffer holds a lane"
  !buffer_valid | exists l : lane_t do buffer_mask[l] endexists;

liveness "every queue can drain"
  at_rest() & free_count = DESCRIPTORS;
