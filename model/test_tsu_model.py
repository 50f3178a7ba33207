import copy

import pytest

from tsu_model import (
    INJECTOR_INDEX, Sampler, Tsu, arc_of, arc_units, completion_word, context_command, context_word, open_units,
    record_fields, task_command, task_record,
)


def task_id(bank, slot):
    return (bank << 9) | slot


def context_id(bank, index):
    return (bank << 8) | index


def payload(record):
    return record & 0xFFFF


class Core:
    """Plays the control core and the units: a delivered task completes at once."""

    def __init__(self, tsu):
        self.tsu = tsu
        self.produces = {}
        self.seen = 0

    def context(self, bank, index, producer, consumers):
        self.produces.setdefault(producer, []).append(context_id(bank, index))
        self.tsu.submit(context_command(context_id(bank, index), context_word(producer, consumers)))

    def task(self, bank, slot, count, **fields):
        ident = task_id(bank, slot)
        self.tsu.submit(task_command(ident, count, task_record(payload=ident, **fields)))

    def run(self, cycles):
        for _ in range(cycles):
            self.tsu.step()
            for delivery in self.tsu.deliveries[self.seen:]:
                for context in self.produces.get(payload(delivery.record), []):
                    self.tsu.complete(delivery.unit, completion_word(context, payload(delivery.record)))
            self.seen = len(self.tsu.deliveries)

    def order(self):
        return [payload(delivery.record) for delivery in self.tsu.deliveries]


@pytest.fixture
def tsu():
    block = Tsu()
    block.run_until_ready()
    return block


def test_dependency_chain(tsu):
    core = Core(tsu)
    core.context(0, 1, task_id(0, 10), [11])
    core.context(0, 2, task_id(0, 11), [12])
    core.task(0, 11, 1)
    core.task(0, 12, 1)
    core.task(0, 10, 0)
    core.run(300)

    assert core.order() == [task_id(0, 10), task_id(0, 11), task_id(0, 12)]
    assert tsu.events["DECREMENTS"] == 2
    assert tsu.events["INJECTIONS"] == 3
    assert tsu.events["EJECTIONS"] == 3
    assert all(tsu.events[name] == 0 for name in ("ERR_CONTEXT", "ERR_PRODUCER", "ERR_COUNTER", "ERR_COMMAND"))
    assert tsu.quiet()


def test_four_consumers_meet_the_latency_bound(tsu):
    core = Core(tsu)
    consumers = [20, 21, 22, 23]
    core.context(1, 5, task_id(1, 40), consumers)
    for slot in consumers:
        core.task(1, slot, 1, targeted=True, unit=15)
    core.task(1, 40, 0, targeted=True, unit=7)
    core.run(300)

    delivered = {payload(delivery.record): delivery for delivery in tsu.deliveries}
    assert set(delivered) == {task_id(1, slot) for slot in consumers + [40]}
    handshake = tsu.accepted_completions[0][0]
    ring_entry = sorted(delivered[task_id(1, slot)].ejected - tsu.hops(15) - handshake for slot in consumers)
    assert ring_entry == [6, 7, 8, 9]
    assert max(ring_entry) <= 12
    for slot in consumers:
        delivery = delivered[task_id(1, slot)]
        assert delivery.valid == delivery.ejected + 2


def test_back_to_back_decrements_of_one_counter(tsu):
    core = Core(tsu)
    core.context(0, 3, task_id(0, 1), [30])
    core.context(0, 4, task_id(0, 2), [30])
    core.task(0, 30, 2)
    core.run(20)
    tsu.complete(4, completion_word(context_id(0, 3), task_id(0, 1)))
    tsu.complete(5, completion_word(context_id(0, 4), task_id(0, 2)))
    core.run(100)

    assert core.order() == [task_id(0, 30)]
    assert tsu.events["DECREMENTS"] == 2
    assert tsu.events["ERR_COUNTER"] == 0


# a gap of 2 issues the completion on the cycle after the count write
@pytest.mark.parametrize("gap", range(2, 9))
def test_count_write_then_completion(tsu, gap):
    core = Core(tsu)
    core.context(0, 9, task_id(0, 2), [33])
    core.run(20)
    core.task(0, 33, 1)
    core.run(gap)
    tsu.complete(6, completion_word(context_id(0, 9), task_id(0, 2)))
    core.run(100)

    assert core.order() == [task_id(0, 33)]
    assert tsu.events["ERR_COUNTER"] == 0
    assert tsu.events["ERR_CONTEXT"] == 0


def test_completion_to_invalid_context(tsu):
    tsu.complete(0, completion_word(context_id(0, 7), task_id(0, 1)))
    tsu.run(30)
    assert tsu.events["ERR_CONTEXT"] == 1
    assert tsu.events["DECREMENTS"] == 0


def test_context_is_consumed_once(tsu):
    core = Core(tsu)
    core.context(0, 7, task_id(0, 1), [50])
    core.task(0, 50, 2)
    core.run(20)
    for _ in range(2):
        tsu.complete(0, completion_word(context_id(0, 7), task_id(0, 1)))
    core.run(40)
    assert tsu.events["DECREMENTS"] == 1
    assert tsu.events["ERR_CONTEXT"] == 1
    assert tsu.banks[0].counter[50] == 1


def test_producer_mismatch(tsu):
    core = Core(tsu)
    core.context(0, 7, task_id(0, 1), [50])
    core.task(0, 50, 1)
    core.run(20)
    tsu.complete(0, completion_word(context_id(0, 7), task_id(0, 2)))
    core.run(40)
    assert tsu.events["ERR_PRODUCER"] == 1
    assert tsu.events["DECREMENTS"] == 0
    assert tsu.banks[0].context_valid[7]
    assert tsu.deliveries == []


def test_decrement_of_zero_counter(tsu):
    core = Core(tsu)
    core.context(0, 7, task_id(0, 1), [50, 51])
    core.task(0, 51, 1)
    core.run(20)
    tsu.complete(0, completion_word(context_id(0, 7), task_id(0, 1)))
    core.run(60)
    assert tsu.events["ERR_COUNTER"] == 1
    assert tsu.events["DECREMENTS"] == 1
    assert core.order() == [task_id(0, 51)]


