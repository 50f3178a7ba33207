"""Cycle-based reference model of tsu at its ports, one step() per clk edge."""

from collections import deque
from dataclasses import dataclass, field

UNITS = 16
BANKS = 2
ARCS = 2
SLOTS_PER_BANK = 512
CONTEXTS_PER_BANK = 256
RING_ORDER = [
    ("unit", 0), ("unit", 1), ("unit", 2), ("unit", 3), ("injector", 0),
    ("unit", 4), ("unit", 5), ("unit", 6), ("unit", 7),
    ("unit", 15), ("unit", 14), ("unit", 13), ("unit", 12), ("injector", 1),
    ("unit", 11), ("unit", 10), ("unit", 9), ("unit", 8),
]
STATIONS = len(RING_ORDER)
INJECTOR_INDEX = {number: index for index, (kind, number) in enumerate(RING_ORDER) if kind == "injector"}
UNIT_INDEX = {number: index for index, (kind, number) in enumerate(RING_ORDER) if kind == "unit"}

EJECT_DEPTH = 64
OUTPUT_BUFFER_DEPTH = 2
ARC_LIMIT = 10
SNAPSHOT_PERIOD = 1024
MASK_LAG = 3
SWEEP_CYCLES = 64
SKID_DEPTH = 2
RECEIVE_DEPTH = 2
COMMAND_QUEUE_DEPTH = 4
SUBMIT_BUFFER_DEPTH = 4
COMMAND_WAIT = 3
MAX_CONSUMERS = 4

OPCODE_TASK = 0b01
OPCODE_CONTEXT = 0b10

REGISTERS = {
    0x000: "CONTROL", 0x004: "THRESHOLD", 0x008: "STATUS", 0x00C: "STEER_MASK",
    0x010: "OCCUPANCY0", 0x014: "OCCUPANCY1", 0x018: "OCCUPANCY2", 0x01C: "OCCUPANCY3",
    0x020: "INJECTIONS", 0x024: "EJECTIONS", 0x028: "RETARGETS", 0x02C: "DECREMENTS",
    0x030: "ERR_CONTEXT", 0x034: "ERR_PRODUCER", 0x038: "ERR_COUNTER", 0x03C: "ERR_COMMAND",
}
COUNTERS = ["INJECTIONS", "EJECTIONS", "RETARGETS", "DECREMENTS",
            "ERR_CONTEXT", "ERR_PRODUCER", "ERR_COUNTER", "ERR_COMMAND"]
OKAY = 0b00
SLVERR = 0b10


def arc_of(unit):
    return 0 if unit & 4 else 1


def arc_units(arc):
    return [unit for unit in range(UNITS) if arc_of(unit) == arc]


def open_units(arc, mask):
    return [unit for unit in arc_units(arc) if not mask >> unit & 1]


# formats

def task_record(targeted=False, unit=0, cost=0, payload=0):
    return (int(targeted) << 63) | ((unit & 15) << 59) | ((cost & 3) << 57) | (payload & ((1 << 57) - 1))


def record_fields(record):
    return bool(record >> 63 & 1), record >> 59 & 15, record >> 57 & 3


def task_command(task_id, count, record):
    return (OPCODE_TASK << 126) | ((count & 0xFF) << 74) | ((task_id & 0x3FF) << 64) | (record & (2 ** 64 - 1))


def context_word(producer, consumers):
    word = (producer & 0x3FF) | (len(consumers) << 46)
    for index, slot in enumerate(consumers):
        word |= (slot & 0x1FF) << (10 + 9 * index)
    return word


def context_command(context_id, word):
    return (OPCODE_CONTEXT << 126) | ((context_id & 0x1FF) << 64) | (word & (2 ** 64 - 1))


def completion_word(context_id, producer):
    return (context_id & 0x1FF) | ((producer & 0x3FF) << 9)


