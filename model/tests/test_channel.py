import math

import numpy as np

from channel import PULSE, PULSE_OFFSETS, Channel, Path, Transmission, UserSignal, rrc
from jiujiang_model import PILOT_PATTERN, extract_chips


def test_root_raised_cosine():
    assert math.isclose(float(rrc(np.array([0.0]))[0]), 1 - 0.22 + 4 * 0.22 / math.pi)
    # two root-raised-cosine pulses make a Nyquist pulse: zero at every other whole chip
    fine = np.arange(-8 * 64, 8 * 64 + 1) / 64
    pulse = rrc(fine)
    full = np.convolve(pulse, pulse) / 64
    centre = len(full) // 2
    for chips in range(1, 5):
        assert abs(full[centre + 64 * chips]) < 0.01 * full[centre]
    assert PULSE_OFFSETS[np.argmax(PULSE)] in (-5, -4)


def one_user(offset=0, sf_log=0):
    path = Path(0, (1 + 0j, 0.5j))
    return UserSignal([Transmission(0, True, 0x1234, sf_log, offset, 11, 15)], [(0, [path])])


def test_pilot_bits_are_sent_in_dpcch_symbols_zero_to_five():
    channel = Channel([one_user(offset=3)])
    _, _, dpcch = channel.transmitted(0, 40000)
    for slot in range(15):
        for k in range(6):
            chip = 768 + slot * 2560 + k * 256
            values = set(dpcch[chip:chip + 256])
            assert values == {1 - 2 * PILOT_PATTERN[slot][k]}


def test_decimated_chips_have_the_planned_rms():
    users = [one_user(sf_log=u) for u in range(4)]
    for index, user in enumerate(users):
        user.paths[0][1][0].delay = 7 * index
    channel = Channel(users, noise_rms=5.0, chip_rms=30.0, nco_freq=0x01000000)
    samples = [tuple(int(v) for v in row) for row in channel.wideband(1200)]
    chips = np.array(extract_chips(samples, 0x01000000, 16)[20:], dtype=float)
    rms = math.sqrt(float(np.mean(chips ** 2)))
    assert 27 < rms < 33
    assert np.mean(np.abs(chips) >= 127) < 1e-3
    assert max(abs(v) for row in samples for v in row) < 32767
