-- One dependency bank's operation pipeline, one rule firing per clock edge

const
  CONTEXTS: 2;
  SLOTS: 3;
  MAX_COUNT: 2;
  MAX_CONSUMERS: 2;
  QUEUE_DEPTH: 1;
  OPERATIONS: 4;
  COMMAND_WAIT: 3;

type
  context_t: 0..CONTEXTS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..MAX_COUNT;
  producer_t: 0..1;
  consumer_index_t: 0..MAX_CONSUMERS-1;
  consumer_count_t: 0..MAX_CONSUMERS;
  arc_t: 0..1;
  depth_t: 0..QUEUE_DEPTH;
  budget_t: 0..OPERATIONS;
  wait_t: 0..COMMAND_WAIT;
  lag_t: 0..OPERATIONS*MAX_CONSUMERS;
  kind_t: enum { COMPLETION, TASK_WRITE, CONTEXT_WRITE };
  error_t: enum { ERR_CONTEXT, ERR_PRODUCER, ERR_COUNTER };

  context_word_t: record
    producer: producer_t;
    consumers: consumer_count_t;
    consumer: array [consumer_index_t] of slot_t;
  end;

  completion_t: record
    valid: boolean;
    context: context_t;
    producer: producer_t;
  end;

  command_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    count: count_t;
    context: context_t;
    word: context_word_t;
  end;

  -- C: one operation; a completion stays here until its last consumer has started
  issue_stage_t: record
    busy: boolean;
    kind: kind_t;
    context: context_t;
    producer: producer_t;
    word: context_word_t;
    next: consumer_index_t;
    passed: boolean;
    slot: slot_t;
    count: count_t;
    version: boolean;
  end;

  -- R: counter byte read with the old-word rule
  read_stage_t: record
    busy: boolean;
    kind: kind_t;
    apply: boolean;
    slot: slot_t;
    read: count_t;
    count: count_t;
    version: boolean;
  end;

  -- W result, used by the Q decision
  write_stage_t: record
    busy: boolean;
    zero: boolean;
    task_write: boolean;
    slot: slot_t;
    version: boolean;
  end;

  write_back_t: record
    valid: boolean;
    slot: slot_t;
    value: count_t;
  end;

  -- Q: record read (or a count-0 task's own record) landing at F
  record_stage_t: record
    busy: boolean;
    slot: slot_t;
    version: boolean;
  end;

  queue_t: record
    count: depth_t;
    entry: array [0..QUEUE_DEPTH-1] of slot_t;
  end;

var
  -- tables
  context_store: array [context_t] of context_word_t;
  context_valid: array [context_t] of boolean;
  counter_store: array [slot_t] of count_t;
  record_store: array [slot_t] of boolean;
  pending: array [slot_t] of boolean;
  drain_pointer: slot_t;
  ready_queue: array [arc_t] of queue_t;

  -- pipeline
  c_stage: issue_stage_t;
  r_stage: read_stage_t;
  w_stage: write_stage_t;
  write_back: write_back_t;
  q_stage: record_stage_t;
  drain_stage: record_stage_t;

  -- inputs
  receive: completion_t;
  command: command_t;
  command_wait: wait_t;
  budget: budget_t;

  -- reference, applied in issue order
  reference_count: array [slot_t] of count_t;
  reference_valid: array [context_t] of boolean;
  reference_version: array [slot_t] of boolean;
  outstanding: array [slot_t] of boolean;
  live: array [slot_t] of boolean;
  decrement_lag: lag_t;
  error_lag: array [error_t] of lag_t;

function arc_of(slot: slot_t): arc_t;
begin
  if slot = 1 then
    return 1;
  endif;
  return 0;
end;

-- slot 2 is untargeted and goes to whichever arc queue has room
function targeted(slot: slot_t): boolean;
begin
  return slot != 2;
end;

function queue_room(count: depth_t; in_flight: depth_t): boolean;
begin
  return count + in_flight < QUEUE_DEPTH;
end;

function map_empty(): boolean;
begin
  return forall s: slot_t do !pending[s] end;
end;

function quiet(): boolean;
begin
  return !c_stage.busy & !r_stage.busy & !w_stage.busy & !q_stage.busy
       & !drain_stage.busy & map_empty() & !receive.valid & !command.valid;
end;

procedure count_up(var lag: lag_t);
begin
  assert lag < OPERATIONS*MAX_CONSUMERS "lag counter overflow";
  lag := lag + 1;
end;

procedure count_down(var lag: lag_t);
begin
  assert lag > 0 "pipeline reported an event the reference did not make";
  lag := lag - 1;
end;

procedure push(var queue: queue_t; slot: slot_t);
begin
  assert queue.count < QUEUE_DEPTH "ready queue overflow";
  queue.entry[queue.count] := slot;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

-- reference: the operation takes effect whole at issue
procedure reference_issue(kind: kind_t; context: context_t; producer: producer_t;
                          slot: slot_t; count: count_t);
var consumer: slot_t;
begin
  switch kind
  case TASK_WRITE:
    reference_count[slot] := count;
    reference_version[slot] := !reference_version[slot];
    if count = 0 then
      outstanding[slot] := true;
    endif;
  case CONTEXT_WRITE:
    reference_valid[context] := true;
  case COMPLETION:
    if !reference_valid[context] then
      count_up(error_lag[ERR_CONTEXT]);
    elsif context_store[context].producer != producer then
      count_up(error_lag[ERR_PRODUCER]);
    else
      reference_valid[context] := false;
      for i: consumer_index_t do
        if i < context_store[context].consumers then
          consumer := context_store[context].consumer[i];
          if reference_count[consumer] = 0 then
            count_up(error_lag[ERR_COUNTER]);
          else
            count_up(decrement_lag);
            reference_count[consumer] := reference_count[consumer] - 1;
            if reference_count[consumer] = 0 then
              assert !outstanding[consumer] "task made ready twice by the reference";
              outstanding[consumer] := true;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endswitch;
end;

startstate "reset"
begin
  for x: context_t do
    undefine context_store[x];
    context_valid[x] := false;
    reference_valid[x] := false;
  endfor;
  for s: slot_t do
    counter_store[s] := 0;
    reference_count[s] := 0;
    record_store[s] := false;
    reference_version[s] := false;
    pending[s] := false;
    outstanding[s] := false;
    live[s] := false;
  endfor;
  drain_pointer := 0;
  for a: arc_t do
    ready_queue[a].count := 0;
    undefine ready_queue[a].entry;
  endfor;
  undefine c_stage; c_stage.busy := false;
  undefine r_stage; r_stage.busy := false;
  undefine w_stage; w_stage.busy := false;
  undefine write_back; write_back.valid := false;
  undefine q_stage; q_stage.busy := false;
  undefine drain_stage; drain_stage.busy := false;
  undefine receive; receive.valid := false;
  undefine command; command.valid := false;
  command_wait := 0;
  budget := OPERATIONS;
  decrement_lag := 0;
  for e: error_t do
    error_lag[e] := 0;
  endfor;
end;

-- environment: completions and commands arrive, injectors take ready tasks

ruleset x: context_t; p: producer_t do
  rule "completion arrives"
    budget > 0 & !receive.valid
  ==>
  begin
    receive.valid := true;
    receive.context := x;
    receive.producer := p;
    budget := budget - 1;
  end;
end;

-- the core writes a slot again only after its task has reached a ready queue
ruleset s: slot_t; n: count_t do
  rule "task command arrives"
    budget > 0 & !command.valid & !live[s]
  ==>
  begin
    live[s] := true;
    command.valid := true;
    command.kind := TASK_WRITE;
    command.slot := s;
    command.count := n;
    budget := budget - 1;
  end;
end;

ruleset x: context_t; n: consumer_count_t; first: slot_t; second: slot_t do
  rule "context command arrives"
    budget > 0 & !command.valid & (n >= 2 | second = 0) & (n >= 1 | first = 0)
  ==>
  begin
    command.valid := true;
    command.kind := CONTEXT_WRITE;
    command.context := x;
    command.word.producer := 0;
    command.word.consumers := n;
    if n >= 1 then
      command.word.consumer[0] := first;
    endif;
    if n >= 2 then
      command.word.consumer[1] := second;
    endif;
    budget := budget - 1;
  end;
end;

ruleset a: arc_t do
  rule "injector takes"
    ready_queue[a].count > 0
  ==>
  begin
    pop(ready_queue[a]);
  end;
end;

-- one clock edge; prefer picks the arc of an untargeted record when both have room
ruleset prefer: arc_t do
  rule "clock"
    !quiet() | budget > 0
  ==>
  var
    old_counter: array [slot_t] of count_t;
    old_valid: array [context_t] of boolean;
    old_map_empty: boolean;
    old_pending: array [slot_t] of boolean;
    old_count: array [arc_t] of depth_t;
    landing: depth_t;
    next_c: issue_stage_t;
    next_r: read_stage_t;
    next_w: write_stage_t;
    next_write_back: write_back_t;
    next_q: record_stage_t;
    next_drain: record_stage_t;
    c_frees: boolean;
    effective: consumer_count_t;
    room: boolean;
    arc: arc_t;
    value: count_t;
    slot: slot_t;
    found: boolean;
    issue_completion: boolean;
    issue_command: boolean;
  begin
    old_counter := counter_store;
    old_valid := context_valid;
    old_map_empty := map_empty();
    old_pending := pending;
    for a: arc_t do
      old_count[a] := ready_queue[a].count;
    endfor;
    landing := 0;
    if q_stage.busy then landing := landing + 1; endif;
    if drain_stage.busy then landing := landing + 1; endif;

    -- F: records land in their arc queue, or go back to the map
    assert !(q_stage.busy & drain_stage.busy) "two records land in one cycle";
    for k: 0..1 do
      if (k = 0 & q_stage.busy) | (k = 1 & drain_stage.busy) then
        if k = 0 then slot := q_stage.slot; else slot := drain_stage.slot; endif;
        assert (k = 0 & q_stage.version = reference_version[slot])
             | (k = 1 & drain_stage.version = reference_version[slot])
             "stale record read";
        assert outstanding[slot] "record of a task that is not ready";
        if targeted(slot) then
          arc := arc_of(slot);
          room := ready_queue[arc].count < QUEUE_DEPTH;
        else
          room := true;
          if ready_queue[prefer].count < QUEUE_DEPTH then
            arc := prefer;
          elsif ready_queue[1 - prefer].count < QUEUE_DEPTH then
            arc := 1 - prefer;
          else
            error "untargeted record finds no queue with room";
          endif;
        endif;
        if room then
          push(ready_queue[arc], slot);
          outstanding[slot] := false;
          live[slot] := false;
        else
          pending[slot] := true;
        endif;
      endif;
    endfor;

    -- Q: direct ready read, or the task joins the pending map
    undefine next_q;
    next_q.busy := false;
    room := queue_room(old_count[0], landing) | queue_room(old_count[1], landing);
    if w_stage.busy then
      if w_stage.task_write then
        record_store[w_stage.slot] := w_stage.version;
      endif;
      if w_stage.zero then
        if old_map_empty & room then
          next_q.busy := true;
          next_q.slot := w_stage.slot;
          next_q.version := record_store[w_stage.slot];
        else
          assert !pending[w_stage.slot] "pending bit set twice";
          pending[w_stage.slot] := true;
        endif;
      endif;
    endif;

    -- drain from the map when the slot's record store is free
    undefine next_drain;
    next_drain.busy := false;
    if !old_map_empty & room then
      found := false;
      slot := drain_pointer;
      for i: slot_t do
        if !found & old_pending[(drain_pointer + i) % SLOTS] then
          slot := (drain_pointer + i) % SLOTS;
          found := true;
        endif;
      endfor;
      if !(w_stage.busy & w_stage.task_write & w_stage.slot % 2 = slot % 2) then
        next_drain.busy := true;
        next_drain.slot := slot;
        next_drain.version := record_store[slot];
        pending[slot] := false;
        drain_pointer := (slot + 1) % SLOTS;
      endif;
    endif;

    -- W: decrement or count write through the write-back register
    undefine next_w;
    next_w.busy := false;
    undefine next_write_back;
    next_write_back.valid := false;
    if r_stage.busy then
      if r_stage.kind = TASK_WRITE then
        counter_store[r_stage.slot] := r_stage.count;
        next_write_back.valid := true;
        next_write_back.slot := r_stage.slot;
        next_write_back.value := r_stage.count;
        next_w.busy := true;
        next_w.zero := r_stage.count = 0;
        next_w.task_write := true;
        next_w.slot := r_stage.slot;
        next_w.version := r_stage.version;
      elsif r_stage.apply then
        if write_back.valid & write_back.slot = r_stage.slot then
          value := write_back.value;
        else
          value := r_stage.read;
        endif;
        if value = 0 then
          count_down(error_lag[ERR_COUNTER]);
        else
          count_down(decrement_lag);
          counter_store[r_stage.slot] := value - 1;
          next_write_back.valid := true;
          next_write_back.slot := r_stage.slot;
          next_write_back.value := value - 1;
          if value = 1 then
            next_w.busy := true;
            next_w.zero := true;
            next_w.task_write := false;
            next_w.slot := r_stage.slot;
          endif;
        endif;
      endif;
    endif;

    -- R: checks once per completion, counter read with the old word
    undefine next_r;
    next_r.busy := false;
    c_frees := true;
    if c_stage.busy then
      switch c_stage.kind
      case CONTEXT_WRITE:
        context_valid[c_stage.context] := true;
      case TASK_WRITE:
        next_r.busy := true;
        next_r.kind := TASK_WRITE;
        next_r.slot := c_stage.slot;
        next_r.count := c_stage.count;
        next_r.version := c_stage.version;
      case COMPLETION:
        if c_stage.next = 0 then
          if !old_valid[c_stage.context] then
            count_down(error_lag[ERR_CONTEXT]);
            c_stage.passed := false;
          elsif c_stage.word.producer != c_stage.producer then
            count_down(error_lag[ERR_PRODUCER]);
            c_stage.passed := false;
          else
            context_valid[c_stage.context] := false;
            c_stage.passed := true;
          endif;
        endif;
        effective := 1;
        if c_stage.passed & c_stage.word.consumers > 1 then
          effective := c_stage.word.consumers;
        endif;
        if c_stage.passed & c_stage.word.consumers > 0 then
          next_r.busy := true;
          next_r.kind := COMPLETION;
          next_r.apply := true;
          next_r.slot := c_stage.word.consumer[c_stage.next];
          next_r.read := old_counter[next_r.slot];
        endif;
        if c_stage.next + 1 < effective then
          c_frees := false;
          c_stage.next := c_stage.next + 1;
        endif;
      endswitch;
    endif;

    -- C: issue, completions first unless a command has waited long enough
    issue_completion := false;
    issue_command := false;
    if c_frees then
      if command.valid & (command_wait = COMMAND_WAIT | !receive.valid) then
        issue_command := true;
      elsif receive.valid then
        issue_completion := true;
      endif;
    endif;
    if command.valid & !issue_command & command_wait < COMMAND_WAIT then
      command_wait := command_wait + 1;
    endif;

    undefine next_c;
    next_c.busy := false;
    if issue_completion then
      next_c.busy := true;
      next_c.kind := COMPLETION;
      next_c.context := receive.context;
      next_c.producer := receive.producer;
      if !isundefined(context_store[receive.context].consumers) then
        next_c.word := context_store[receive.context];
      endif;
      next_c.next := 0;
      next_c.passed := false;
      reference_issue(COMPLETION, receive.context, receive.producer, 0, 0);
      undefine receive;
      receive.valid := false;
    elsif issue_command then
      if command.kind = CONTEXT_WRITE then
        context_store[command.context] := command.word;
        next_c.busy := true;
        next_c.kind := CONTEXT_WRITE;
        next_c.context := command.context;
        reference_issue(CONTEXT_WRITE, command.context, 0, 0, 0);
      else
        next_c.busy := true;
        next_c.kind := TASK_WRITE;
        next_c.slot := command.slot;
        next_c.count := command.count;
        next_c.version := !reference_version[command.slot];
        reference_issue(TASK_WRITE, 0, 0, command.slot, command.count);
      endif;
      undefine command;
      command.valid := false;
      command_wait := 0;
    endif;

    if c_frees then
      c_stage := next_c;
    endif;
    r_stage := next_r;
    w_stage := next_w;
    write_back := next_write_back;
    q_stage := next_q;
    drain_stage := next_drain;
  end;
end;

-- checks

invariant "counter store matches the reference when the pipeline is empty"
  (!c_stage.busy & !r_stage.busy)
  -> forall s: slot_t do counter_store[s] = reference_count[s] end;

invariant "context-valid map matches the reference when the pipeline is empty"
  !c_stage.busy -> forall x: context_t do context_valid[x] = reference_valid[x] end;

invariant "no decrement or error lost"
  (!c_stage.busy & !r_stage.busy)
  -> (decrement_lag = 0 & forall e: error_t do error_lag[e] = 0 end);

invariant "every zero reaches a ready queue"
  quiet() -> forall s: slot_t do !outstanding[s] end;

invariant "pending only while not yet ready"
  forall s: slot_t do pending[s] -> outstanding[s] end;

liveness "bank drains"
  quiet();

-- reached collisions

cover "decrement forwarded from the write-back register"
  r_stage.busy & r_stage.kind = COMPLETION & write_back.valid & write_back.slot = r_stage.slot;

cover "count write forwarded to a decrement"
  r_stage.busy & r_stage.kind = COMPLETION & w_stage.busy & w_stage.task_write
  & write_back.valid & write_back.slot = r_stage.slot;

cover "second consumer issues"
  c_stage.busy & c_stage.kind = COMPLETION & c_stage.next = 1;

cover "command takes the slot from a waiting completion"
  c_stage.busy & c_stage.kind != COMPLETION & receive.valid;

cover "targeted record lands on a full queue"
  q_stage.busy & q_stage.slot != 2 & ready_queue[arc_of(q_stage.slot)].count = QUEUE_DEPTH;

cover "drain read lands"
  drain_stage.busy;

cover "drain waits for a task write on the same store"
  w_stage.busy & w_stage.task_write & !drain_stage.busy
  & exists s: slot_t do pending[s] & s % 2 = w_stage.slot % 2 end;