def context_consumers(word):
    count = word >> 46 & 7
    return word & 0x3FF, [word >> (10 + 9 * index) & 0x1FF for index in range(min(count, MAX_CONSUMERS))]


@dataclass
class Flit:
    record: int
    destination: int
    cost: int
    recirculation: bool = False
    inserted: int = 0


@dataclass
class Delivery:
    unit: int
    record: int
    ejected: int
    valid: int
    accepted: int


@dataclass
class Operation:
    kind: str
    slot: int = 0
    count: int = 0
    record: int = 0
    context: int = 0
    producer: int = 0
    word: int = 0
    consumers: list = field(default_factory=list)
    next: int = 0
    passed: bool = False
    read: int = 0
    zero: bool = False


class Sampler:
    def __init__(self, snapshot_period):
        self.snapshot_period = snapshot_period
        self.timer = 0
        self.snapshot = [0] * UNITS
        self.allowance = [0] * UNITS
        # round-robin position of each bank in each arc
        self.pointer = [[0, 0], [1, 1]]
        self.threshold = 0x30
        self.mask = 0
        self.steering = 0
        self.assignments = []

    def masked(self, unit):
        return bool(self.mask >> unit & 1)

    def tick(self, occupancy):
        if self.timer == 0:
            self.snapshot = list(occupancy)
            self.allowance = [0 if self.masked(unit) else max(self.threshold - value, 0)
                              for unit, value in enumerate(occupancy)]
        self.timer = (self.timer + 1) % self.snapshot_period

    def _order(self, arc, bank=0):
        units = arc_units(arc)
        start = self.pointer[bank][arc]
        return units[start:] + units[:start]

    # Units with allowance first, then the fallback candidates, which skip the units
    # masked in the steering copy. A unit with allowance was unmasked at the last load.
    def choices(self, arc, exclude=None, bank=0):
        order = [unit for unit in self._order(arc, bank) if unit != exclude]
        with_allowance = [unit for unit in order if self.allowance[unit] > 0]
        fallback = [unit for unit in order if unit not in with_allowance and not self.steering >> unit & 1]
        return with_allowance + fallback

    def has_allowance(self, arc):
        return any(self.allowance[unit] > 0 for unit in arc_units(arc))

    def take(self, unit, cost, bank=0):
        self.assignments.append((unit, cost, self.allowance[unit], self.has_allowance(arc_of(unit))))
        self.allowance[unit] = max(self.allowance[unit] - (cost + 1), 0)
        units = arc_units(arc_of(unit))
        self.pointer[bank][arc_of(unit)] = (units.index(unit) + 1) % len(units)

    # Returns None when the arc has no unmasked unit but the missed one.
    def retarget(self, arc, missed, cost):
        candidates = self.choices(arc, exclude=missed)
        if not candidates:
            return None
        chosen = candidates[0]
        self.take(chosen, cost)
        self.allowance[missed] = 0
        return chosen