@pytest.mark.parametrize("command", [
    (0b00 << 126),
    (0b11 << 126) | task_command(task_id(0, 3), 0, 0),
    context_command(context_id(0, 1), context_word(task_id(0, 1), [1]) | (5 << 46)),
])
def test_rejected_commands(tsu, command):
    tsu.submit(command)
    tsu.run(30)
    assert tsu.events["ERR_COMMAND"] == 1
    assert tsu.issue_log == []
    assert not any(tsu.banks[0].context_valid)


def test_reserved_completion_bits(tsu):
    core = Core(tsu)
    core.context(0, 7, task_id(0, 1), [50])
    core.task(0, 50, 1)
    core.run(20)
    tsu.complete(3, completion_word(context_id(0, 7), task_id(0, 1)) | (1 << 25))
    core.run(40)
    assert tsu.events["ERR_COMMAND"] == 1
    assert tsu.events["DECREMENTS"] == 0
    assert tsu.banks[0].context_valid[7]


def test_submission_order_across_banks(tsu):
    # bank 0 is kept busy by completions to an unwritten context, so its commands
    # issue one in four cycles while bank 1 is idle
    core = Core(tsu)
    flood = 0
    for unit in range(16):
        for _ in range(6):
            tsu.complete(unit, completion_word(context_id(0, 200), task_id(0, 0)))
            flood += 1
    tsu.run(4)
    for slot in range(60, 63):
        core.task(0, slot, 5)
    core.context(0, 12, task_id(1, 7), [37])
    core.task(0, 37, 1)
    core.task(1, 7, 0)
    core.run(400)

    issued = {(bank, kind, ident): cycle for cycle, bank, kind, ident in tsu.issue_log}
    assert issued[(0, "context", 12)] < issued[(1, "task", 7)]
    assert issued[(0, "task", 37)] < issued[(1, "task", 7)]
    assert core.order() == [task_id(1, 7), task_id(0, 37)]
    assert tsu.events["ERR_CONTEXT"] == flood
    assert tsu.events["DECREMENTS"] == 1


def test_recirculation_and_retarget():
    tsu = Tsu(eject_depth=1)
    tsu.run_until_ready()
    tsu.write_register(0x004, 1)
    tsu.run(1)
    tsu.sampler.timer = 0
    tsu.run(1)
    tsu.unit_ready[4] = False
    core = Core(tsu)
    for slot in range(6):
        core.task(0, slot, 0, targeted=True, unit=4)
    core.run(40)
    core.task(0, 100, 0)
    core.run(120)

    untargeted = [delivery for delivery in tsu.deliveries if payload(delivery.record) == task_id(0, 100)]
    assert len(untargeted) == 1
    assert untargeted[0].unit != 4
    assert arc_of(untargeted[0].unit) == arc_of(4)
    assert tsu.events["RETARGETS"] == 1
    cycle, arc, missed, chosen = tsu.retargets[0]
    assert (missed, chosen) == (4, untargeted[0].unit)
    assert tsu.sampler.allowance[4] == 0
    assert any(flit is not None and flit.recirculation for flit in tsu.slots)

    tsu.unit_ready[4] = True
    core.run(300)
    assert sorted(payload(record) for record in tsu.delivered_to(4)) == [task_id(0, slot) for slot in range(6)]
    assert tsu.events["RETARGETS"] == 1
    assert tsu.quiet()


def test_arc_limit():
    tsu = Tsu(eject_depth=1)
    tsu.run_until_ready()
    tsu.unit_ready[5] = False
    core = Core(tsu)
    for slot in range(16):
        core.task(0, slot, 0, targeted=True, unit=5)
    core.run(200)
    on_ring = [flit for flit in tsu.slots if flit is not None]
    assert len(on_ring) == 10
    assert all(flit.destination == 5 for flit in on_ring)

    core.task(1, 3, 0, targeted=True, unit=0)
    core.run(60)
    assert [payload(delivery.record) for delivery in tsu.deliveries] == [task_id(1, 3)]

    tsu.unit_ready[5] = True
    core.run(400)
    assert len(tsu.delivered_to(5)) == 16
    assert tsu.quiet()


def test_allowances_bound_a_stale_snapshot():
    tsu = Tsu(eject_depth=2)
    tsu.run_until_ready()
    tsu.write_register(0x004, 2)
    tsu.sampler.timer = 0
    tsu.run(1)
    assert tsu.sampler.allowance[4] == 2
    tsu.unit_ready[4] = False
    core = Core(tsu)
    for slot in range(8):
        core.task(1, slot, 0, targeted=True, unit=4)
    core.run(60)
    tsu.sampler.assignments.clear()
    for slot in range(100, 132):
        core.task(1, slot, 0, cost=0)
    core.run(400)

    # unit 4 is full but its stale allowance of 2 is spent first, and after that it is
    # chosen again only by the plain round-robin once its whole arc has none left
    steered_to_full = [entry for entry in tsu.sampler.assignments if entry[0] == 4]
    assert len([entry for entry in steered_to_full if entry[2] > 0]) == 2
    assert all(allowance > 0 or not arc_has_any for _, _, allowance, arc_has_any in steered_to_full)
    untargeted = [delivery for delivery in tsu.deliveries if payload(delivery.record) >= task_id(1, 100)]
    assert len(untargeted) == 32
    assert tsu.events["RETARGETS"] >= 2


def test_cost_tag_spends_allowance():
    tsu = Tsu()
    tsu.run_until_ready()
    tsu.write_register(0x004, 4)
    tsu.sampler.timer = 0
    tsu.run(1)
    tsu.sampler.take(4, 3)
    assert tsu.sampler.allowance[4] == 0
    assert tsu.sampler.assignments[-1] == (4, 3, 4, True)
    tsu.sampler.take(5, 1)
    assert tsu.sampler.allowance[5] == 2
    assert tsu.sampler.choices(0)[0] == 6


