from jiujiang_model import (ASSIGN, REG_USER_BASE, REG_WRITE, USER_CODE, USER_COMMIT, USER_CONFIG, Assignment,
                            Event, run_segment)


def user_set(user, frame_offset=0, sf_log=0, enable=True, code=None, period=None):
    base = REG_USER_BASE + 8 * user
    code = 0x100 + user if code is None else code
    return [Event(period, REG_WRITE, base + USER_CODE, 0, code),
            Event(period, REG_WRITE, base + USER_CONFIG, 0, int(enable) | (sf_log << 1) | (frame_offset << 8)),
            Event(period, REG_WRITE, base + USER_COMMIT, 0, 1)]


def assign(finger, user, delay, enable=True, period=None):
    return Event(period, ASSIGN, 0, 0, Assignment(finger, enable, user, delay).word())


def run(events, periods, num_fingers=16, spare=0):
    """Run on an all-zero stream, which still completes every pilot field with a zero estimate.

    spare adds chips for periods that the test runs itself afterwards.
    """
    events = sorted(events, key=lambda event: -1 if event.period is None else event.period)
    return run_segment([(0, 0, 0, 0)] * 8 * (periods + spare), events, num_fingers, periods=periods).receiver


def versions(receiver, finger):
    return [(n, version) for n, index, version in receiver.trace.versions if index == finger]
