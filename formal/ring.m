-- Bufferless ring with recirculation, retargeting and allowance steering, one rule firing per clock edge

const
  STATIONS: 6;
  UNITS: 4;
  UNITS_PER_ARC: 2;
  ARC0_TASKS: 3;
  ARC1_TASKS: 1;
  TASKS: 4;
  QUEUE_DEPTH: 1;
  THRESHOLD: 1;
  ARC_LIMIT: 2;
  IDLE_BOUND: 12;

type
  station_t: 0..STATIONS-1;
  unit_t: 0..UNITS-1;
  arc_t: 0..1;
  member_t: 0..UNITS_PER_ARC-1;
  task_t: 1..TASKS;
  task_or_none_t: 0..TASKS;
  order_t: 0..ARC0_TASKS;
  depth_t: 0..QUEUE_DEPTH;
  allowance_t: 0..THRESHOLD;
  idle_t: 0..IDLE_BOUND;
  status_t: enum { HELD, READY, RING, QUEUED, DONE };
  profile_t: enum { UNTARGETED, MIXED, TARGETED };

  flit_t: record
    task: task_or_none_t;
    destination: unit_t;
    recirculation: boolean;
  end;

  task_state_t: record
    status: status_t;
    targeted: boolean;
    destination: unit_t;
    missed: boolean;
  end;

  -- entry 0 is a task queued before the checked ones (arc 0 may start full)
  queue_t: record
    count: depth_t;
    entry: array [0..QUEUE_DEPTH-1] of task_or_none_t;
  end;

var
  slot: array [station_t] of flit_t;
  task: array [task_t] of task_state_t;
  released: array [arc_t] of order_t;
  eject_queue: array [unit_t] of queue_t;
  allowance: array [unit_t] of allowance_t;
  pointer: array [arc_t] of member_t;
  frozen: boolean;
  idle: idle_t;

-- ring order: I0, U0, U1, I1, U2, U3; arc a is served by the injector at station 3a
function unit_at(station: station_t): unit_t;
begin
  return station - 1 - (station / 3);
end;

function is_injector(station: station_t): boolean;
begin
  return station % 3 = 0;
end;

function arc_of_unit(unit: unit_t): arc_t;
begin
  return unit / UNITS_PER_ARC;
end;

function arc_of_task(t: task_t): arc_t;
begin
  if t > ARC0_TASKS then
    return 1;
  endif;
  return 0;
end;

function tasks_of(arc: arc_t): order_t;
begin
  if arc = 0 then
    return ARC0_TASKS;
  endif;
  return ARC1_TASKS;
end;

function task_at(arc: arc_t; order: order_t): task_t;
begin
  return arc * ARC0_TASKS + order + 1;
end;

function room(unit: unit_t): boolean;
begin
  return eject_queue[unit].count < QUEUE_DEPTH;
end;

function flits_of_arc(arc: arc_t): 0..STATIONS;
var n: 0..STATIONS;
begin
  n := 0;
  for s: station_t do
    if slot[s].task != 0 then
      if arc_of_task(slot[s].task) = arc then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- round-robin over units with allowance left, plain round-robin when none has any
function choice(arc: arc_t; skip: member_t; use_skip: boolean): unit_t;
var u: unit_t;
begin
  for k: member_t do
    u := arc * UNITS_PER_ARC + (pointer[arc] + k) % UNITS_PER_ARC;
    if allowance[u] > 0 & !(use_skip & u = arc * UNITS_PER_ARC + skip) then
      return u;
    endif;
  endfor;
  for k: member_t do
    u := arc * UNITS_PER_ARC + (pointer[arc] + k) % UNITS_PER_ARC;
    if !(use_skip & u = arc * UNITS_PER_ARC + skip) then
      return u;
    endif;
  endfor;
  error "no unit to choose";
end;

procedure spend(unit: unit_t);
begin
  if allowance[unit] > 0 then
    allowance[unit] := allowance[unit] - 1;
  endif;
  pointer[arc_of_unit(unit)] := (unit % UNITS_PER_ARC + 1) % UNITS_PER_ARC;
end;

function delivered(): boolean;
begin
  return forall t: task_t do task[t].status = DONE end;
end;