def test_pending_map_drains_every_task():
    tsu = Tsu(ready_depth=8)
    tsu.run_until_ready()
    tsu.write_register(0x000, 0)
    core = Core(tsu)
    for slot in range(20):
        core.task(0, slot, 0, targeted=True, unit=slot % 16)
    core.run(150)
    assert sum(tsu.banks[0].pending) > 0
    assert all(len(queue) <= 4 for queue in tsu.banks[0].ready)
    assert tsu.deliveries == []

    tsu.write_register(0x000, 3)
    core.run(300)
    assert sorted(core.order()) == [task_id(0, slot) for slot in range(20)]
    assert tsu.quiet()


def test_registers():
    tsu = Tsu()
    assert tsu.read_register(0x008) == (0x54530000, 0)
    tsu.run_until_ready()
    assert tsu.read_register(0x008) == (0x54530001, 0)
    assert tsu.write_register(0x020, 5) == 0b10
    assert tsu.read_register(0x040) == (0, 0b10)
    assert tsu.write_register(0x004, 0x1234, strobe=0x1) == 0
    assert tsu.read_register(0x004) == (0x34, 0)
    tsu.reset_axi()
    assert tsu.read_register(0x004) == (0x30, 0)


def test_core_reset_clears_state_and_keeps_registers(tsu):
    core = Core(tsu)
    core.context(0, 1, task_id(0, 10), [11])
    core.task(0, 11, 1)
    core.run(30)
    tsu.write_register(0x004, 9)
    tsu.reset_core()
    assert not tsu.core_ready
    tsu.run(64)
    assert not tsu.core_ready
    tsu.run_until_ready()
    assert tsu.read_register(0x004) == (9, 0)
    tsu.complete(2, completion_word(context_id(0, 1), task_id(0, 10)))
    tsu.run(30)
    assert tsu.events["ERR_CONTEXT"] == 1
    assert tsu.deliveries == []


def test_same_consumer_twice_in_one_context(tsu):
    core = Core(tsu)
    core.context(0, 8, task_id(0, 1), [44, 44])
    core.task(0, 44, 1)
    core.run(20)
    tsu.complete(9, completion_word(context_id(0, 8), task_id(0, 1)))
    core.run(60)
    assert core.order() == [task_id(0, 44)]
    assert tsu.events["DECREMENTS"] == 1
    assert tsu.events["ERR_COUNTER"] == 1


def test_slot_rewritten_behind_its_zeroing_completion(tsu):
    core = Core(tsu)
    core.context(0, 0, task_id(0, 1), [0])
    tsu.submit(task_command(task_id(0, 0), 1, task_record(payload=0xA)))
    tsu.run(20)
    tsu.complete(2, completion_word(context_id(0, 0), task_id(0, 1)))
    tsu.submit(task_command(task_id(0, 0), 0, task_record(payload=0xB)))
    tsu.run(60)
    assert [payload(delivery.record) for delivery in tsu.deliveries] == [0xA, 0xB]
    assert tsu.events["DECREMENTS"] == 1
    assert all(tsu.events[name] == 0 for name in ("ERR_CONTEXT", "ERR_PRODUCER", "ERR_COUNTER"))


# steering mask

STEER_MASK = 0x00C


def take_snapshot(tsu):
    tsu.sampler.timer = 0
    tsu.run(1)


def pass_lag(tsu):
    tsu.run(tsu.mask_lag)


def untargeted_units(tsu):
    return [entry[0] for entry in tsu.sampler.assignments]


def slot_of(tsu, ident):
    for index, flit in enumerate(tsu.slots):
        if flit is not None and payload(flit.record) == ident:
            return index, flit
    return None, None


def waiting_slots(bank):
    return {slot for slot in range(512) if bank.pending[slot]} | {slot for slot, _ in bank.q_stage}


# Wrong and earlier forms of the function. Each check below runs on the model and on
# one of these, where it must fail.

def masked_in(mask, arc):
    return any(mask >> unit & 1 for unit in arc_units(arc))


# fallback candidates over every unit, masked or not
class RoundRobinSampler(Sampler):
    def choices(self, arc, exclude=None, bank=0):
        order = [unit for unit in self._order(arc, bank) if unit != exclude]
        with_allowance = [unit for unit in order if self.allowance[unit] > 0]
        return with_allowance + [unit for unit in order if unit not in with_allowance]


# a retarget from the two offers alone, whose alternate may be masked
class TwoOfferSampler(RoundRobinSampler):
    def retarget(self, arc, missed, cost):
        first, alternate = self.choices(arc)[:2]
        chosen = alternate if first == missed else first
        self.take(chosen, cost)
        self.allowance[missed] = 0
        return chosen


class Release12Sampler(TwoOfferSampler):
    def retarget(self, arc, missed, cost):
        if masked_in(self.steering, arc):
            return None
        return super().retarget(arc, missed, cost)


class Variant(Tsu):
    sampler_type = Sampler

    def reset_core(self):
        super().reset_core()
        sampler = self.sampler_type(self.snapshot_period)
        sampler.__dict__.update(self.sampler.__dict__)
        self.sampler = sampler


# release 1.2: arc flags one edge late, no fallback and no retarget in a flagged arc
class Release12(Variant):
    mask_lag = 1
    sampler_type = Release12Sampler

    def fallback_open(self, arc):
        return not masked_in(self.steering_mask, arc)


class TwoOffers(Variant):
    sampler_type = TwoOfferSampler


class OneOpenFallback(Variant):
    def fallback_open(self, arc):
        return len(open_units(arc, self.steering_mask)) >= 1


class MaskedFallback(Variant):
    sampler_type = RoundRobinSampler


class ShortLag(Variant):
    mask_lag = 1


class Unmasked(Variant):
    sampler_type = TwoOfferSampler

    def fallback_open(self, arc):
        return True


# release 2.0 before the refill, which holds every record for the arc with allowance
class NoRefill(Variant):
    def refill_open(self, arc):
        return False


class RefillUnmasked(Variant):
    def refill_open(self, arc):
        return self.fallback_open(arc)


class RefillOneOpen(Variant):
    def refill_open(self, arc):
        return masked_in(self.steering_mask, arc) and len(open_units(arc, self.steering_mask)) >= 1


VARIANTS = {
    "model": Tsu, "release_1_2": Release12, "two_offers": TwoOffers, "one_open_fallback": OneOpenFallback,
    "masked_fallback": MaskedFallback, "short_lag": ShortLag, "unmasked": Unmasked, "no_refill": NoRefill,
    "refill_unmasked": RefillUnmasked, "refill_one_open": RefillOneOpen,
}


