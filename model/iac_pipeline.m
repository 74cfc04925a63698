-- Slice pipeline

const
  TEXEL_COUNT: 3;
  WINDOW_DEPTH: 2;
  QUEUE_SLOTS: 2;
  HIT_BUFFER_DEPTH: 2;
  ORDER_DEPTH: 4;
  OPERATIONS_IN_FLIGHT: 4;
  VALUE_COUNT: 2;

  -- Rules under check
  -- Each is true in the design. Setting one false must make the checker report an error.
  MATCH_TAKES_SELECT_ENTRY: true;
  VICTIM_HIT_BECOMES_MISS: true;
  BUSY_ENTRY_NEVER_VICTIM: true;
  HIT_BUFFER_ENTRY_NEVER_VICTIM: true;
  REPLAY_HOLDS_INPUT: true;
  BYPASS_HELD_IN_STALL: true;
  EXECUTE_IN_SELECT_ORDER: true;
  PACED_HITS_WAIT: true;
  LOOKUP_WAITS_FOR_WRITE_BACK: true;

type
  Texel: scalarset(TEXEL_COUNT);
  Entry: 0..WINDOW_DEPTH-1;
  EntryOrNone: 0..WINDOW_DEPTH;
  Slot: 0..QUEUE_SLOTS-1;
  SlotOrNone: 0..QUEUE_SLOTS;
  BufferSlot: 0..HIT_BUFFER_DEPTH-1;
  OrderSlot: 0..ORDER_DEPTH-1;
  OrderCount: 0..ORDER_DEPTH;
  Value: 0..VALUE_COUNT-1;
  Older: 0..OPERATIONS_IN_FLIGHT-1;
  QuietCycles: 0..2;

  Opcode: enum { LOAD, ADD };

  -- The field ahead counts the operations that left select earlier and have not yet reached execute or the
  -- wait queue. It is only an observer of the select order and is undefined outside that part of the pipeline.
  Operation: record
    texel: Texel;
    opcode: Opcode;
    expected: Value;
    older: Older;
    ahead: Older;
  end;

  InputStage: record
    valid: boolean;
    operation: Operation;
  end;

  SelectStage: record
    valid: boolean;
    operation: Operation;
    hit: EntryOrNone;
  end;

  LookupStage: record
    valid: boolean;
    operation: Operation;
    entry: Entry;
  end;

  HitBufferEntry: record
    valid: boolean;
    operation: Operation;
    entry: Entry;
    aged: boolean;
  end;

  OrderKind: enum { ORDER_MISS, ORDER_HIT };

  ExecuteStage: record
    valid: boolean;
    operation: Operation;
    entry: Entry;
    value: Value;
  end;

  EntryState: enum { FREE, FILLING, PENDING, READY };

  WindowEntry: record
    state: EntryState;
    texel: Texel;
    value: Value;
    dirty: boolean;
    head: SlotOrNone;
    tail: SlotOrNone;
  end;

  QueueSlot: record
    valid: boolean;
    operation: Operation;
    next: SlotOrNone;
  end;

  WriteBack: record
    valid: boolean;
    texel: Texel;
    value: Value;
  end;

  ReplayPhase: enum { REPLAY_IDLE, READ_FIRST_ROW, READ_SECOND_ROW };

  Replay: record
    phase: ReplayPhase;
    entry: Entry;
  end;

  Bypass: record
    valid: boolean;
    entry: Entry;
    texel: Texel;
    value: Value;
  end;

  Pipeline: record
    input: InputStage;
    select: SelectStage;
    lookup: LookupStage;
    decide: LookupStage;
    hit_buffer: array [BufferSlot] of HitBufferEntry;
    order: array [OrderSlot] of OrderKind;
    order_count: OrderCount;
    paced: boolean;
    quiet: QuietCycles;
    execute: ExecuteStage;
    window: array [Entry] of WindowEntry;
    lru: Entry;
    queue: array [Slot] of QueueSlot;
    write_back: WriteBack;
    replay: Replay;
    bypass: Bypass;
  end;

var
  pipeline: Pipeline;
  backing: array [Texel] of Value;
  reference: array [Texel] of Value;

-- Operation arithmetic
function apply(opcode: Opcode; value: Value): Value;
begin
  if opcode = ADD then
    return (value + 1) % VALUE_COUNT;
  endif;
  return value;
end;

-- Count the operations between select and execute
function waiting_count(var now: Pipeline): 0..4;
var
  count: 0..4;
begin
  count := 0;
  if now.lookup.valid then
    count := count + 1;
  endif;
  if now.decide.valid then
    count := count + 1;
  endif;
  for b: BufferSlot do
    if now.hit_buffer[b].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Count the operations in flight on one texel
