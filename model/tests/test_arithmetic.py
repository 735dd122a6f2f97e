import math

import pytest

from jiujiang_model import (NCO_COS, NCO_SIN, FIR_TAPS, PULSE_TAPS, add_back_dpcch, add_back_dpdch, descramble,
                            extract_chips, mix, pack_word, respread, rsh, sat)


@pytest.mark.parametrize("value, shift, expected", [
    (5, 0, 5), (-5, 0, -5), (5, 1, 3), (4, 1, 2), (-5, 1, -2), (-6, 1, -3), (-7, 2, -2),
    (-6, 2, -1), (6, 2, 2), (127 * 128 + 63, 7, 127), (127 * 128 + 64, 7, 128), (-64, 7, 0), (-65, 7, -1),
])
def test_rsh_rounds_half_up(value, shift, expected):
    assert rsh(value, shift) == expected
    if shift:
        assert rsh(value, shift) == math.floor(value / 2 ** shift + 0.5)


@pytest.mark.parametrize("value, bits, expected", [
    (127, 8, 127), (128, 8, 127), (-128, 8, -128), (-129, 8, -128), (0, 8, 0),
    (511, 10, 511), (512, 10, 511), (-513, 10, -512), (40000, 16, 32767), (-40000, 16, -32768),
])
def test_sat_clamps(value, bits, expected):
    assert sat(value, bits) == expected


def test_nco_table():
    assert (NCO_COS[0], NCO_SIN[0]) == (127, 0)
    assert (NCO_COS[16], NCO_SIN[16]) == (0, 127)
    assert (NCO_COS[32], NCO_SIN[32]) == (-127, 0)
    assert (NCO_COS[48], NCO_SIN[48]) == (0, -127)
    assert (NCO_COS[8], NCO_SIN[8]) == (90, 90)
    for k in range(64):
        for value in (127 * math.cos(2 * math.pi * k / 64), 127 * math.sin(2 * math.pi * k / 64)):
            # no entry may sit near a rounding edge, or the table would depend on the libm
            fraction = value + 0.5 - math.floor(value + 0.5)
            assert 1e-6 < fraction < 1 - 1e-6 or abs(value - round(value)) < 1e-9


def test_mixer_rotates_backwards():
    for k in range(64):
        phase = k << 26
        amplitude = 20000
        for theta in (0.3, 1.9, -2.5):
            wi = round(amplitude * math.cos(theta))
            wq = round(amplitude * math.sin(theta))
            mi, mq = mix(wi, wq, phase)
            want = complex(wi, wq) * complex(NCO_COS[k], -NCO_SIN[k]) / 128
            assert abs(mi - want.real) <= 0.5 and abs(mq - want.imag) <= 0.5
            assert abs(abs(complex(mi, mq)) - amplitude * 127 / 128) < 200


def test_filter_taps():
    assert sum(FIR_TAPS) == 1024
    assert list(FIR_TAPS) == list(reversed(FIR_TAPS))
    assert PULSE_TAPS[0] == 64 and len(PULSE_TAPS) == 9


def test_extractor_dc_and_shift():
    samples = [(2048, -1024, 0, 4096)] * 64
    chips = extract_chips(samples, 0, 16)
    word0, word1 = chips[4]
    assert word0 == (32, -16, 32, -16)
    assert word1 == (0, 64, 0, 64)
    assert extract_chips(samples, 0, 14)[4][1] == (0, 127, 0, 127)


def test_extractor_sample_order():
    # an impulse that the decimator centres on output 8k + 3 (on time) and not on 8k + 7
    samples = [(0, 0, 0, 0)] * 80
    samples[8 * 5 + 3 - 7] = (3000, 0, 0, -3000)
    word0, word1 = extract_chips(samples, 0, 14)[5]
    assert word0[0] == rsh(265 * rsh(3000 * 127, 7), 14) == 48
    assert word0[2] == rsh(9 * rsh(3000 * 127, 7), 14) == 2
    assert word1[1] == -word0[0]
    assert pack_word(word0) == ((word0[0] & 255) << 24) | ((word0[1] & 255) << 16) | ((word0[2] & 255) << 8) \
        | (word0[3] & 255)


def test_descramble_and_respread_are_complex_products():
    for sr in (1, -1):
        for si in (1, -1):
            assert descramble((37, -90), (sr, si)) == (37 * sr + -90 * si, -90 * sr - 37 * si)
            want = complex(37, -90) * complex(sr, -si)
            assert descramble((37, -90), (sr, si)) == (want.real, want.imag)
            for a in (1, -1):
                for b in (1, -1):
                    want = complex(29 * a, 21 * b) * complex(sr, si)
                    assert respread(a, b, (sr, si), 29, 21) == (want.real, want.imag)


def test_add_back_is_the_own_path_term():
    # c j E w_c / 16 for DPCCH and d E w_d / 16 for DPDCH, each component rounded
    assert add_back_dpdch((0, 0), -1, (32, -16), 21) == (-42, 21)
    assert add_back_dpcch((0, 0), 1, (32, -16), 21) == (21, 42)
    assert add_back_dpdch((500, -500), 1, (127, -128), 255) == (511, -512)
