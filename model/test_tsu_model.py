import pytest

from tsu_model import (
    INJECTOR_INDEX, Tsu, arc_of, arc_units, completion_word, context_command, context_word, task_command,
    task_record,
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


def untargeted_units(tsu):
    return [entry[0] for entry in tsu.sampler.assignments]


def slot_of(tsu, ident):
    for index, flit in enumerate(tsu.slots):
        if flit is not None and payload(flit.record) == ident:
            return index, flit
    return None, None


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


def test_arc_flags_follow_the_register_one_edge_late(tsu):
    for unit in range(16):
        tsu.write_register(STEER_MASK, 1 << unit)
        tsu.run(1)
        assert tsu.arc_masked == [arc_of(unit) == 0, arc_of(unit) == 1]
        tsu.write_register(STEER_MASK, 0)
        tsu.run(1)

    for mask, flags in [(0x0100, [False, True]), (0x1100, [True, True]), (0x1000, [True, False]),
                        (0x0000, [False, False])]:
        before = list(tsu.arc_masked)
        tsu.write_register(STEER_MASK, mask)
        assert tsu.arc_masked == before
        tsu.run(1)
        assert tsu.arc_masked == flags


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

    tsu.run(1)
    assert tsu.arc_masked == [True, False]
    tsu.run(tsu.snapshot_period - 2)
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


# THRESHOLD 48 and STEER_MASK 0x0F00 with every queue at THRESHOLD, scaled to queues of 4
def test_saturation_with_units_8_to_11_masked():
    tsu = Tsu(eject_depth=4)
    tsu.run_until_ready()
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
    assert tsu.sampler.allowance == [0] * 16
    assert tsu.arc_masked == [False, True]
    tsu.sampler.assignments.clear()
    tsu.retargets.clear()

    for slot in range(100, 124):
        core.task(0, slot, 0, cost=slot % 4)
        core.task(1, slot, 0, cost=slot % 4)
    core.run(600)
    assert len(untargeted_units(tsu)) > len(tsu.retargets)
    assert all(arc_of(unit) == 0 for unit in untargeted_units(tsu))
    assert tsu.retargets and all(arc == 0 for _, arc, _, _ in tsu.retargets)
    assert len(tsu.blocked_retargets) >= 2
    assert {(arc, missed) for _, arc, missed in tsu.blocked_retargets} == {(1, 3)}
    assert slot_of(tsu, task_id(1, 60))[1].destination == 3

    tsu.unit_ready = [True] * 16
    tsu.run_until_quiet()
    untargeted = [delivery for delivery in tsu.deliveries if (payload(delivery.record) & 0x1FF) >= 100]
    assert len(untargeted) == 48
    assert all(arc_of(delivery.unit) == 0 for delivery in untargeted)
    assert tsu.delivered_to(3)[-1] == task_record(payload=task_id(1, 60))
    assert all(len(tsu.delivered_to(unit)) >= 7 for unit in range(16))


def test_fallback_skips_every_unit_of_an_arc_with_a_masked_unit(tsu):
    tsu.write_register(0x004, 0)
    tsu.write_register(STEER_MASK, 1 << 8)
    take_snapshot(tsu)
    core = Core(tsu)
    for slot in range(32):
        core.task(slot % 2, slot, 0)
    tsu.run_until_quiet()
    assert len(tsu.deliveries) == 32
    assert sorted(untargeted_units(tsu)) == sorted(arc_units(0) * 4)
    assert sorted(delivery.unit for delivery in tsu.deliveries) == sorted(arc_units(0) * 4)


# an arc with a masked unit is held to its allowances until the next snapshot
def test_arc_with_a_masked_unit_takes_work_by_allowance(tsu):
    tsu.write_register(0x004, 4)
    tsu.write_register(STEER_MASK, 1 << 8)
    take_snapshot(tsu)
    core = Core(tsu)
    for slot in range(100):
        core.task(slot % 2, slot, 0)
    core.run(800)
    assert len(tsu.deliveries) == 100

    counts = [untargeted_units(tsu).count(unit) for unit in range(16)]
    assert [counts[unit] for unit in arc_units(1)] == [4, 4, 4, 4, 0, 4, 4, 4]
    assert sum(counts[unit] for unit in arc_units(0)) == 72
    assert all(counts[unit] >= 4 for unit in arc_units(0))


@pytest.mark.parametrize("threshold", [0, 0x30])
def test_arc_with_every_unit_masked_has_no_room(tsu, threshold):
    tsu.write_register(0x004, threshold)
    tsu.write_register(STEER_MASK, 0x0F0F)
    take_snapshot(tsu)
    assert not tsu.sampler.has_allowance(1)
    core = Core(tsu)
    for slot in range(32):
        core.task(slot % 2, slot, 0)
    tsu.run_until_quiet()
    assert len(tsu.deliveries) == 32
    assert all(arc_of(delivery.unit) == 0 for delivery in tsu.deliveries)
    assert all(arc_of(unit) == 0 for unit in untargeted_units(tsu))


def test_spent_arcs_each_with_a_masked_unit_hold_untargeted_tasks(tsu):
    tsu.write_register(0x004, 0)
    tsu.write_register(STEER_MASK, 1 << 4 | 1 << 8)
    take_snapshot(tsu)
    core = Core(tsu)
    for slot in range(8):
        core.task(0, slot, 0)
    core.task(0, 8, 0, targeted=True, unit=8)
    core.run(300)
    assert core.order() == [task_id(0, 8)]
    assert untargeted_units(tsu) == []
    bank = tsu.banks[0]
    waiting = {slot for slot in range(512) if bank.pending[slot]} | {slot for slot, _ in bank.q_stage}
    assert waiting == set(range(8))

    tsu.write_register(STEER_MASK, 1 << 8)
    tsu.run_until_quiet()
    assert len(tsu.deliveries) == 9
    assert len(untargeted_units(tsu)) == 8
    assert all(arc_of(unit) == 0 for unit in untargeted_units(tsu))


def test_every_unit_masked_holds_untargeted_tasks(tsu):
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
    bank = tsu.banks[0]
    waiting = {slot for slot in range(512) if bank.pending[slot]} | {slot for slot, _ in bank.q_stage}
    assert waiting == set(range(8))
    assert untargeted_units(tsu) == []

    # one bit cleared leaves both flags set
    tsu.write_register(STEER_MASK, 0xFFFF & ~(1 << 3))
    core.run(200)
    assert untargeted_units(tsu) == []

    # arc 1 cleared, so its flag clears an edge later and the fallback takes the records
    tsu.write_register(STEER_MASK, 0xF0F0)
    tsu.unit_ready[8] = True
    core.run(300)
    assert len(tsu.deliveries) == 16
    assert len(untargeted_units(tsu)) == 8
    assert all(arc_of(unit) == 1 for unit in untargeted_units(tsu))
    assert tsu.quiet()


def test_fallback_in_the_edge_after_a_write_uses_the_old_flags(tsu):
    tsu.write_register(0x004, 0)
    take_snapshot(tsu)
    core = Core(tsu)
    core.task(0, 1, 0)
    while not tsu.banks[0].q_stage:
        core.run(1)
        assert tsu.cycle < 500
    tsu.write_register(STEER_MASK, 0x1100)
    core.run(1)
    assert len(untargeted_units(tsu)) == 1

    core.task(0, 2, 0)
    core.run(300)
    assert core.order() == [task_id(0, 1)]
    assert len(untargeted_units(tsu)) == 1


# unit 3 held full, with the allowances given
def miss_unit_3(allowance):
    tsu = Tsu(eject_depth=1)
    tsu.run_until_ready()
    take_snapshot(tsu)
    tsu.sampler.allowance = [allowance.get(unit, 0) for unit in range(16)]
    tsu.unit_ready[3] = False
    core = Core(tsu)
    for slot in range(6):
        core.task(0, slot, 0, targeted=True, unit=3)
    core.run(60)
    return tsu, core


# unit 3 missed while a unit of arc 1 is masked, whether or not the retarget would take it
@pytest.mark.parametrize("release", ["mask", "unit"])
@pytest.mark.parametrize("allowance, mask, offers", [
    ({3: 2}, 1 << 8, [3, 8]),
    ({3: 2, 9: 4, 10: 4}, 1 << 9, [9, 10]),
    ({3: 2, 9: 4, 10: 4}, 1 << 11, [9, 10]),
], ids=["alternate_masked", "first_masked", "choices_unmasked"])
def test_blocked_retarget_keeps_unit_and_clears_mark(allowance, mask, offers, release):
    tsu, core = miss_unit_3(allowance)
    tsu.write_register(STEER_MASK, mask)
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
    assert tsu.sampler.allowance[3] == allowance[3] - 1
    assert tsu.sampler.choices(1)[:2] == offers
    assert len(tsu.blocked_retargets) >= 6
    assert {(arc, missed) for _, arc, missed in tsu.blocked_retargets} == {(1, 3)}
    assert tsu.events["RETARGETS"] == 0

    if release == "mask":
        tsu.write_register(STEER_MASK, 0)
        core.run(40)
        expected = offers[1] if offers[0] == 3 else offers[0]
        assert tsu.events["RETARGETS"] == 1
        assert tsu.retargets[0][1:] == (1, 3, expected)
        assert tsu.sampler.allowance[3] == 0
    else:
        expected = 3
    tsu.unit_ready[3] = True
    core.run(300)
    delivered = [delivery.unit for delivery in tsu.deliveries if payload(delivery.record) == task_id(0, 100)]
    assert delivered == [expected]
    assert tsu.events["RETARGETS"] == int(release == "mask")
    assert tsu.quiet()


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


# the injector sees the flag of the edge before, so the first lap after a write goes the old way
@pytest.mark.parametrize("masked_first", [False, True], ids=["set", "cleared"])
def test_retarget_in_the_edge_after_a_write_uses_the_old_flag(masked_first):
    tsu, core = miss_unit_3({3: 2, 9: 4, 10: 4})
    if masked_first:
        tsu.write_register(STEER_MASK, 1 << 11)
    core.task(0, 100, 0)
    while True:
        core.run(1)
        assert tsu.cycle < 1000
        index, flit = slot_of(tsu, task_id(0, 100))
        if index == INJECTOR_INDEX[1] - 1 and flit.recirculation:
            break

    tsu.write_register(STEER_MASK, 0 if masked_first else 1 << 11)
    core.run(1)
    if masked_first:
        assert tsu.retargets == []
        assert len(tsu.blocked_retargets) >= 1
        core.run(40)
        assert [entry[1:] for entry in tsu.retargets] == [(1, 3, 9)]
    else:
        assert [entry[1:] for entry in tsu.retargets] == [(1, 3, 9)]
        assert tsu.blocked_retargets == []


def test_mask_zero_retargets_as_before():
    tsu = Tsu()
    tsu.run_until_ready()
    sampler = tsu.sampler
    for arc in range(2):
        units = [unit for unit in range(16) if arc_of(unit) == arc]
        for pointer in range(8):
            for pattern in range(256):
                for missed in units:
                    sampler.pointer[arc] = pointer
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
    assert tsu.arc_masked == [True, True]
    tsu.run(1)
    assert tsu.arc_masked == [False, False]
    assert tsu.sampler.allowance == [0] * 16
    core.run(60)
    assert core.order() == [task_id(0, 1)]
    take_snapshot(tsu)
    assert tsu.sampler.allowance == [0x30] * 16


def test_core_reset_keeps_the_mask(tsu):
    tsu.write_register(STEER_MASK, 0x00F0)
    tsu.run(1)
    tsu.reset_core()
    assert tsu.read_register(STEER_MASK) == (0x00F0, 0)
    assert tsu.arc_masked == [True, False]

    # the flags keep following the register while the core is in reset
    tsu.run(5)
    tsu.write_register(STEER_MASK, 0x0F00)
    tsu.run(1)
    assert not tsu.core_ready
    assert tsu.arc_masked == [False, True]
    tsu.write_register(STEER_MASK, 0x00F0)
    tsu.run(1)
    assert tsu.arc_masked == [True, False]

    tsu.run_until_ready()
    tsu.run(1)
    assert [tsu.sampler.allowance[unit] for unit in range(4, 8)] == [0] * 4
    assert all(tsu.sampler.allowance[unit] == 0x30 for unit in range(16) if unit not in range(4, 8))
    assert tsu.read_register(STEER_MASK) == (0x00F0, 0)
    assert tsu.arc_masked == [True, False]