function in_flight(var now: Pipeline; texel: Texel): 0..9;
var
  count: 0..9;
begin
  count := 0;
  if now.input.valid & now.input.operation.texel = texel then
    count := count + 1;
  endif;
  if now.select.valid & now.select.operation.texel = texel then
    count := count + 1;
  endif;
  if now.lookup.valid & now.lookup.operation.texel = texel then
    count := count + 1;
  endif;
  if now.decide.valid & now.decide.operation.texel = texel then
    count := count + 1;
  endif;
  for b: BufferSlot do
    if now.hit_buffer[b].valid & now.hit_buffer[b].operation.texel = texel then
      count := count + 1;
    endif;
  endfor;
  if now.execute.valid & now.execute.operation.texel = texel then
    count := count + 1;
  endif;
  for q: Slot do
    if now.queue[q].valid & now.queue[q].operation.texel = texel then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function total_in_flight(var now: Pipeline): 0..9;
var
  count: 0..9;
begin
  count := waiting_count(now);
  if now.input.valid then
    count := count + 1;
  endif;
  if now.select.valid then
    count := count + 1;
  endif;
  if now.execute.valid then
    count := count + 1;
  endif;
  for q: Slot do
    if now.queue[q].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function free_slots(var now: Pipeline): 0..QUEUE_SLOTS;
var
  count: 0..QUEUE_SLOTS;
begin
  count := 0;
  for q: Slot do
    if !now.queue[q].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function pending_fills(var now: Pipeline): 0..WINDOW_DEPTH;
var
  count: 0..WINDOW_DEPTH;
begin
  count := 0;
  for e: Entry do
    if now.window[e].state = PENDING then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Match the texel against every window entry
function window_match(var now: Pipeline; texel: Texel): EntryOrNone;
begin
  for e: Entry do
    if now.window[e].state != FREE & now.window[e].texel = texel then
      return e;
    endif;
  endfor;
  return WINDOW_DEPTH;
end;

-- Tell whether the block's activity decides the end of paced mode in this cycle
function pace_may_end(var now: Pipeline): boolean;
begin
  return now.paced & !now.select.valid & now.order_count = 0 & now.quiet = 2;
end;

-- Tell whether an entry may be taken as a victim
function evictable(var now: Pipeline; e: Entry): boolean;
var
  buffered: boolean;
begin
  buffered := false;
  for b: BufferSlot do
    if now.hit_buffer[b].valid & now.hit_buffer[b].entry = e then
      buffered := true;
    endif;
  endfor;

  return now.window[e].state = READY
       & now.window[e].head = QUEUE_SLOTS
       & (!BUSY_ENTRY_NEVER_VICTIM
          | (!(now.execute.valid & now.execute.entry = e)
             & !(now.replay.phase != REPLAY_IDLE & now.replay.entry = e)))
       & (!HIT_BUFFER_ENTRY_NEVER_VICTIM | !buffered);
end;

-- Choose a free entry, else the least recently used entry that may be evicted
function choose_victim(var now: Pipeline): EntryOrNone;
begin
  for e: Entry do
    if now.window[e].state = FREE then
      return e;
    endif;
  endfor;

  if evictable(now, now.lru) then
    return now.lru;
  endif;

  for e: Entry do
    if evictable(now, e) then
      return e;
    endif;
  endfor;
  return WINDOW_DEPTH;
end;

-- Age the operations that follow an executed one on its texel
procedure age_younger(texel: Texel);
begin
  if pipeline.input.valid & pipeline.input.operation.texel = texel then
    pipeline.input.operation.older := pipeline.input.operation.older - 1;
  endif;
  if pipeline.select.valid & pipeline.select.operation.texel = texel then
    pipeline.select.operation.older := pipeline.select.operation.older - 1;
  endif;
  if pipeline.lookup.valid & pipeline.lookup.operation.texel = texel then
    pipeline.lookup.operation.older := pipeline.lookup.operation.older - 1;
  endif;
  if pipeline.decide.valid & pipeline.decide.operation.texel = texel then
    pipeline.decide.operation.older := pipeline.decide.operation.older - 1;
  endif;
  for b: BufferSlot do
    if pipeline.hit_buffer[b].valid & pipeline.hit_buffer[b].operation.texel = texel then
      pipeline.hit_buffer[b].operation.older := pipeline.hit_buffer[b].operation.older - 1;
    endif;
  endfor;
  if pipeline.execute.valid & pipeline.execute.operation.texel = texel then
    pipeline.execute.operation.older := pipeline.execute.operation.older - 1;
  endif;
  for q: Slot do
    if pipeline.queue[q].valid & pipeline.queue[q].operation.texel = texel then
      pipeline.queue[q].operation.older := pipeline.queue[q].operation.older - 1;
    endif;
  endfor;