def build(variant, **options):
    tsu = VARIANTS[variant](**options)
    tsu.run_until_ready()
    return tsu


def expect(variant, check, *arguments):
    if variant == "model":
        check(*arguments)
    else:
        with pytest.raises(AssertionError):
            check(*arguments)


def test_steer_mask_register():
    tsu = Tsu()
    tsu.run_until_ready()
    assert tsu.read_register(STEER_MASK) == (0, 0)
    assert tsu.write_register(STEER_MASK, 0xFFFFA5C3) == 0
    assert tsu.read_register(STEER_MASK) == (0xA5C3, 0)
    assert tsu.write_register(STEER_MASK, 0x12345678, strobe=0x1) == 0
    assert tsu.read_register(STEER_MASK) == (0xA578, 0)
    assert tsu.write_register(STEER_MASK, 0x00001200, strobe=0x2) == 0
    assert tsu.read_register(STEER_MASK) == (0x1278, 0)
    for strobe in (0x0, 0x4, 0x8, 0xC):
        assert tsu.write_register(STEER_MASK, 0xFFFFFFFF, strobe=strobe) == 0
        assert tsu.read_register(STEER_MASK) == (0x1278, 0)
    assert tsu.sampler.mask == 0x1278
    assert tsu.read_register(0x004) == (0x30, 0)
    assert tsu.write_register(0x010, 1) == 0b10


# the fallback opens with two unmasked units in the arc
def check_copy_lag(variant):
    tsu = build(variant)
    for mask, fallback in [(0x0F07, [True, False]), (0x0E0F, [True, False]), (0x0C0F, [True, True]),
                           (0xEFFF, [False, False]), (0xCFFF, [True, False]), (0x0000, [True, True])]:
        before = tsu.steering_mask, [tsu.fallback_open(arc) for arc in range(2)]
        tsu.write_register(STEER_MASK, mask)
        for _ in range(3):
            assert (tsu.steering_mask, [tsu.fallback_open(arc) for arc in range(2)]) == before
            tsu.run(1)
        assert tsu.steering_mask == mask
        assert [tsu.fallback_open(arc) for arc in range(2)] == fallback


@pytest.mark.parametrize("variant", ["model", "short_lag"])
def test_mask_copy_follows_the_register_three_edges_late(variant):
    expect(variant, check_copy_lag, variant)


def test_masked_units_get_no_allowance_at_the_load(tsu):
    tsu.write_register(STEER_MASK, 0x8F01)
    take_snapshot(tsu)
    masked = [0, 8, 9, 10, 11, 15]
    assert [tsu.sampler.allowance[unit] for unit in masked] == [0] * len(masked)
    assert all(tsu.sampler.allowance[unit] == 0x30 for unit in range(16) if unit not in masked)


# a write whose update ends the load cycle counts from the following snapshot
@pytest.mark.parametrize("seen", [True, False], ids=["before_the_load", "with_the_load"])
def test_mask_write_at_the_load(tsu, seen):
    tsu.sampler.timer = 0
    if seen:
        tsu.write_register(STEER_MASK, 0x0010)
    tsu.run(1)
    if not seen:
        tsu.write_register(STEER_MASK, 0x0010)
    assert tsu.sampler.allowance[4] == (0 if seen else 0x30)
    assert all(tsu.sampler.allowance[unit] == 0x30 for unit in range(16) if unit != 4)

    pass_lag(tsu)
    assert tsu.steering_mask == 0x0010
    tsu.run(tsu.snapshot_period - 1 - tsu.mask_lag)
    assert tsu.sampler.allowance[4] == (0 if seen else 0x30)
    tsu.run(1)
    assert tsu.sampler.allowance[4] == 0


def test_mask_write_between_loads_waits_for_the_next_load(tsu):
    take_snapshot(tsu)
    tsu.write_register(STEER_MASK, 0xFFFF)
    tsu.run(100)
    assert tsu.sampler.allowance == [0x30] * 16

    # placed by the allowances of the earlier load
    core = Core(tsu)
    core.task(0, 1, 0)
    core.run(60)
    assert core.order() == [task_id(0, 1)]

    take_snapshot(tsu)
    assert tsu.sampler.allowance == [0] * 16
    core.task(0, 2, 0)
    core.run(200)
    assert core.order() == [task_id(0, 1)]


def test_task_assigned_before_keeps_its_unit(tsu):
    take_snapshot(tsu)
    tsu.write_register(0x000, 0)
    core = Core(tsu)
    core.task(0, 1, 0)
    core.run(30)
    assigned = untargeted_units(tsu)
    assert len(assigned) == 1

    tsu.write_register(STEER_MASK, 1 << assigned[0])
    take_snapshot(tsu)
    tsu.write_register(0x000, 3)
    core.run(60)
    assert [delivery.unit for delivery in tsu.deliveries] == assigned


# THRESHOLD 48 and STEER_MASK 0x0F00 with every queue at THRESHOLD, scaled to queues of 4.
# Arc 1 falls back round units 0 to 3, and the flit for unit 3 is retargeted among them.
def check_saturation(variant):
    tsu = build(variant, eject_depth=4)
    tsu.write_register(0x004, 4)
    tsu.unit_ready = [False] * 16
    core = Core(tsu)
    for bank in range(2):
        for slot in range(56):
            core.task(bank, slot, 0, targeted=True, unit=(8 * bank + slot) % 16)
    core.run(800)
    assert [tsu.stations[unit].occupancy() for unit in range(16)] == [4] * 16

    # one untargeted task for unit 3, placed before the mask is written
    tsu.sampler.allowance = [0] * 16
    tsu.sampler.allowance[3] = 1
    core.task(1, 60, 0)
    while not tsu.sampler.assignments:
        core.run(1)
        assert tsu.cycle < 2000
    assert untargeted_units(tsu) == [3]
    tsu.write_register(STEER_MASK, 0x0F00)
    take_snapshot(tsu)
    pass_lag(tsu)
    assert tsu.sampler.allowance == [0] * 16
    tsu.sampler.assignments.clear()
    tsu.retargets.clear()

    for slot in range(100, 124):
        core.task(0, slot, 0, cost=slot % 4)
        core.task(1, slot, 0, cost=slot % 4)
    core.run(600)
    assigned = untargeted_units(tsu)
    assert not any(unit in range(8, 12) for unit in assigned)
    assert any(unit in range(0, 4) for unit in assigned) and any(arc_of(unit) == 0 for unit in assigned)
    assert any(arc == 1 and missed == 3 for _, arc, missed, _ in tsu.retargets)
    assert all(chosen not in range(8, 12) for _, _, _, chosen in tsu.retargets)
    assert tsu.blocked_retargets == []

    tsu.unit_ready = [True] * 16
    tsu.run_until_quiet()
    untargeted = [delivery for delivery in tsu.deliveries if (payload(delivery.record) & 0x1FF) >= 100]
    assert len(untargeted) == 48
    assert not any(delivery.unit in range(8, 12) for delivery in untargeted)
    late = [delivery.unit for delivery in tsu.deliveries if payload(delivery.record) == task_id(1, 60)]
    assert len(late) == 1 and late[0] in range(0, 4)