function deliverable(): boolean;
begin
  return exists s: station_t do
    slot[s].task != 0
    & ((task[slot[s].task].targeted & room(slot[s].destination))
       | (!task[slot[s].task].targeted
          & exists m: member_t do room(arc_of_task(slot[s].task) * UNITS_PER_ARC + m) end))
  end;
end;

ruleset first: profile_t; second: profile_t; busy: boolean do
  startstate "reset"
  var profile: profile_t;
  begin
    for s: station_t do
      slot[s].task := 0;
      undefine slot[s].destination;
      undefine slot[s].recirculation;
    endfor;
    for t: task_t do
      if arc_of_task(t) = 0 then profile := first; else profile := second; endif;
      task[t].status := HELD;
      undefine task[t].missed;
      undefine task[t].destination;
      switch profile
      case UNTARGETED:
        task[t].targeted := false;
      case TARGETED:
        task[t].targeted := true;
        task[t].destination := arc_of_task(t) * UNITS_PER_ARC;
      case MIXED:
        task[t].targeted := t = task_at(arc_of_task(t), tasks_of(arc_of_task(t)) - 1);
        if task[t].targeted then
          task[t].destination := arc_of_task(t) * UNITS_PER_ARC + 1;
        endif;
      endswitch;
    endfor;
    for a: arc_t do
      released[a] := 0;
      pointer[a] := 0;
    endfor;
    for u: unit_t do
      undefine eject_queue[u].entry;
      if busy & arc_of_unit(u) = 0 then
        eject_queue[u].count := QUEUE_DEPTH;
        for i: 0..QUEUE_DEPTH-1 do
          eject_queue[u].entry[i] := 0;
        endfor;
      else
        eject_queue[u].count := 0;
      endif;
      allowance[u] := THRESHOLD;
    endfor;
    frozen := false;
    undefine idle;
  end;
end;

-- bank side: the next task of an arc enters its ready queue and gets its destination
ruleset a: arc_t do
  rule "task becomes ready"
    released[a] < tasks_of(a)
  ==>
  var t: task_t;
  begin
    t := task_at(a, released[a]);
    released[a] := released[a] + 1;
    task[t].status := READY;
    if !task[t].targeted then
      task[t].destination := choice(a, 0, false);
      spend(task[t].destination);
    endif;
  end;
end;

ruleset u: unit_t do
  rule "unit takes a task"
    eject_queue[u].count > 0 & !frozen
  ==>
  var t: task_or_none_t;
  begin
    t := eject_queue[u].entry[0];
    if t != 0 then
      assert task[t].status = QUEUED "unit takes a task that is not queued";
      task[t].status := DONE;
      undefine task[t].destination;
    endif;
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < eject_queue[u].count then
        eject_queue[u].entry[i] := eject_queue[u].entry[i + 1];
      endif;
    endfor;
    eject_queue[u].count := eject_queue[u].count - 1;
    undefine eject_queue[u].entry[eject_queue[u].count];
  end;
end;

rule "sampler snapshot"
  true
==>
begin
  for u: unit_t do
    if eject_queue[u].count < THRESHOLD then
      allowance[u] := THRESHOLD - eject_queue[u].count;
    else
      allowance[u] := 0;
    endif;
  endfor;
end;

-- while stalled no unit takes a task, so every ejection fills a queue for the rest of the stall
rule "units stall"
  !frozen
==>
begin
  frozen := true;
  idle := 0;
end;

rule "units resume"
  frozen
==>
begin
  frozen := false;
  undefine idle;
end;

rule "clock"
  !delivered()
==>
var
  old: array [station_t] of flit_t;
  incoming: flit_t;
  arc: arc_t;
  unit: unit_t;
  missed: unit_t;
  t: task_t;
  ejected: boolean;
  found: boolean;
  limit_reached: array [arc_t] of boolean;