end;

-- Check the select order of an operation that leaves for execute or the wait queue
-- The operations behind it in select order move up by one.
procedure leave_in_order(var operation: Operation);
begin
  assert operation.ahead = 0 "operation reached execute out of select order";
  undefine operation.ahead;
  if pipeline.lookup.valid & !isundefined(pipeline.lookup.operation.ahead) then
    pipeline.lookup.operation.ahead := pipeline.lookup.operation.ahead - 1;
  endif;
  if pipeline.decide.valid & !isundefined(pipeline.decide.operation.ahead) then
    pipeline.decide.operation.ahead := pipeline.decide.operation.ahead - 1;
  endif;
  for b: BufferSlot do
    if pipeline.hit_buffer[b].valid & !isundefined(pipeline.hit_buffer[b].operation.ahead) then
      pipeline.hit_buffer[b].operation.ahead := pipeline.hit_buffer[b].operation.ahead - 1;
    endif;
  endfor;
end;

-- Remove the oldest operation of one kind from the order list
procedure pop_order(kind: OrderKind);
var
  found: boolean;
begin
  found := false;
  for k: OrderSlot do
    if k < pipeline.order_count & !found & pipeline.order[k] = kind then
      found := true;
    endif;
    if found then
      if k + 1 < pipeline.order_count then
        pipeline.order[k] := pipeline.order[k + 1];
      else
        undefine pipeline.order[k];
      endif;
    endif;
  endfor;
  assert found "order list has no operation of the kind that left";
  pipeline.order_count := pipeline.order_count - 1;
end;

procedure push_order(kind: OrderKind);
begin
  assert pipeline.order_count < ORDER_DEPTH "order list overflow";
  pipeline.order[pipeline.order_count] := kind;
  pipeline.order_count := pipeline.order_count + 1;
end;

-- Append an operation to the wait queue list of its entry
procedure enqueue(operation: Operation; e: Entry);
var
  slot: SlotOrNone;
begin
  slot := QUEUE_SLOTS;
  for q: Slot do
    if slot = QUEUE_SLOTS & !pipeline.queue[q].valid then
      slot := q;
    endif;
  endfor;
  assert slot != QUEUE_SLOTS "wait queue overflow";
  pipeline.queue[slot].valid := true;
  pipeline.queue[slot].operation := operation;
  pipeline.queue[slot].next := QUEUE_SLOTS;
  alias entry: pipeline.window[e] do
    if entry.tail = QUEUE_SLOTS then
      entry.head := slot;
    else
      pipeline.queue[entry.tail].next := slot;
    endif;
    entry.tail := slot;
  end;
end;

-- Load the execute stage
procedure load_execute(operation: Operation; e: Entry; value: Value);
begin
  assert !pipeline.execute.valid "two operations loaded into execute";
  pipeline.execute.valid := true;
  pipeline.execute.operation := operation;
  pipeline.execute.entry := e;
  pipeline.execute.value := value;
end;

-- Shift a value of a texel so that its L2 copy reads zero
function relative(value: Value; base: Value): Value;
begin
  return (value + VALUE_COUNT - base) % VALUE_COUNT;
end;

procedure shift_operation(var operation: Operation; texel: Texel; base: Value);
begin
  if operation.texel = texel then
    operation.expected := relative(operation.expected, base);
  endif;
end;

-- Keep every value relative to the texel's L2 copy
-- The pipeline only adds to values and compares them, so a state and the same state with every value of one
-- texel shifted by a constant behave alike. Storing each texel's values relative to its L2 copy merges them.
procedure normalize();
var
  base: Value;