@pytest.mark.parametrize("variant", ["model", "masked_fallback", "release_1_2"])
def test_saturation_with_units_8_to_11_masked(variant):
    expect(variant, check_saturation, variant)


def check_fallback_round_unmasked(variant):
    tsu = build(variant)
    tsu.write_register(0x004, 0)
    tsu.write_register(STEER_MASK, 0x0F00)
    take_snapshot(tsu)
    pass_lag(tsu)
    core = Core(tsu)
    for slot in range(32):
        core.task(slot % 2, slot, 0)
    tsu.run_until_quiet()
    assert len(tsu.deliveries) == 32
    counts = [untargeted_units(tsu).count(unit) for unit in range(16)]
    assert [counts[unit] for unit in range(8, 12)] == [0] * 4
    assert [counts[unit] for unit in range(0, 4)] == [4] * 4
    assert [counts[unit] for unit in arc_units(0)] == [2] * 8
    assert sorted(delivery.unit for delivery in tsu.deliveries) == sorted(
        unit for unit in range(16) for _ in range(counts[unit]))


@pytest.mark.parametrize("variant", ["model", "masked_fallback", "release_1_2"])
def test_fallback_goes_round_the_unmasked_units(variant):
    expect(variant, check_fallback_round_unmasked, variant)


# unit 8 masked: arc 1 spends its allowances, then falls back round the other seven
def test_arc_with_a_masked_unit_falls_back_after_its_allowances(tsu):
    tsu.write_register(0x004, 4)
    tsu.write_register(STEER_MASK, 1 << 8)
    take_snapshot(tsu)
    pass_lag(tsu)
    core = Core(tsu)
    for slot in range(100):
        core.task(slot % 2, slot, 0)
    core.run(800)
    assert len(tsu.deliveries) == 100

    counts = [untargeted_units(tsu).count(unit) for unit in range(16)]
    assert counts[8] == 0
    assert all(counts[unit] >= 4 for unit in range(16) if unit != 8)
    assert sum(counts[unit] for unit in arc_units(1)) > 7 * 4
    first_fallback = next(index for index, entry in enumerate(tsu.sampler.assignments) if not entry[3])
    assert all(entry[2] > 0 for entry in tsu.sampler.assignments[:first_fallback])
    assert first_fallback == 15 * 4


@pytest.mark.parametrize("threshold", [0, 0x30])
def test_arc_with_every_unit_masked_has_no_room(tsu, threshold):
    tsu.write_register(0x004, threshold)
    tsu.write_register(STEER_MASK, 0x0F0F)
    take_snapshot(tsu)
    pass_lag(tsu)
    assert not tsu.sampler.has_allowance(1)
    core = Core(tsu)
    for slot in range(32):
        core.task(slot % 2, slot, 0)
    tsu.run_until_quiet()
    assert len(tsu.deliveries) == 32
    assert all(arc_of(delivery.unit) == 0 for delivery in tsu.deliveries)
    assert all(arc_of(unit) == 0 for unit in untargeted_units(tsu))


# STEER_MASK 0x0F07 leaves unit 3 alone in arc 1, so arc 1 has no fallback
def check_single_open(variant):
    tsu = build(variant)
    tsu.write_register(STEER_MASK, 0x0F07)
    take_snapshot(tsu)
    pass_lag(tsu)
    tsu.sampler.allowance = [0] * 16
    tsu.sampler.allowance[3] = 2
    core = Core(tsu)
    for slot in range(40):
        core.task(slot % 2, slot, 0)
    tsu.run_until_quiet()
    assert len(tsu.deliveries) == 40
    counts = [untargeted_units(tsu).count(unit) for unit in range(16)]
    assert counts[3] == 2
    assert sum(counts[unit] for unit in arc_units(1)) == 2
    assert sum(counts[unit] for unit in arc_units(0)) == 38
    assert not any(delivery.unit in (0, 1, 2, 8, 9, 10, 11) for delivery in tsu.deliveries)


@pytest.mark.parametrize("variant", ["model", "one_open_fallback"])
def test_single_open_unit_takes_work_by_allowance_alone(variant):
    expect(variant, check_single_open, variant)


# The same mask with unit 3 taking no tasks for 2,000 cycles and an allowance of 1.
# Targeted work for the reserved units goes on, and no untargeted flit circles for unit 3.
def check_single_open_stall(variant):
    tsu = build(variant, eject_depth=2)
    tsu.write_register(STEER_MASK, 0x0F07)
    take_snapshot(tsu)
    pass_lag(tsu)
    tsu.sampler.allowance = [0] * 16
    tsu.sampler.allowance[3] = 1
    tsu.unit_ready[3] = False
    core = Core(tsu)
    reserved = (0, 1, 2, 8, 9, 10, 11)
    for slot in range(60):
        core.task(slot % 2, slot, 0)
    for slot in range(100, 128):
        core.task(slot % 2, slot, 0, targeted=True, unit=reserved[slot % 7])

    circling = 0
    for _ in range(2000):
        core.run(1)
        on_ring = [flit for flit in tsu.slots if flit is not None
                   and flit.destination == 3 and not record_fields(flit.record)[0]]
        circling = max(circling, len(on_ring))
    assert circling <= 1
    assert untargeted_units(tsu).count(3) == 1
    targeted = [delivery for delivery in tsu.deliveries if payload(delivery.record) & 0x1FF >= 100]
    assert len(targeted) == 28
    assert len(tsu.deliveries) == 28 + 59

    tsu.unit_ready[3] = True
    tsu.run_until_quiet()
    assert len(tsu.deliveries) == 88


