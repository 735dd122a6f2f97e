import numpy as np

import gen_cases
from jiujiang_model import ASSIGN, REG_NCO_FREQ, REG_WRITE, Assignment, Event, run_segment, to_signed

PERIODS = 3400


def snr(trace, truth, user, start, stop):
    values = np.array([z[0] * truth[n] for n, owner, chan, z in trace
                       if owner == user and chan == 1 and start <= n < stop], dtype=float)
    return values.mean() ** 2 / values.var()


def run_loaded(weighted):
    plans = [gen_cases.UserPlan(0x0C0000 + user) for user in range(4)]
    delays = [[0, 21, 64], [9, 50, 127], [4, 33, 90], [15, 72, 101]]
    channel = gen_cases.standard_channel(plans, delays, PERIODS, seed=42, nco_freq=0x00400000)
    samples = gen_cases.samples_of(channel, PERIODS)
    events = [Event(None, REG_WRITE, REG_NCO_FREQ, 0, 0x00400000)]
    for user, plan in enumerate(plans):
        weight = gen_cases.weights(plan) if weighted else 0
        shift = gen_cases.shifts(channel, user, plan, delays[user])
        events += gen_cases.user_writes(user, plan, weight, shift)
    for user in range(4):
        for index, delay in enumerate(delays[user]):
            events.append(Event(None, ASSIGN, 0, 0, Assignment(3 * user + index, True, user, delay).word()))
    receiver = run_segment(samples, events, 12, periods=PERIODS).receiver
    truth = [channel.transmitted(user, PERIODS)[1] for user in range(4)]
    start, stop = 2600, PERIODS - 450
    gains = [(snr(receiver.trace.stage_one, truth[user], user, start, stop),
              snr(receiver.trace.stage_two, truth[user], user, start, stop)) for user in range(4)]
    return gains, residual_ratio(receiver, 2700, PERIODS - 452)


def residual_ratio(receiver, start, stop):
    """Power of the searcher's residual chips over that of the raw chips."""
    residual = 0
    raw = 0
    for word in receiver.searcher:
        chip = word.period - 452
        if start <= chip < stop:
            residual += sum(to_signed(word.data >> shift, 8) ** 2 for shift in (0, 8, 16, 24))
            raw += sum(value ** 2 for value in receiver.chips[chip][word.antenna])
    return residual / raw


def test_stage_two_beats_stage_one_on_a_loaded_channel():
    gains, ratio = run_loaded(weighted=True)
    for stage_one, stage_two in gains:
        assert stage_two > 1.5 * stage_one
    assert ratio < 0.4


def test_without_regeneration_stage_two_repeats_stage_one():
    gains, ratio = run_loaded(weighted=False)
    for stage_one, stage_two in gains:
        assert stage_two == stage_one
    assert ratio == 1