begin
  for t: Texel do
    base := backing[t];
    if base != 0 then
      backing[t] := 0;
      reference[t] := relative(reference[t], base);
      if pipeline.input.valid then
        shift_operation(pipeline.input.operation, t, base);
      endif;
      if pipeline.select.valid then
        shift_operation(pipeline.select.operation, t, base);
      endif;
      if pipeline.lookup.valid then
        shift_operation(pipeline.lookup.operation, t, base);
      endif;
      if pipeline.decide.valid then
        shift_operation(pipeline.decide.operation, t, base);
      endif;
      for b: BufferSlot do
        if pipeline.hit_buffer[b].valid then
          shift_operation(pipeline.hit_buffer[b].operation, t, base);
        endif;
      endfor;
      for q: Slot do
        if pipeline.queue[q].valid then
          shift_operation(pipeline.queue[q].operation, t, base);
        endif;
      endfor;
      if pipeline.execute.valid then
        shift_operation(pipeline.execute.operation, t, base);
        if pipeline.execute.operation.texel = t & !isundefined(pipeline.execute.value) then
          pipeline.execute.value := relative(pipeline.execute.value, base);
        endif;
      endif;
      for e: Entry do
        if pipeline.window[e].state != FREE & pipeline.window[e].texel = t
           & !isundefined(pipeline.window[e].value) then
          pipeline.window[e].value := relative(pipeline.window[e].value, base);
        endif;
      endfor;
      if pipeline.write_back.valid & pipeline.write_back.texel = t then
        pipeline.write_back.value := relative(pipeline.write_back.value, base);
      endif;
      if pipeline.bypass.valid & pipeline.bypass.texel = t then
        pipeline.bypass.value := relative(pipeline.bypass.value, base);
      endif;
    endif;
  endfor;
end;

startstate
begin
  undefine pipeline;
  pipeline.input.valid := false;
  pipeline.select.valid := false;
  pipeline.lookup.valid := false;
  pipeline.decide.valid := false;
  for b: BufferSlot do
    pipeline.hit_buffer[b].valid := false;
  endfor;
  pipeline.order_count := 0;
  pipeline.paced := false;
  pipeline.execute.valid := false;
  for e: Entry do
    pipeline.window[e].state := FREE;
  endfor;
  pipeline.lru := 0;
  for q: Slot do
    pipeline.queue[q].valid := false;
  endfor;
  pipeline.write_back.valid := false;
  pipeline.replay.phase := REPLAY_IDLE;
  pipeline.bypass.valid := false;
  for t: Texel do
    backing[t] := 0;
    reference[t] := 0;
  endfor;
end;

-- One clock cycle
-- The parameters are what the slice's surroundings do in this cycle: an operation offered to the input
-- register, an L2 fill returned, the write-back buffer drained, the response port full, whether the lookup
-- in the decision stage hits the texel cache, and whether the block dispatched to any slice in the previous
-- cycle.
procedure cycle(offer: InputStage; completing: EntryOrNone; drained: boolean; response_full: boolean;
                cached: boolean; block_busy: boolean);
var
  now: Pipeline;
  execute_free: boolean;
  execute_open: boolean;
  executed: boolean;
  executed_texel: Texel;
  operand: Value;
  result: Value;
  slot: SlotOrNone;
  replay_valid: boolean;
  head_miss: boolean;
  enqueued: boolean;
  decide_leaves: boolean;
  buffer_pops: boolean;
  select_moves: boolean;
  select_to_buffer: boolean;
  buffer_slot: BufferSlot;
  launched: boolean;
  select_entry: Entry;
  victim: EntryOrNone;
  victim_taken: EntryOrNone;
  hit: EntryOrNone;
  input_moves: boolean;
  idle: boolean;