@pytest.mark.parametrize("variant", ["model", "one_open_fallback"])
def test_single_open_unit_stalled_holds_no_untargeted_flits(variant):
    expect(variant, check_single_open_stall, variant)


# unit 4 and unit 8 masked: both arcs still fall back round their other seven units
def test_spent_arcs_each_with_a_masked_unit_fall_back_round_the_rest(tsu):
    tsu.write_register(0x004, 0)
    tsu.write_register(STEER_MASK, 1 << 4 | 1 << 8)
    take_snapshot(tsu)
    pass_lag(tsu)
    core = Core(tsu)
    for slot in range(28):
        core.task(0, slot, 0)
    core.task(0, 28, 0, targeted=True, unit=8)
    tsu.run_until_quiet()
    assert len(tsu.deliveries) == 29
    assert sorted(untargeted_units(tsu)) == sorted([unit for unit in range(16) if unit not in (4, 8)] * 2)
    assert [delivery.unit for delivery in tsu.deliveries if payload(delivery.record) == task_id(0, 28)] == [8]


# Arc 1 is spent and arc 0 holds allowance, with injector 0 stopped so that arc 0's ready
# queues keep what they take. Under 0x0011 each bank refills its empty arc-1 queue as soon
# as its arc-0 queue holds a record. At mask 0, and in an arc with one open unit, arc 0
# takes records until its queues are full.
def check_refill(variant, mask, arc_0, arc_1):
    tsu = build(variant)
    tsu.write_register(STEER_MASK, mask)
    take_snapshot(tsu)
    pass_lag(tsu)
    tsu.sampler.allowance = [40 if arc_of(unit) == 0 and not mask >> unit & 1 else 0 for unit in range(16)]
    tsu.write_register(0x000, 0b10)
    core = Core(tsu)
    for slot in range(24):
        core.task(slot % 2, slot, 0)
    core.run(200)
    assigned = untargeted_units(tsu)
    assert len([unit for unit in assigned if arc_of(unit) == 0]) == arc_0
    assert len([unit for unit in assigned if arc_of(unit) == 1]) == arc_1
    assert not any(mask >> unit & 1 for unit in assigned)

    tsu.write_register(0x000, 3)
    tsu.run_until_quiet()
    assert len(tsu.deliveries) == 24
    assert not any(mask >> delivery.unit & 1 for delivery in tsu.deliveries)


@pytest.mark.parametrize("variant, mask, arc_0, arc_1", [
    ("model", 0x0011, 2, 22), ("no_refill", 0x0011, 2, 22),
    ("model", 0x0000, 16, 8), ("refill_unmasked", 0x0000, 16, 8),
    ("model", 0x0F07, 16, 0), ("refill_one_open", 0x0F07, 16, 0),
])
def test_empty_queue_of_a_masked_arc_is_refilled(variant, mask, arc_0, arc_1):
    expect(variant, check_refill, variant, mask, arc_0, arc_1)


def check_every_unit_masked(variant):
    tsu = build(variant)
    tsu.unit_ready[8] = False
    core = Core(tsu)
    for slot in range(4):
        core.task(1, slot, 0, targeted=True, unit=8)
    core.run(60)
    tsu.write_register(STEER_MASK, 0xFFFF)
    take_snapshot(tsu)
    assert tsu.stations[8].occupancy() > 0
    assert tsu.read_register(0x018) == (tsu.stations[8].occupancy(), 0)

    for slot in range(8):
        core.task(0, slot, 0)
    for slot, unit in zip(range(8, 12), (3, 8, 12, 15)):
        core.task(0, slot, 0, targeted=True, unit=unit)
    core.run(400)
    assert sorted(payload(delivery.record) for delivery in tsu.deliveries) == [
        task_id(0, slot) for slot in (8, 10, 11)]
    assert waiting_slots(tsu.banks[0]) == set(range(8))
    assert untargeted_units(tsu) == []

    # unit 3 alone unmasked in arc 1 opens no fallback
    tsu.write_register(STEER_MASK, 0xFFFF & ~(1 << 3))
    core.run(200)
    assert untargeted_units(tsu) == []

    # arc 1 cleared, so its fallback takes the records three edges later
    tsu.write_register(STEER_MASK, 0xF0F0)
    tsu.unit_ready[8] = True
    core.run(300)
    assert len(tsu.deliveries) == 16
    assert len(untargeted_units(tsu)) == 8
    assert all(arc_of(unit) == 1 for unit in untargeted_units(tsu))
    assert tsu.quiet()


@pytest.mark.parametrize("variant", ["model", "unmasked", "one_open_fallback"])
def test_every_unit_masked_holds_untargeted_tasks(variant):
    expect(variant, check_every_unit_masked, variant)


# The record lands at F in the cycle that starts `delay` edges after the register changes.
# Every fallback is closed from the cycle that starts three edges after the write.
def check_fallback_lag(variant, delay):
    tsu = build(variant)
    tsu.write_register(0x004, 0)
    take_snapshot(tsu)
    core = Core(tsu)
    core.task(0, 1, 0)
    probe = copy.deepcopy(tsu)
    steps = 0
    while not probe.banks[0].q_stage:
        probe.run(1)
        steps += 1
        assert steps < 500
    core.run(steps - delay)
    tsu.write_register(STEER_MASK, 0xFFFF)
    core.run(delay + 1)
    assert len(untargeted_units(tsu)) == int(delay < 3)

    core.task(0, 2, 0)
    core.run(300)
    assert core.order() == ([task_id(0, 1)] if delay < 3 else [])
    assert waiting_slots(tsu.banks[0]) == ({2} if delay < 3 else {1, 2})


@pytest.mark.parametrize("variant, delay", [
    ("model", 0), ("model", 1), ("model", 2), ("model", 3), ("short_lag", 1), ("short_lag", 2)])
