import pytest

from harness import run, user_set
from jiujiang_model import (REG_STATUS, REG_USER_BASE, REG_WRITE, STATUS_STAGE_BUSY, USER_COMMIT, USER_WEIGHT,
                            Event, ModelError, Receiver)


def switches(receiver, user):
    return [n for n, owner, _ in receiver.trace.switches if owner == user]


def test_commit_before_the_stream_switches_at_generator_chip_zero():
    receiver = run(user_set(0) + user_set(3, sf_log=6), 20)
    assert switches(receiver, 0) == [0] and switches(receiver, 3) == [0]
    assert receiver.sets[3].present.sf == 256


def test_switch_waits_for_a_frame_boundary_under_the_staged_offset():
    receiver = run(user_set(1) + user_set(1, frame_offset=5, period=100), 1400)
    assert switches(receiver, 1) == [0, 1280]


def test_commit_counts_from_the_next_period():
    early = run(user_set(2) + user_set(2, frame_offset=5, period=1287), 1300)
    late = run(user_set(2) + user_set(2, frame_offset=5, period=1288), 1300)
    assert switches(early, 2) == [0, 1280]
    assert switches(late, 2) == [0]
    assert late.sets[2].pending


def test_previous_switch_must_settle():
    # the switch at chip 0 blocks the next one until chip 1024
    receiver = run(user_set(0) + user_set(0, frame_offset=2, period=100), 1400)
    assert switches(receiver, 0) == [0]
    assert receiver.sets[0].pending


def test_switch_exactly_1024_chips_after_the_previous_one():
    # settled counts as n - S >= 1024 (the choice stated in doc/model.rst)
    receiver = run(user_set(0) + user_set(0, frame_offset=4, period=100), 1100)
    assert switches(receiver, 0) == [0, 1024]


def test_pending_set_ignores_writes_and_commits():
    receiver = Receiver()
    base = REG_USER_BASE + 8
    receiver.write_register(base + USER_WEIGHT, 0x1520)
    receiver.write_register(base + USER_COMMIT, 1)
    assert receiver.read_register(base + USER_COMMIT) == 1
    assert receiver.read_register(REG_STATUS) == 0
    receiver.write_register(base + USER_WEIGHT, 0x0101)
    assert receiver.read_register(base + USER_WEIGHT) == 0x1520
    assert receiver.read_register(REG_STATUS) == STATUS_STAGE_BUSY
    receiver.write_register(REG_STATUS, STATUS_STAGE_BUSY)
    assert receiver.read_register(REG_STATUS) == 0
    receiver.write_register(base + USER_COMMIT, 1)
    assert receiver.read_register(REG_STATUS) == STATUS_STAGE_BUSY
    # other users are not blocked
    receiver.write_register(REG_USER_BASE + USER_WEIGHT, 0x0202)
    assert receiver.read_register(REG_USER_BASE + USER_WEIGHT) == 0x0202


def test_commit_reads_zero_after_the_switch():
    events = user_set(1, frame_offset=1)
    receiver = run(events, 200, spare=100)
    assert receiver.read_register(REG_USER_BASE + 8 + USER_COMMIT) == 1
    receiver.run_period(200)
    for period in range(201, 265):
        receiver.run_period(period)
    assert receiver.read_register(REG_USER_BASE + 8 + USER_COMMIT) == 0
    assert switches(receiver, 1) == [256]


def test_units_use_the_set_of_their_chip():
    receiver = run(user_set(0) + user_set(0, frame_offset=5, sf_log=2, period=100), 1300, spare=1100)
    sets = receiver.sets[0]
    assert sets.applies(1279).sf == 4 and sets.applies(1280).sf == 16
    for period in range(1300, 1280 + 8 + 1024 + 1):
        receiver.run_period(period)
    assert sets.settled
    with pytest.raises(ModelError):
        sets.applies(1279)


def test_reserved_values_are_refused():
    with pytest.raises(ModelError):
        run(user_set(0, sf_log=7), 10)
    with pytest.raises(ModelError):
        run([Event(None, REG_WRITE, REG_USER_BASE + 1, 0, 1 | (150 << 8)), Event(None, REG_WRITE, REG_USER_BASE + 4,
                                                                                 0, 1)], 10)