begin
  now := pipeline;
  executed := false;
  enqueued := false;
  victim_taken := WINDOW_DEPTH;

  -- Drain the write-back buffer
  if drained then
    backing[now.write_back.texel] := now.write_back.value;
    pipeline.write_back.valid := false;
    undefine pipeline.write_back.texel;
    undefine pipeline.write_back.value;
  endif;

  -- Return the L2 fill
  if completing != WINDOW_DEPTH then
    pipeline.window[completing].state := READY;
    pipeline.window[completing].value := backing[now.window[completing].texel];
    pipeline.window[completing].dirty := false;
  endif;

  -- Execute stage
  execute_free := true;
  if now.execute.valid then
    alias operation: now.execute.operation do
      if response_full then
        execute_free := false;
      else
        -- Apply the operation, taking the previous result when it was on the same entry
        assert now.window[now.execute.entry].state = READY "operation applied to an entry without data";
        assert now.window[now.execute.entry].texel = operation.texel "operation applied to another texel's entry";
        assert operation.older = 0 "operation overtook an older operation on its texel";
        if now.bypass.valid & now.bypass.entry = now.execute.entry then
          cover "result bypass feeds the next operation" true;
          operand := now.bypass.value;
        else
          operand := now.execute.value;
        endif;
        assert operand = operation.expected "operation saw a value other than the ticket-ordered reference";
        result := apply(operation.opcode, operand);
        pipeline.window[now.execute.entry].value := result;
        if operation.opcode != LOAD then
          pipeline.window[now.execute.entry].dirty := true;
        endif;
        pipeline.bypass.valid := true;
        pipeline.bypass.entry := now.execute.entry;
        pipeline.bypass.texel := operation.texel;
        pipeline.bypass.value := result;
        executed := true;
        executed_texel := operation.texel;
      endif;
    end;
  endif;

  if execute_free then
    undefine pipeline.execute;
    pipeline.execute.valid := false;
  endif;

  -- Hold the bypass while the execute stage waits for the response port
  -- The waiting operation read its entry in the cycle of the previous write, so it still needs that result.
  if !executed & (execute_free | !BYPASS_HELD_IN_STALL) then
    undefine pipeline.bypass;
    pipeline.bypass.valid := false;
  endif;

  -- Replay reads the queue head in two rows, then takes the execute stage ahead of every other operation
  replay_valid := now.replay.phase = READ_SECOND_ROW;
  switch now.replay.phase
  case REPLAY_IDLE:
    for e: Entry do
      if pipeline.replay.phase = REPLAY_IDLE & now.window[e].state = READY & now.window[e].head != QUEUE_SLOTS then
        pipeline.replay.phase := READ_FIRST_ROW;
        pipeline.replay.entry := e;
      endif;
    endfor;
  case READ_FIRST_ROW:
    pipeline.replay.phase := READ_SECOND_ROW;
  case READ_SECOND_ROW:
    if execute_free then
      alias entry: now.window[now.replay.entry] do
        slot := entry.head;
        load_execute(now.queue[slot].operation, now.replay.entry, entry.value);

        -- Pop the head
        pipeline.queue[slot].valid := false;
        undefine pipeline.queue[slot].operation;
        undefine pipeline.queue[slot].next;
        pipeline.window[now.replay.entry].head := now.queue[slot].next;
        if now.queue[slot].next = QUEUE_SLOTS then
          pipeline.window[now.replay.entry].tail := QUEUE_SLOTS;
          pipeline.replay.phase := REPLAY_IDLE;
          undefine pipeline.replay.entry;
        else
          pipeline.replay.phase := READ_FIRST_ROW;
        endif;
      end;
    endif;
  endswitch;
  execute_open := execute_free & !replay_valid;

  -- Decision stage
  -- Only the oldest operation between select and execute may leave. A cache miss waits while a refill or
  -- a write-back of its set is pending, and every texel of the model lies in one set.
  head_miss := now.order_count > 0 & now.order[0] = ORDER_MISS;
  decide_leaves := false;
  if now.decide.valid & (head_miss | !EXECUTE_IN_SELECT_ORDER) then
    alias operation: now.decide.operation do
      assert now.window[now.decide.entry].state = FILLING "lookup for an entry that is not filling";
      if cached then
        if execute_open & !pipeline.execute.valid then
          cover "cache hit goes from the decision stage to execute" true;
          pipeline.window[now.decide.entry].state := READY;
          pipeline.window[now.decide.entry].value := backing[operation.texel];
          pipeline.window[now.decide.entry].dirty := false;
          leave_in_order(pipeline.decide.operation);
          load_execute(pipeline.decide.operation, now.decide.entry, backing[operation.texel]);
          decide_leaves := true;
        endif;
      elsif free_slots(now) > 0 & !now.write_back.valid & pending_fills(now) = 0 then
        cover "cache miss joins the wait queue" true;
        pipeline.window[now.decide.entry].state := PENDING;
        leave_in_order(pipeline.decide.operation);
        enqueue(pipeline.decide.operation, now.decide.entry);
        enqueued := true;
        decide_leaves := true;
      endif;
    end;
  endif;

  if decide_leaves then
    pop_order(ORDER_MISS);
    pipeline.decide.valid := false;
    undefine pipeline.decide.operation;
    undefine pipeline.decide.entry;
  endif;

  -- Hit buffer head
  -- It goes to execute once its entry holds data and no queued operation, and joins the wait queue while
  -- the entry's L2 read is pending. In paced mode it waits until it has spent a cycle in the buffer.
  buffer_pops := false;
  if now.hit_buffer[0].valid & (!head_miss | !EXECUTE_IN_SELECT_ORDER) then
    alias head: now.hit_buffer[0] do
      alias entry: now.window[head.entry] do
        assert entry.state != FREE "waiting hit on a free entry";
        assert entry.texel = head.operation.texel "waiting hit on another texel's entry";
        if entry.state = READY & (entry.head = QUEUE_SLOTS | !REPLAY_HOLDS_INPUT)
           & execute_open & !pipeline.execute.valid then
          if now.paced & !head.aged & PACED_HITS_WAIT then
            cover "paced mode holds a window hit for a cycle" true;
          else
            assert !now.paced | head.aged "window hit reached execute early in paced mode";
            cover "window hit goes from the hit buffer to execute" true;
            leave_in_order(pipeline.hit_buffer[0].operation);
            load_execute(pipeline.hit_buffer[0].operation, head.entry, entry.value);
            buffer_pops := true;
          endif;
        elsif entry.state = PENDING & free_slots(now) > 0 & !enqueued then
          cover "window hit joins the wait queue from the hit buffer" true;
          leave_in_order(pipeline.hit_buffer[0].operation);
          enqueue(pipeline.hit_buffer[0].operation, head.entry);
          enqueued := true;
          buffer_pops := true;
        elsif entry.state = READY & entry.head != QUEUE_SLOTS then
          cover "window hit waits in the hit buffer for its entry's replay" true;
        endif;
      end;
    end;
  endif;

  if buffer_pops then
    pop_order(ORDER_HIT);
    pipeline.hit_buffer[0] := pipeline.hit_buffer[1];
    undefine pipeline.hit_buffer[1];
    pipeline.hit_buffer[1].valid := false;
  endif;

  -- Lookup stage
  if now.lookup.valid & !pipeline.decide.valid then
    pipeline.decide := pipeline.lookup;
    undefine pipeline.lookup;
    pipeline.lookup.valid := false;
  endif;

  -- Select stage
  -- A window hit goes to execute or the wait queue only while nothing waits between select and execute,
  -- and to execute only outside paced mode. Otherwise it waits in the hit buffer.
  select_moves := false;
  select_to_buffer := false;
  buffer_slot := 0;
  launched := false;
  if now.select.valid then
    alias operation: now.select.operation do
      if now.select.hit != WINDOW_DEPTH then
        select_entry := now.select.hit;
        alias entry: now.window[select_entry] do
          assert entry.state != FREE "registered hit on a free entry";
          assert entry.texel = operation.texel "registered hit on another texel's entry";
          if entry.state = READY & entry.head != QUEUE_SLOTS & REPLAY_HOLDS_INPUT then
            -- Wait for the replay, because the fill arrived after this operation passed match
            cover "operation in select waits for its entry's replay" true;
          elsif entry.state = READY
                & (now.order_count = 0 | !EXECUTE_IN_SELECT_ORDER)
                & (!now.paced | !PACED_HITS_WAIT)
                & execute_open & !pipeline.execute.valid then
            assert !now.paced "window hit reached execute early in paced mode";
            pipeline.select.operation.ahead := waiting_count(pipeline);
            leave_in_order(pipeline.select.operation);
            load_execute(pipeline.select.operation, select_entry, entry.value);
            select_moves := true;
          elsif entry.state = PENDING
                & (now.order_count = 0 | !EXECUTE_IN_SELECT_ORDER)
                & free_slots(now) > 0 & !enqueued then
            pipeline.select.operation.ahead := waiting_count(pipeline);
            leave_in_order(pipeline.select.operation);
            enqueue(pipeline.select.operation, select_entry);
            select_moves := true;
          elsif !pipeline.hit_buffer[HIT_BUFFER_DEPTH-1].valid then
            select_to_buffer := true;
            select_moves := true;
          else
            cover "window hit waits in select for the hit buffer" true;
          endif;
        end;
      else
        -- Allocate on a miss
        -- A dirty victim needs the write-back buffer, which a full buffer frees in the cycle in which its
        -- write-back leaves. A lookup whose own texel has a write-back buffered launches with that
        -- write-back and takes its data.
        victim := choose_victim(now);
        if victim != WINDOW_DEPTH
           & !pipeline.lookup.valid
           & !(now.window[victim].state = READY & now.window[victim].dirty & now.write_back.valid & !drained)
           & !(LOOKUP_WAITS_FOR_WRITE_BACK
               & now.write_back.valid & now.write_back.texel = operation.texel & !drained) then
          select_entry := victim;
          if now.write_back.valid & now.write_back.texel = operation.texel then
            cover "lookup launches with its texel's write-back" drained;
          endif;
          alias entry: now.window[victim] do
            if entry.state = READY then
              victim_taken := victim;
              if entry.dirty then
                cover "dirty victim taken as the full write-back buffer drains" now.write_back.valid;
                pipeline.write_back.valid := true;
                pipeline.write_back.texel := entry.texel;
                pipeline.write_back.value := entry.value;
              endif;
            endif;
          end;
          pipeline.window[victim].state := FILLING;
          pipeline.window[victim].texel := operation.texel;
          undefine pipeline.window[victim].value;
          pipeline.window[victim].dirty := false;
          pipeline.window[victim].head := QUEUE_SLOTS;
          pipeline.window[victim].tail := QUEUE_SLOTS;
          pipeline.lookup.valid := true;
          pipeline.lookup.operation := operation;
          pipeline.lookup.operation.ahead := waiting_count(pipeline) - 1;
          pipeline.lookup.entry := victim;
          push_order(ORDER_MISS);
          launched := true;
          select_moves := true;
        else
          cover "select stalls for want of a victim" victim = WINDOW_DEPTH;
        endif;
      endif;

      if select_to_buffer then
        if pipeline.hit_buffer[0].valid then
          cover "hit buffer holds two hits" true;
          buffer_slot := 1;
        endif;
        pipeline.hit_buffer[buffer_slot].valid := true;
        pipeline.hit_buffer[buffer_slot].operation := operation;
        pipeline.hit_buffer[buffer_slot].operation.ahead := waiting_count(pipeline) - 1;
        pipeline.hit_buffer[buffer_slot].entry := select_entry;
        pipeline.hit_buffer[buffer_slot].aged := false;
        push_order(ORDER_HIT);
        cover "window hit waits in the hit buffer behind a miss" head_miss;
      endif;

      if select_moves then
        pipeline.lru := (select_entry + 1) % WINDOW_DEPTH;
      endif;
    end;
  endif;

  -- Age the hits that stay in the buffer
  for b: BufferSlot do
    if pipeline.hit_buffer[b].valid & !(select_to_buffer & b = buffer_slot) then
      pipeline.hit_buffer[b].aged := true;
    endif;
  endfor;

  if !now.select.valid | select_moves then
    pipeline.select.valid := false;
    undefine pipeline.select.operation;
    undefine pipeline.select.hit;
  endif;

  -- Enter or leave paced mode
  -- A launch starts it, and so does a busy block. The RTL starts it once the block has been busy for two
  -- cycles in a row, which is one of the model's choices. It ends once the slice has had nothing in select
  -- or between select and execute for three cycles, and only while the block is not busy, so an idle slice
  -- stays paced while other slices take requests. A start while idle lets the mode end in the next cycle
  -- that is idle and not busy, the earliest that the RTL allows.
  idle := !now.select.valid & now.order_count = 0;
  if launched then
    pipeline.paced := true;
    pipeline.quiet := 0;
  elsif !now.paced & block_busy then
    cover "paced mode starts while the block is busy" true;
    pipeline.paced := true;
    if idle then
      pipeline.quiet := 2;
    else
      pipeline.quiet := 0;
    endif;
  elsif now.paced then
    if !idle then
      pipeline.quiet := 0;
    elsif now.quiet < 2 then
      pipeline.quiet := now.quiet + 1;
    elsif block_busy then
      cover "paced mode stays while the block is busy" true;
    else
      cover "paced mode ends after three idle cycles" true;
      pipeline.paced := false;
      undefine pipeline.quiet;
    endif;
  endif;

  -- Forget the age of the waiting hits outside paced mode
  -- Only paced mode looks at it, and a launch, which starts paced mode, never puts a hit in the buffer.
  if !pipeline.paced then
    for b: BufferSlot do
      undefine pipeline.hit_buffer[b].aged;
    endfor;
  endif;

  -- Match stage
  input_moves := false;
  if now.input.valid & (!now.select.valid | select_moves) then
    alias operation: now.input.operation do
      hit := window_match(now, operation.texel);

      -- Take the entry of the operation in select when it has the same texel
      if MATCH_TAKES_SELECT_ENTRY & select_moves & now.select.operation.texel = operation.texel then
        cover "operation in match takes the entry of the operation in select" hit != select_entry;
        hit := select_entry;
      elsif VICTIM_HIT_BECOMES_MISS & hit != WINDOW_DEPTH & hit = victim_taken then
        cover "registered hit on the entry just taken as victim becomes a miss" true;
        hit := WINDOW_DEPTH;
      endif;

      -- Hold the input while the entry's queue drains
      if REPLAY_HOLDS_INPUT
         & hit != WINDOW_DEPTH & now.window[hit].state = READY & now.window[hit].head != QUEUE_SLOTS then
        cover "input held while its entry's queue drains" true;
      else
        pipeline.select.valid := true;
        pipeline.select.operation := operation;
        pipeline.select.hit := hit;
        input_moves := true;
      endif;
    end;
  endif;

  -- Input register
  if !now.input.valid | input_moves then
    pipeline.input := offer;
    if offer.valid then
      reference[offer.operation.texel] := apply(offer.operation.opcode, reference[offer.operation.texel]);
    endif;
  endif;

  -- Age the operations behind the executed one
  if executed then
    age_younger(executed_texel);
  endif;

  -- Forget the entry's value in execute when the bypass will supply the operand
  if BYPASS_HELD_IN_STALL & pipeline.execute.valid & pipeline.bypass.valid
     & pipeline.bypass.entry = pipeline.execute.entry then
    undefine pipeline.execute.value;
  endif;

  normalize();
