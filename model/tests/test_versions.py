import pytest

from harness import assign, run, user_set, versions
from jiujiang_model import Finger, ModelError, Version


def test_assignment_before_the_stream_starts_at_chip_zero():
    receiver = run(user_set(0) + [assign(0, 0, 5)], 2700)
    (n0, first), (n1, second) = versions(receiver, 0)
    assert (n0, first.user, first.delay, first.enable, first.active) == (0, 0, 5, True, False)
    assert (n1, second.delay, second.active) == (2560, 5, True)


def test_enabled_finger_moves_at_its_present_users_boundary():
    events = user_set(0) + user_set(1, frame_offset=3) + [assign(0, 0, 5), assign(0, 1, 40, period=1000)]
    receiver = run(events, 2700)
    n, moved = versions(receiver, 0)[-1]
    assert (n, moved.user, moved.delay, moved.active) == (2560, 1, 40, False)


def test_disabled_finger_waits_until_its_version_has_settled():
    events = user_set(0) + user_set(1, frame_offset=1) + user_set(2, frame_offset=2)
    events += [assign(1, 0, 5), assign(2, 0, 6)]
    events += [assign(1, 0, 5, enable=False, period=100), assign(2, 0, 6, enable=False, period=100)]
    # 20 chips after the disabled versions began at 2560
    events += [assign(1, 1, 30, period=2580 + 66), assign(2, 2, 31, period=2580 + 66)]
    receiver = run(events, 5460)
    assert [(n, v.enable) for n, v in versions(receiver, 1)] == [(0, True), (2560, False), (5376, True)]
    assert [(n, v.enable) for n, v in versions(receiver, 2)] == [(0, True), (2560, False), (3072, True)]


def test_later_assignment_in_a_slot_wins():
    events = user_set(0) + [assign(3, 0, 10, period=200), assign(3, 0, 20, period=300)]
    receiver = run(events, 2700)
    assert [(n, v.delay) for n, v in versions(receiver, 3)] == [(2560, 20)]


def test_assignment_is_considered_from_the_next_period():
    events = user_set(0) + [assign(4, 0, 1, period=65), assign(5, 0, 2, period=66)]
    receiver = run(events, 2700)
    assert versions(receiver, 4)[0][0] == 0
    assert versions(receiver, 5)[0][0] == 2560


def test_finger_numbers_beyond_the_table_are_ignored():
    events = user_set(0) + [assign(12, 0, 1), assign(31, 0, 2), assign(11, 0, 3)]
    receiver = run(events, 100, num_fingers=12)
    assert [index for n, index, v in receiver.trace.versions] == [11]


def test_pilot_field_must_lie_under_one_version():
    # the move lands at chip 256 of user 1's slot, so that slot's pilot field is split
    events = user_set(0) + user_set(1, frame_offset=9) + [assign(0, 0, 5), assign(0, 1, 40, period=1000)]
    receiver = run(events, 7500)
    assert [(n, v.user, v.active) for n, v in versions(receiver, 0)] == [
        (0, 0, False), (2560, 1, False), (7424, 1, True)]


def test_version_settles_after_512_chips():
    events = user_set(0) + [assign(0, 0, 5)]
    receiver = run(events, 66 + 511)
    finger = receiver.fingers[0]
    assert not finger.settled
    receiver.run_period(66 + 511 + 1)
    assert finger.settled and finger.previous is finger.present


def test_no_use_older_than_the_previous_version():
    finger = Finger(0)
    finger.present = Version(user=1, delay=3, enable=True)
    finger.previous = Version(user=0, delay=9, enable=True)
    finger.start = 2560
    finger.settled = False
    assert finger.applies(2559) is finger.previous
    assert finger.applies(2560) is finger.present
    finger.settled = True
    with pytest.raises(ModelError):
        finger.applies(2559)


def claiming(previous_delay, present_delay, previous_active=True, present_active=True):
    finger = Finger(0)
    finger.previous = Version(delay=previous_delay, enable=True, active=previous_active, serial=1)
    finger.present = Version(delay=present_delay, enable=True, active=present_active, serial=2)
    finger.start = 1000
    finger.settled = False
    return finger


def test_claim_rule():
    # same delay: prev up to 2N - 1, cur from 2N on
    finger = claiming(10, 10)
    assert finger.claim(2010 - 1) is finger.previous
    assert finger.claim(2010) is finger.present

    # delay grows: a gap in which nobody claims
    finger = claiming(10, 50)
    assert finger.claim(2009) is finger.previous
    assert [finger.claim(h) for h in range(2010, 2050)] == [None] * 40
    assert finger.claim(2050) is finger.present

    # delay shrinks: both claim, cur wins while active, prev fills in while cur is inactive
    finger = claiming(50, 10)
    assert finger.claim(2030) is finger.present
    finger = claiming(50, 10, present_active=False)
    assert finger.claim(2030) is finger.previous
    assert finger.claim(2050) is None

    # an inactive prev claims nothing
    finger = claiming(10, 10, previous_active=False)
    assert finger.claim(2000) is None