begin
  old := slot;
  ejected := false;
  for a: arc_t do
    limit_reached[a] := flits_of_arc(a) >= ARC_LIMIT;
  endfor;

  for s: station_t do
    incoming := old[(s + STATIONS - 1) % STATIONS];

    if is_injector(s) then
      arc := s / 3;
      if incoming.task != 0 then
        -- ring flit first: mark on the first injector, retarget on the second
        if !incoming.recirculation then
          incoming.recirculation := true;
        elsif !task[incoming.task].targeted then
          assert arc_of_task(incoming.task) = arc "retarget of a flit from the other arc";
          missed := incoming.destination;
          unit := choice(arc, 0, false);
          if unit = missed then
            unit := choice(arc, missed % UNITS_PER_ARC, true);
          endif;
          assert unit != missed "retarget picks the unit just missed";
          spend(unit);
          allowance[missed] := 0;
          incoming.destination := unit;
          incoming.recirculation := false;
        endif;
        slot[s] := incoming;
      else
        -- insert the oldest ready task of this arc into an empty slot
        found := false;
        for order: 0..ARC0_TASKS-1 do
          if !found & order < tasks_of(arc) & task[task_at(arc, order)].status = READY then
            found := true;
            t := task_at(arc, order);
          endif;
        endfor;
        if found & !limit_reached[arc] then
          task[t].status := RING;
          task[t].missed := false;
          slot[s].task := t;
          slot[s].destination := task[t].destination;
          slot[s].recirculation := false;
          if !task[t].targeted then
            undefine task[t].destination;
          endif;
        else
          slot[s] := incoming;
        endif;
      endif;

    else
      unit := unit_at(s);
      if incoming.task != 0 & incoming.destination = unit & room(unit) then
        t := incoming.task;
        assert task[t].status = RING "ejected flit is not on the ring";
        assert arc_of_task(t) = arc_of_unit(unit) "flit ejected outside its arc";
        assert !task[t].targeted | task[t].destination = unit "targeted flit ejected at another unit";
        -- a flit that never missed leaves after every older one for the same unit
        if !task[t].missed then
          assert !exists r: station_t do
                    old[r].task != 0 & old[r].task < t & arc_of_task(old[r].task) = arc_of_task(t)
                    & old[r].destination = unit & !task[old[r].task].missed
                  end "flits overtook on the ring";
        endif;
        eject_queue[unit].entry[eject_queue[unit].count] := t;
        eject_queue[unit].count := eject_queue[unit].count + 1;
        task[t].status := QUEUED;
        undefine task[t].missed;
        slot[s].task := 0;
        undefine slot[s].destination;
        undefine slot[s].recirculation;
        ejected := true;
      else
        if incoming.task != 0 & incoming.destination = unit then
          task[incoming.task].missed := true;
        endif;
        slot[s] := incoming;
      endif;
    endif;
  endfor;

  if frozen then
    if ejected | !deliverable() then
      idle := 0;
    elsif idle < IDLE_BOUND then
      idle := idle + 1;
    endif;
  endif;
end;

-- checks

invariant "each task on the ring or in a queue exactly once"
  forall t: task_t do
    (exists s: station_t do slot[s].task = t end) = (task[t].status = RING)
    & (exists u: unit_t do
         exists i: 0..QUEUE_DEPTH-1 do i < eject_queue[u].count & eject_queue[u].entry[i] = t end
       end) = (task[t].status = QUEUED)
  end;

invariant "no task on two stations"
  forall s: station_t do forall r: station_t do
    (s != r & slot[s].task != 0) -> slot[s].task != slot[r].task
  end end;

invariant "arc limit holds"
  forall a: arc_t do flits_of_arc(a) <= ARC_LIMIT end;

invariant "stalled units with room still receive a deliverable flit"
  (frozen & idle = IDLE_BOUND) -> !deliverable();

liveness "every task is delivered"
  delivered();

cover "untargeted flit retargeted"
  exists s: station_t do slot[s].task != 0 & !slot[s].recirculation & task[slot[s].task].missed
    & !task[slot[s].task].targeted end;

cover "arc limit holds an injection back"
  exists a: arc_t do flits_of_arc(a) = ARC_LIMIT
    & exists t: task_t do task[t].status = READY & arc_of_task(t) = a end end;

cover "arc limit holds back a task for a unit with room"
  exists a: arc_t do flits_of_arc(a) = ARC_LIMIT
    & exists t: task_t do task[t].status = READY & arc_of_task(t) = a & room(task[t].destination) end end;

cover "stale allowance sends a task to a full unit"
  exists t: task_t do task[t].status = READY & !task[t].targeted & !room(task[t].destination) end;