end;

-- Offer a new operation to the input register
function arrival(texel: Texel; opcode: Opcode): InputStage;
var
  offer: InputStage;
begin
  offer.valid := true;
  offer.operation.texel := texel;
  offer.operation.opcode := opcode;
  offer.operation.expected := reference[texel];
  offer.operation.older := in_flight(pipeline, texel);
  undefine offer.operation.ahead;
  return offer;
end;

function no_arrival(): InputStage;
var
  offer: InputStage;
begin
  undefine offer;
  offer.valid := false;
  return offer;
end;

-- Cycles with and without a new operation
ruleset texel: Texel; opcode: Opcode; completing: EntryOrNone; drained: boolean; response_full: boolean;
        cached: boolean do
  rule "cycle with an arrival"
    (!cached | pipeline.decide.valid)
    & (!response_full | pipeline.execute.valid)
    & (!drained | pipeline.write_back.valid)
    & (completing = WINDOW_DEPTH | pipeline.window[completing].state = PENDING)
    & total_in_flight(pipeline) < OPERATIONS_IN_FLIGHT
  ==>
  begin
    cycle(arrival(texel, opcode), completing, drained, response_full, cached, false);
  end;
end;

ruleset completing: EntryOrNone; drained: boolean; response_full: boolean; cached: boolean do
  rule "cycle without an arrival"
    (!cached | pipeline.decide.valid)
    & (!response_full | pipeline.execute.valid)
    & (!drained | pipeline.write_back.valid)
    & (completing = WINDOW_DEPTH | pipeline.window[completing].state = PENDING)
  ==>
  begin
    cycle(no_arrival(), completing, drained, response_full, cached, false);
  end;