class Bank:
    def __init__(self, number, ready_depth, tsu):
        self.number = number
        self.tsu = tsu
        self.queue_depth = ready_depth // 2
        self.context_store = [None] * CONTEXTS_PER_BANK
        self.context_valid = [False] * CONTEXTS_PER_BANK
        self.counter = [0] * SLOTS_PER_BANK
        self.record_store = [None] * SLOTS_PER_BANK
        self.pending = [False] * SLOTS_PER_BANK
        self.drain_pointer = 0
        self.ready = [deque(), deque()]
        self.receive = [deque() for _ in range(UNITS)]
        self.receive_pointer = 0
        self.commands = deque()
        self.command_wait = 0
        self.c_stage = None
        self.r_stage = None
        self.w_stage = None
        self.write_back = None
        self.q_stage = []
        self.arrivals = []
        self.credit_pulses = []
        self.issued_pulse = False
        self.steer_toggle = 0

    # F: fix the destination of landing records, before the injectors choose
    def land(self):
        self.arrivals = []
        for slot, record in self.q_stage:
            targeted, unit, cost = record_fields(record)
            if targeted:
                arc = arc_of(unit)
                destination = unit
            else:
                arc = self._steer_arc()
                destination = None
                if arc is not None:
                    destination = self.tsu.sampler.choices(arc, bank=self.number)[0]
                    self.tsu.sampler.take(destination, cost, bank=self.number)
            self.arrivals.append({"slot": slot, "arc": arc, "destination": destination,
                                  "cost": cost, "record": record})
        self.q_stage = []

    # Returns None when the record must bounce to the pending map. An empty queue of an
    # arc with a masked unit is refilled ahead of the other arc's allowance.
    def _steer_arc(self):
        sampler = self.tsu.sampler
        arcs = [arc for arc in (self.steer_toggle, 1 - self.steer_toggle)
                if len(self.ready[arc]) < self.queue_depth]
        if not arcs:
            raise AssertionError("untargeted record finds no ready queue with room")
        refill = [arc for arc in arcs if self.tsu.refill_open(arc) and not self.ready[arc] and self.ready[1 - arc]]
        preferred = [arc for arc in arcs if sampler.has_allowance(arc)]
        fallback = [arc for arc in arcs if self.tsu.fallback_open(arc)]
        usable = refill or preferred or fallback
        if not usable:
            return None
        arc = usable[0]
        self.steer_toggle = 1 - arc
        return arc

    def offer(self, arc):
        if self.ready[arc]:
            return self.ready[arc][0]
        for arrival in self.arrivals:
            if arrival["arc"] == arc:
                return arrival
        return None

    def take(self, arc):
        if self.ready[arc]:
            self.ready[arc].popleft()
            return
        for arrival in self.arrivals:
            if arrival["arc"] == arc:
                self.arrivals.remove(arrival)
                return
        raise AssertionError("take from an empty ready queue")

    def finish(self):
        events = self.tsu.events

        # F: push what the injectors left, or back to the map
        landing = len(self.arrivals)
        counts_before = [len(queue) for queue in self.ready]
        for arrival in self.arrivals:
            if arrival["arc"] is not None and len(self.ready[arrival["arc"]]) < self.queue_depth:
                self.ready[arrival["arc"]].append(arrival)
            else:
                self.pending[arrival["slot"]] = True
        self.arrivals = []
        room = any(count + landing < self.queue_depth for count in counts_before)
        map_empty = not any(self.pending)

        # Q: direct ready read or pending map, then a drain read on a free store
        next_q = []
        busy_store = None
        if self.w_stage is not None:
            operation = self.w_stage
            if operation.kind == "task":
                self.record_store[operation.slot] = operation.record
                busy_store = operation.slot % 2
            if operation.zero:
                if map_empty and room:
                    next_q.append((operation.slot, self.record_store[operation.slot]))
                    busy_store = operation.slot % 2
                else:
                    self.pending[operation.slot] = True
        if not map_empty and room:
            slot = self._next_pending()
            if slot is not None and slot % 2 != busy_store:
                next_q.append((slot, self.record_store[slot]))
                self.pending[slot] = False
                self.drain_pointer = (slot + 1) % SLOTS_PER_BANK
        self.q_stage = next_q

        # W: decrement or count write through the write-back register
        read_before = list(self.counter)
        next_w = None
        next_write_back = None
        operation = self.r_stage
        if operation is not None:
            if operation.kind == "task":
                self.counter[operation.slot] = operation.count
                next_write_back = (operation.slot, operation.count)
                operation.zero = operation.count == 0
                next_w = operation
            elif operation.kind == "decrement":
                if self.write_back is not None and self.write_back[0] == operation.slot:
                    value = self.write_back[1]
                else:
                    value = operation.read
                if value == 0:
                    events["ERR_COUNTER"] += 1
                else:
                    events["DECREMENTS"] += 1
                    self.counter[operation.slot] = value - 1
                    next_write_back = (operation.slot, value - 1)
                    if value == 1:
                        next_w = Operation("decrement", slot=operation.slot, zero=True)
        self.w_stage = next_w
        self.write_back = next_write_back

        # R: checks once per completion, counter read with the old word
        next_r = None
        c_frees = True
        operation = self.c_stage
        if operation is not None:
            if operation.kind == "context":
                self.context_valid[operation.context] = True
            elif operation.kind == "task":
                next_r = operation
            elif operation.kind == "completion":
                if operation.next == 0:
                    word = self.context_store[operation.context]
                    if not self.context_valid[operation.context] or word is None:
                        events["ERR_CONTEXT"] += 1
                    else:
                        producer, consumers = context_consumers(word)
                        if producer != operation.producer:
                            events["ERR_PRODUCER"] += 1
                        else:
                            self.context_valid[operation.context] = False
                            operation.passed = True
                            operation.consumers = consumers
                if operation.passed and operation.next < len(operation.consumers):
                    slot = operation.consumers[operation.next]
                    next_r = Operation("decrement", slot=slot, read=read_before[slot])
                if operation.passed and operation.next + 1 < len(operation.consumers):
                    operation.next += 1
                    c_frees = False
        self.r_stage = next_r

        # C: issue, completions first unless a command has waited three cycles
        self.issued_pulse = False
        self.credit_pulses = []
        if c_frees:
            self.c_stage = None
            heads = [(self.receive_pointer + offset) % UNITS for offset in range(UNITS)]
            port = next((index for index in heads if self.receive[index]), None)
            if self.commands and (port is None or self.command_wait >= COMMAND_WAIT):
                self._issue_command(self.commands.popleft())
                self.command_wait = 0
            elif port is not None:
                self._issue_completion(self.receive[port].popleft())
                self.credit_pulses.append(port)
                self.receive_pointer = (port + 1) % UNITS
                if self.commands:
                    self.command_wait = min(self.command_wait + 1, COMMAND_WAIT)
        elif self.commands:
            self.command_wait = min(self.command_wait + 1, COMMAND_WAIT)

    def _next_pending(self):
        for offset in range(SLOTS_PER_BANK):
            slot = (self.drain_pointer + offset) % SLOTS_PER_BANK
            if self.pending[slot]:
                return slot
        return None

    def _issue_command(self, command):
        self.issued_pulse = True
        self.tsu.issue_log.append((self.tsu.cycle, self.number, command["kind"],
                                   command.get("slot", command.get("index"))))
        if command["kind"] == "context":
            self.context_store[command["index"]] = command["word"]
            self.c_stage = Operation("context", context=command["index"])
        else:
            self.c_stage = Operation("task", slot=command["slot"], count=command["count"],
                                     record=command["record"])

    def _issue_completion(self, message):
        if message["reserved"]:
            self.tsu.events["ERR_COMMAND"] += 1
            return
        self.c_stage = Operation("completion", context=message["context"], producer=message["producer"])

    def idle(self):
        return (self.c_stage is None and self.r_stage is None and self.w_stage is None
                and not self.q_stage and not any(self.pending) and not self.commands
                and not any(self.receive))