def test_fallback_follows_a_write_three_edges_late(variant, delay):
    expect(variant, check_fallback_lag, variant, delay)


# unit 3 held full, with the allowances given
def miss_unit_3(allowance, variant="model"):
    tsu = build(variant, eject_depth=1)
    take_snapshot(tsu)
    tsu.sampler.allowance = [allowance.get(unit, 0) for unit in range(16)]
    tsu.unit_ready[3] = False
    core = Core(tsu)
    for slot in range(6):
        core.task(0, slot, 0, targeted=True, unit=3)
    core.run(60)
    return tsu, core


# unit 3 missed with a unit of arc 1 masked: the retarget takes the first unit with
# allowance that is not unit 3, or else the next unmasked one after it
@pytest.mark.parametrize("allowance, mask, chosen", [
    ({3: 2}, 1 << 8, 9),
    ({3: 2}, 0x0300, 10),
    ({3: 2, 10: 4}, 1 << 9, 10),
    ({3: 2, 9: 4, 10: 4}, 1 << 11, 9),
], ids=["next_masked", "two_next_masked", "offer_after_masked", "offers_unmasked"])
def test_retarget_skips_masked_units(allowance, mask, chosen):
    tsu, core = miss_unit_3(allowance)
    tsu.write_register(STEER_MASK, mask)
    pass_lag(tsu)
    core.task(0, 100, 0)
    core.run(100)
    assert tsu.blocked_retargets == []
    assert [entry[1:] for entry in tsu.retargets] == [(1, 3, chosen)]
    assert tsu.events["RETARGETS"] == 1
    assert tsu.sampler.allowance[3] == 0
    assert tsu.sampler.allowance[chosen] == max(allowance.get(chosen, 0) - 1, 0)
    assert tsu.delivered_to(chosen) == [task_record(payload=task_id(0, 100))]


# THRESHOLD 48 and STEER_MASK 0x0020 with unit 4 the only live unit of arc 0, then full.
# The first offer is the missed unit and the position after it is masked unit 5.
def check_retarget_skip(variant):
    tsu = build(variant, eject_depth=1)
    assert tsu.read_register(0x004) == (0x30, 0)
    tsu.write_register(STEER_MASK, 0x0020)
    take_snapshot(tsu)
    pass_lag(tsu)
    tsu.sampler.allowance = [0] * 16
    tsu.sampler.allowance[4] = 2
    tsu.unit_ready[4] = False
    core = Core(tsu)
    for slot in range(6):
        core.task(1, slot, 0, targeted=True, unit=4)
    core.run(60)
    core.task(0, 100, 0)
    core.run(100)

    assert untargeted_units(tsu)[0] == 4
    assert tsu.events["RETARGETS"] == 1
    assert [entry[1:3] for entry in tsu.retargets] == [(0, 4)]
    chosen = tsu.retargets[0][3]
    assert chosen not in (4, 5) and arc_of(chosen) == 0
    assert tsu.sampler.allowance[4] == 0
    assert tsu.delivered_to(chosen) == [task_record(payload=task_id(0, 100))]
    assert tsu.delivered_to(5) == []

    tsu.unit_ready[4] = True
    tsu.run_until_quiet()
    assert len(tsu.delivered_to(4)) == 6
    assert tsu.delivered_to(5) == []


@pytest.mark.parametrize("variant", ["model", "two_offers", "release_1_2"])
def test_retarget_skips_the_missed_and_the_masked_unit(variant):
    expect(variant, check_retarget_skip, variant)


# With unit 3 the only unmasked unit of arc 1 a missed flit keeps it, has its bit cleared
# and goes round again, and RETARGETS and the allowances stay as they are.
def check_single_open_retarget(variant, release):
    tsu, core = miss_unit_3({3: 2}, variant)
    tsu.write_register(STEER_MASK, 0x0F07)
    pass_lag(tsu)
    core.task(0, 100, 0)
    while not tsu.blocked_retargets and not tsu.retargets:
        core.run(1)
        assert tsu.cycle < 1000
    assert tsu.retargets == []

    # marked at I0 as any missing flit, cleared again at I1
    seen = set()
    for _ in range(100):
        core.run(1)
        for arc in range(2):
            flit = tsu.slots[INJECTOR_INDEX[arc]]
            if flit is not None and payload(flit.record) == task_id(0, 100):
                seen.add((arc, flit.destination, flit.recirculation))
    assert seen == {(0, 3, True), (1, 3, False)}

    assert untargeted_units(tsu) == [3]
    assert tsu.sampler.allowance[3] == 1
    assert len(tsu.blocked_retargets) >= 6
    assert {(arc, missed) for _, arc, missed in tsu.blocked_retargets} == {(1, 3)}
    assert tsu.events["RETARGETS"] == 0

    if release:
        tsu.write_register(STEER_MASK, 0x0F03)
        core.run(40)
        assert tsu.events["RETARGETS"] == 1
        assert tsu.retargets[0][1:] == (1, 3, 2)
        assert tsu.sampler.allowance[3] == 0
        expected = 2
    else:
        expected = 3
    tsu.unit_ready[3] = True
    core.run(300)
    delivered = [delivery.unit for delivery in tsu.deliveries if payload(delivery.record) == task_id(0, 100)]
    assert delivered == [expected]
    assert tsu.events["RETARGETS"] == int(release)
    assert tsu.quiet()


@pytest.mark.parametrize("variant", ["model", "two_offers"])
@pytest.mark.parametrize("release", [False, True], ids=["kept", "unit_2_cleared"])
def test_single_open_unit_keeps_the_missed_flit(variant, release):
    expect(variant, check_single_open_retarget, variant, release)


def test_mask_in_the_other_arc_leaves_the_retarget():
    tsu, core = miss_unit_3({3: 2, 9: 4, 10: 4})
    tsu.write_register(STEER_MASK, 0xF0F0)
    core.task(0, 100, 0)
    core.run(100)
    assert tsu.blocked_retargets == []
    assert [entry[1:] for entry in tsu.retargets] == [(1, 3, 9)]
    assert tsu.sampler.allowance[3] == 0
    assert tsu.sampler.allowance[9] == 3
    assert tsu.delivered_to(9) == [task_record(payload=task_id(0, 100))]