end;

-- Cycles while the block is busy
-- They are offered only in the cycles in which the block's activity decides the start or the end of paced
-- mode, to avoid firing the same cycle twice. Nothing is in decision then, so the lookup has no outcome to
-- choose.
ruleset texel: Texel; opcode: Opcode; completing: EntryOrNone; drained: boolean; response_full: boolean do
  rule "cycle with an arrival while the block is busy"
    (pace_may_end(pipeline) | !pipeline.paced)
    & (!response_full | pipeline.execute.valid)
    & (!drained | pipeline.write_back.valid)
    & (completing = WINDOW_DEPTH | pipeline.window[completing].state = PENDING)
    & total_in_flight(pipeline) < OPERATIONS_IN_FLIGHT
  ==>
  begin
    cycle(arrival(texel, opcode), completing, drained, response_full, false, true);
  end;
end;

ruleset completing: EntryOrNone; drained: boolean; response_full: boolean do
  rule "cycle without an arrival while the block is busy"
    (pace_may_end(pipeline) | !pipeline.paced)
    & (!response_full | pipeline.execute.valid)
    & (!drained | pipeline.write_back.valid)
    & (completing = WINDOW_DEPTH | pipeline.window[completing].state = PENDING)
  ==>
  begin
    cycle(no_arrival(), completing, drained, response_full, false, true);
  end;
end;

-- One entry per texel
invariant "one window entry per texel"
  forall e: Entry do
    forall f: Entry do
      e = f
      | pipeline.window[e].state = FREE
      | pipeline.window[f].state = FREE
      | pipeline.window[e].texel != pipeline.window[f].texel
    endforall
  endforall;

-- Ready entries hold the ticket-ordered value of every executed operation
invariant "ready entry holds the latest value"
  forall e: Entry do
    pipeline.window[e].state != READY
    | in_flight(pipeline, pipeline.window[e].texel) > 0
    | pipeline.window[e].value = reference[pipeline.window[e].texel]
  endforall;

-- A hit in the buffer keeps its entry
invariant "waiting hit keeps its entry"
  forall b: BufferSlot do
    !pipeline.hit_buffer[b].valid
    | (pipeline.window[pipeline.hit_buffer[b].entry].state != FREE
       & pipeline.window[pipeline.hit_buffer[b].entry].texel = pipeline.hit_buffer[b].operation.texel)
  endforall;

-- The order list counts every operation between select and execute
invariant "order list matches the waiting operations"
  pipeline.order_count = waiting_count(pipeline);