class CompletionPort:
    def __init__(self):
        self.skid = deque()
        self.credits = [RECEIVE_DEPTH] * BANKS
        self.ready = False

    def step(self, tsu, number, offered, core_ready):
        accepted = None
        if self.skid and self.skid[0][1] < tsu.cycle:
            word = self.skid[0][0]
            bank = word >> 8 & 1
            if self.credits[bank] > 0:
                self.skid.popleft()
                self.credits[bank] -= 1
                tsu.banks[bank].receive[number].append({
                    "context": word & 0xFF, "producer": word >> 9 & 0x3FF,
                    "reserved": (word >> 19) != 0})
        if offered is not None and self.ready:
            self.skid.append((offered, tsu.cycle))
            accepted = offered
        self.ready = core_ready and len(self.skid) <= SKID_DEPTH - 1
        return accepted


class Submit:
    def __init__(self):
        self.buffer = deque()
        self.credits = [COMMAND_QUEUE_DEPTH] * BANKS
        self.ready = False
        self.transport = None

    def step(self, tsu, offered, core_ready):
        if self.transport is not None:
            bank, command = self.transport
            tsu.banks[bank].commands.append(command)
            self.transport = None

        if self.buffer and self.buffer[0][1] < tsu.cycle:
            data = self.buffer[0][0]
            opcode = data >> 126 & 3
            if opcode == OPCODE_TASK:
                task_id = data >> 64 & 0x3FF
                command = {"kind": "task", "slot": task_id & 0x1FF, "count": data >> 74 & 0xFF,
                           "record": data & (2 ** 64 - 1)}
                bank = task_id >> 9
            elif opcode == OPCODE_CONTEXT and (data >> 46 & 7) <= MAX_CONSUMERS:
                context_id = data >> 64 & 0x1FF
                command = {"kind": "context", "index": context_id & 0xFF, "word": data & (2 ** 64 - 1)}
                bank = context_id >> 8
            else:
                command = None
            if command is None:
                tsu.events["ERR_COMMAND"] += 1
                self.buffer.popleft()
            elif self.credits[bank] > 0 and self.credits[1 - bank] == COMMAND_QUEUE_DEPTH:
                self.buffer.popleft()
                self.credits[bank] -= 1
                self.transport = (bank, command)

        accepted = None
        if offered is not None and self.ready:
            self.buffer.append((offered, tsu.cycle))
            accepted = offered
        self.ready = core_ready and len(self.buffer) <= SUBMIT_BUFFER_DEPTH - 1
        return accepted

    def return_credits(self, issued):
        for bank, pulse in enumerate(issued):
            if pulse:
                self.credits[bank] += 1