# The flit reaches I1 in the cycle that starts `delay` edges after the register changes.
# A write of 0x0F07 closes the retarget of unit 3 from the third, and clearing it opens it.
def check_retarget_lag(variant, masked_first, delay):
    tsu, core = miss_unit_3({3: 2}, variant)
    if masked_first:
        tsu.write_register(STEER_MASK, 0x0F07)
        pass_lag(tsu)
    core.task(0, 100, 0)
    while True:
        core.run(1)
        assert tsu.cycle < 1000
        index, flit = slot_of(tsu, task_id(0, 100))
        if index == INJECTOR_INDEX[1] - 1 - delay and flit.recirculation:
            break

    tsu.write_register(STEER_MASK, 0 if masked_first else 0x0F07)
    core.run(delay + 1)
    if masked_first == (delay < 3):
        assert tsu.retargets == []
        assert len(tsu.blocked_retargets) >= 1
        core.run(40)
    else:
        assert tsu.blocked_retargets == []
    if masked_first:
        assert [entry[1:] for entry in tsu.retargets] == [(1, 3, 8)]
    else:
        assert [entry[1:] for entry in tsu.retargets] == ([(1, 3, 8)] if delay < 3 else [])


@pytest.mark.parametrize("variant, delay", [
    ("model", 0), ("model", 1), ("model", 2), ("model", 3), ("short_lag", 1), ("short_lag", 2)])
@pytest.mark.parametrize("masked_first", [False, True], ids=["set", "cleared"])
def test_retarget_follows_a_write_three_edges_late(variant, masked_first, delay):
    expect(variant, check_retarget_lag, variant, masked_first, delay)


def test_mask_zero_retargets_as_before():
    tsu = Tsu()
    tsu.run_until_ready()
    sampler = tsu.sampler
    for arc in range(2):
        units = [unit for unit in range(16) if arc_of(unit) == arc]
        for pointer in range(8):
            for pattern in range(256):
                for missed in units:
                    sampler.pointer[0][arc] = pointer
                    sampler.allowance = [0] * 16
                    for position, unit in enumerate(units):
                        sampler.allowance[unit] = 8 * (pattern >> position & 1)
                    first, alternate = sampler.choices(arc)[:2]
                    chosen = sampler.retarget(arc, missed, 0)
                    assert chosen == (alternate if first == missed else first)


def test_mask_zero_places_as_before():
    traces = []
    for write in (False, True):
        tsu = Tsu()
        tsu.run_until_ready()
        tsu.write_register(0x004, 0)
        if write:
            tsu.write_register(STEER_MASK, 0)
        take_snapshot(tsu)
        for slot in range(32):
            tsu.submit(task_command(task_id(0, slot), 0, task_record(payload=slot)))
        tsu.run_until_quiet()
        traces.append([(delivery.unit, delivery.accepted) for delivery in tsu.deliveries])
    assert traces[0] == traces[1]
    assert sorted(unit for unit, _ in traces[1]) == sorted(list(range(16)) * 2)


# Allowances, the fallback and retargets under a stalled unit, with the mask written in
# mid-run, traced edge by edge.
def steering_trace(variant, mask):
    tsu = build(variant, eject_depth=2)
    tsu.write_register(0x004, 2)
    take_snapshot(tsu)
    tsu.unit_ready[4] = False
    core = Core(tsu)
    for slot in range(8):
        core.task(1, slot, 0, targeted=True, unit=4)
    core.run(40)
    tsu.write_register(STEER_MASK, mask)
    for slot in range(100, 164):
        core.task(slot % 2, slot, 0, cost=slot % 4)
    core.run(300)
    tsu.unit_ready[4] = True
    tsu.run_until_quiet()
    return ([(delivery.unit, delivery.record, delivery.accepted) for delivery in tsu.deliveries],
            tsu.retargets, tsu.blocked_retargets, tsu.sampler.assignments, tsu.events)


def check_same_trace(mask):
    trace = steering_trace("model", mask)
    assert trace == steering_trace("release_1_2", mask)
    assert trace[1]


@pytest.mark.parametrize("mask", [0x0000, 0x0100], ids=["mask_0", "mask_0x0100"])
def test_mask_zero_matches_release_1_2(mask):
    expect("model" if mask == 0 else "release_1_2", check_same_trace, mask)


def test_axi_reset_clears_the_mask(tsu):
    tsu.write_register(0x004, 0)
    tsu.write_register(STEER_MASK, 0xFFFF)
    take_snapshot(tsu)
    core = Core(tsu)
    core.task(0, 1, 0)
    core.run(200)
    assert tsu.deliveries == []

    tsu.reset_axi()
    assert tsu.read_register(STEER_MASK) == (0, 0)
    tsu.run(2)
    assert tsu.steering_mask == 0xFFFF
    tsu.run(1)
    assert tsu.steering_mask == 0
    assert tsu.sampler.allowance == [0] * 16
    core.run(60)
    assert core.order() == [task_id(0, 1)]
    take_snapshot(tsu)
    assert tsu.sampler.allowance == [0x30] * 16


def test_core_reset_keeps_the_mask(tsu):
    tsu.write_register(STEER_MASK, 0x00F0)
    pass_lag(tsu)
    tsu.reset_core()
    assert tsu.read_register(STEER_MASK) == (0x00F0, 0)
    assert tsu.steering_mask == 0x00F0

    # the copy keeps following the register while the core is in reset
    tsu.run(5)
    tsu.write_register(STEER_MASK, 0x0F00)
    pass_lag(tsu)
    assert not tsu.core_ready
    assert tsu.steering_mask == 0x0F00
    tsu.write_register(STEER_MASK, 0x00F0)
    pass_lag(tsu)
    assert tsu.steering_mask == 0x00F0

    tsu.run_until_ready()
    tsu.run(1)
    assert [tsu.sampler.allowance[unit] for unit in range(4, 8)] == [0] * 4
    assert all(tsu.sampler.allowance[unit] == 0x30 for unit in range(16) if unit not in range(4, 8))
    assert tsu.read_register(STEER_MASK) == (0x00F0, 0)
    assert tsu.steering_mask == 0x00F0