class Station:
    def __init__(self, eject_depth):
        self.eject_depth = eject_depth
        self.queue = deque()
        self.read = None
        self.output = deque()

    def step(self, tsu, unit, ready):
        delivered = None
        if self.output and self.output[0][1] <= tsu.cycle - 1 and ready:
            record, _, ejected, valid = self.output.popleft()
            delivered = Delivery(unit, record, ejected, valid, tsu.cycle)
        if self.read is not None:
            record, ejected = self.read
            self.output.append((record, tsu.cycle, ejected, tsu.cycle))
            self.read = None
        if self.queue and self.queue[0][1] < tsu.cycle and len(self.output) < OUTPUT_BUFFER_DEPTH:
            self.read = self.queue.popleft()
        return delivered

    def room(self):
        return len(self.queue) < self.eject_depth

    def occupancy(self):
        return len(self.queue)


class Tsu:
    mask_lag = MASK_LAG

    def __init__(self, ready_depth=16, eject_depth=EJECT_DEPTH, snapshot_period=SNAPSHOT_PERIOD,
                 arc_limit=ARC_LIMIT):
        if ready_depth % 2 or not 8 <= ready_depth <= 24:
            raise ValueError("READY_DEPTH must be even and within 8 to 24")
        self.ready_depth = ready_depth
        self.eject_depth = eject_depth
        self.snapshot_period = snapshot_period
        self.arc_limit = arc_limit
        self.control = 0x3
        self.threshold = 0x30
        self.steer_mask = 0
        self.mask_copies = deque([0] * self.mask_lag, maxlen=self.mask_lag)
        self.unit_ready = [True] * UNITS
        self.deliveries = []
        self.retargets = []
        self.blocked_retargets = []
        self.reset_core()

    # resets

    def reset_core(self):
        self.cycle = 0
        self.events = {name: 0 for name in COUNTERS}
        self.sampler = Sampler(self.snapshot_period)
        self.sampler.threshold = self.threshold
        self.sampler.mask = self.steer_mask
        self.sampler.steering = self.steering_mask
        self.banks = [Bank(number, self.ready_depth, self) for number in range(BANKS)]
        self.ports = [CompletionPort() for _ in range(UNITS)]
        self.submit_unit = Submit()
        self.stations = {unit: Station(self.eject_depth) for unit in range(UNITS)}
        self.slots = [None] * STATIONS
        self.on_ring = [0, 0]
        self.eject_pulses = [0, 0]
        self.alternate = [0, 0]
        self.core_ready = False
        self.sweep = SWEEP_CYCLES
        self.submissions = deque()
        self.completions = [deque() for _ in range(UNITS)]
        self.issue_log = []
        self.accepted_completions = []

    def reset_axi(self):
        self.control = 0x3
        self.threshold = 0x30
        self.steer_mask = 0
        self.sampler.threshold = self.threshold
        self.sampler.mask = self.steer_mask

    # port-level inputs

    def submit(self, data):
        self.submissions.append(data)

    def complete(self, unit, word):
        self.completions[unit].append(word)

    # AXI registers, one transaction at a time

    def read_register(self, offset):
        name = REGISTERS.get(offset)
        if name is None:
            return 0, SLVERR
        if name == "CONTROL":
            return self.control, OKAY
        if name == "THRESHOLD":
            return self.threshold, OKAY
        if name == "STEER_MASK":
            return self.steer_mask, OKAY
        if name == "STATUS":
            return (0x5453 << 16) | int(self.core_ready), OKAY
        if name.startswith("OCCUPANCY"):
            base = 4 * int(name[-1])
            value = 0
            for byte in range(4):
                value |= (self.sampler.snapshot[base + byte] & 0x7F) << (8 * byte)
            return value, OKAY
        return self.events[name] & 0xFFFFFFFF, OKAY

    def write_register(self, offset, value, strobe=0xF):
        name = REGISTERS.get(offset)
        if name not in ("CONTROL", "THRESHOLD", "STEER_MASK"):
            return SLVERR
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if name == "CONTROL":
            self.control = (self.control & ~mask | value & mask) & 0x3
        elif name == "THRESHOLD":
            self.threshold = (self.threshold & ~mask | value & mask) & 0x7F
            self.sampler.threshold = self.threshold
        else:
            self.steer_mask = (self.steer_mask & ~mask | value & mask) & 0xFFFF
            self.sampler.mask = self.steer_mask
        return OKAY

    # one clock edge

    # Each unit works on what its neighbours held before the edge, so a result
    # reaches the next stage one edge later, as in the RTL.
    def step(self):
        if not self.core_ready:
            self.sweep -= 1
            if self.sweep < 0:
                self.core_ready = True
            self._follow_mask()
            self.cycle += 1
            return

        for bank in self.banks:
            bank.land()

        self._ring()

        issued = [bank.issued_pulse for bank in self.banks]
        credit_returns = [list(bank.credit_pulses) for bank in self.banks]
        for bank in self.banks:
            bank.finish()
        for number, bank in enumerate(self.banks):
            for port in credit_returns[number]:
                self.ports[port].credits[number] += 1
        self.submit_unit.return_credits(issued)

        for unit in range(UNITS):
            offered = self.completions[unit][0] if self.completions[unit] else None
            if self.ports[unit].step(self, unit, offered, self.core_ready) is not None:
                self.completions[unit].popleft()
                self.accepted_completions.append((self.cycle, unit, offered))
        offered = self.submissions[0] if self.submissions else None
        if self.submit_unit.step(self, offered, self.core_ready) is not None:
            self.submissions.popleft()

        for unit in range(UNITS):
            delivered = self.stations[unit].step(self, unit, self.unit_ready[unit])
            if delivered is not None:
                self.deliveries.append(delivered)

        self.sampler.tick([self.stations[unit].occupancy() for unit in range(UNITS)])
        self._follow_mask()
        self.cycle += 1

    # The mask copy and the start table follow the register at every edge, during a core
    # reset too, and have no reset of their own. The fallback and the retarget of the
    # cycle that starts mask_lag edges after a write are the first to see it.
    def _follow_mask(self):
        self.mask_copies.append(self.steer_mask)
        self.sampler.steering = self.steering_mask

    @property
    def steering_mask(self):
        return self.mask_copies[0]

    def fallback_open(self, arc):
        return len(open_units(arc, self.steering_mask)) >= 2

    def refill_open(self, arc):
        return self.fallback_open(arc) and len(open_units(arc, self.steering_mask)) < len(arc_units(arc))

    def _ring(self):
        old = list(self.slots)
        new = [None] * STATIONS
        pulses = [0, 0]
        self.on_ring = [self.on_ring[arc] - self.eject_pulses[arc] for arc in range(ARCS)]

        for index, (kind, number) in enumerate(RING_ORDER):
            incoming = old[index - 1]
            if kind == "unit":
                station = self.stations[number]
                if incoming is not None and incoming.destination == number and station.room():
                    station.queue.append((incoming.record, self.cycle))
                    pulses[arc_of(number)] += 1
                    self.events["EJECTIONS"] += 1
                else:
                    new[index] = incoming
                continue

            arc = number
            if incoming is not None:
                targeted = record_fields(incoming.record)[0]
                if not incoming.recirculation:
                    incoming.recirculation = True
                elif not targeted:
                    # A flit with no unit to go to keeps its own but still has the bit
                    # cleared, so it goes round once more and is marked again at the other
                    # injector.
                    missed = incoming.destination
                    incoming.recirculation = False
                    chosen = self.sampler.retarget(arc, missed, incoming.cost)
                    if chosen is None:
                        self.blocked_retargets.append((self.cycle, arc, missed))
                    else:
                        incoming.destination = chosen
                        self.events["RETARGETS"] += 1
                        self.retargets.append((self.cycle, arc, missed, chosen))
                new[index] = incoming
            elif self.control >> arc & 1 and self.on_ring[arc] < self.arc_limit:
                flit = self._inject(arc)
                if flit is not None:
                    new[index] = flit
                    self.on_ring[arc] += 1
                    self.events["INJECTIONS"] += 1

        self.slots = new
        self.eject_pulses = pulses

    def _inject(self, arc):
        offers = [self.banks[bank].offer(arc) for bank in range(BANKS)]
        candidates = [bank for bank in range(BANKS) if offers[bank] is not None]
        if not candidates:
            return None
        bank = self.alternate[arc] if self.alternate[arc] in candidates else candidates[0]
        if len(candidates) == 2:
            self.alternate[arc] = 1 - bank
        entry = offers[bank]
        self.banks[bank].take(arc)
        return Flit(entry["record"], entry["destination"], entry["cost"], inserted=self.cycle)

    # scenario building blocks

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until_ready(self, limit=200):
        while not self.core_ready:
            self.step()
            limit -= 1
            if limit < 0:
                raise AssertionError("core never became ready")

    def quiet(self):
        return (not self.submissions and not any(self.completions)
                and not self.submit_unit.buffer and self.submit_unit.transport is None
                and all(not port.skid for port in self.ports)
                and all(bank.idle() and not any(bank.ready) and not bank.arrivals for bank in self.banks)
                and all(slot is None for slot in self.slots)
                and all(not station.queue and station.read is None and not station.output
                        for station in self.stations.values()))

    def run_until_quiet(self, limit=20000):
        start = self.cycle
        while not self.quiet():
            self.step()
            if self.cycle - start > limit:
                raise AssertionError("model did not go quiet")
        return self.cycle - start

    def hops(self, unit):
        injector = INJECTOR_INDEX[arc_of(unit)]
        return (UNIT_INDEX[unit] - injector) % STATIONS

    def delivered_to(self, unit):
        return [delivery.record for delivery in self.deliveries if delivery.unit == unit]
