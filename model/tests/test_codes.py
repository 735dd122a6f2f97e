import numpy as np
import pytest

from jiujiang_model import (ASSIGN, REG_USER_BASE, REG_WRITE, Event, bit_value, long_code, ovsf_dpdch,
                            run_segment)

C2_SHIFT = 16777232
CODE_NUMBERS = (0, 1, 0x5A5A5A, 0xFFFFFF, 0x123456)


def sequences(code_number, length):
    x = [(code_number >> i) & 1 for i in range(24)] + [1]
    y = [1] * 25
    for i in range(length + 25):
        x.append(x[i + 3] ^ x[i])
        y.append(y[i + 3] ^ y[i + 2] ^ y[i + 1] ^ y[i])
    c1 = [x[i] ^ y[i] for i in range(length)]
    c2 = [x[i + 4] ^ x[i + 7] ^ x[i + 18] ^ y[i + 4] ^ y[i + 6] ^ y[i + 17] for i in range(length)]
    return c1, c2


@pytest.mark.parametrize("code_number", CODE_NUMBERS)
def test_long_code_matches_definition(code_number):
    length = 3000
    c1, c2 = sequences(code_number, length)
    bits = long_code(code_number, length)
    for i, (sr, si) in enumerate(bits):
        assert sr == c1[i]
        # C(i) = c1(i) (1 + j (-1)^i c2(2 floor(i / 2)))
        assert bit_value(si) == bit_value(c1[i]) * (-1) ** i * bit_value(c2[2 * (i // 2)])


def transition(taps):
    """Matrix A with state(i + 1) = A state(i) over GF(2), state(i) = s(i) .. s(i + 24)."""
    matrix = np.zeros((25, 25), dtype=np.int64)
    for row in range(24):
        matrix[row, row + 1] = 1
    for tap in taps:
        matrix[24, tap] = 1
    return matrix


def power(matrix, exponent):
    result = np.eye(len(matrix), dtype=np.int64)
    while exponent:
        if exponent & 1:
            result = result @ matrix % 2
        matrix = matrix @ matrix % 2
        exponent >>= 1
    return result


@pytest.mark.parametrize("taps, mask", [((0, 3), (4, 7, 18)), ((0, 1, 2, 3), (4, 6, 17))])
def test_c2_masks_are_the_shift(taps, mask):
    # row 0 of A^K gives s(i + K) from the state at i, for every i and every load
    row = power(transition(taps), C2_SHIFT)[0]
    expected = np.zeros(25, dtype=np.int64)
    expected[list(mask)] = 1
    assert (row == expected).all()
    assert not (power(transition(taps), C2_SHIFT - 1)[0] == expected).all()


@pytest.mark.parametrize("code_number", CODE_NUMBERS[:3])
def test_c2_is_c1_shifted_on_a_short_span(code_number):
    span = 512
    x_jump = power(transition((0, 3)), C2_SHIFT)
    y_jump = power(transition((0, 1, 2, 3)), C2_SHIFT)
    x = np.array([(code_number >> i) & 1 for i in range(24)] + [1])
    y = np.ones(25, dtype=np.int64)
    x = x_jump @ x % 2
    y = y_jump @ y % 2
    shifted = []
    for _ in range(span):
        shifted.append(int(x[0] ^ y[0]))
        x = np.append(x[1:], x[0] ^ x[3])
        y = np.append(y[1:], y[0] ^ y[1] ^ y[2] ^ y[3])
    _, c2 = sequences(code_number, span)
    assert shifted == c2


def ovsf(sf, index):
    code = [1]
    for level in reversed(range(int(np.log2(sf)))):
        branch = (index >> level) & 1
        code = code + code if branch == 0 else code + [-c for c in code]
    return code


def test_ovsf_codes():
    assert ovsf(4, 1) == [1, 1, -1, -1]
    assert ovsf(8, 3) == [1, 1, -1, -1, -1, -1, 1, 1]
    for sf in (4, 8, 16, 32, 64, 128, 256):
        code = ovsf(sf, sf // 4)
        assert [ovsf_dpdch(m) for m in range(sf)] == code
        assert sum(code) == 0
        assert ovsf(256, 0) == [1] * 256
        # orthogonal to the DPCCH code over any symbol
        assert sum(c * d for c, d in zip(code * (256 // sf), ovsf(256, 0))) == 0


def test_generator_writes_the_code_window():
    codes = (0x0ABCDE, 0x000001, 0xFFFFFF, 0x13579B)
    offsets = (0, 1, 0, 2)
    events = []
    for user, (code, offset) in enumerate(zip(codes, offsets)):
        base = REG_USER_BASE + 8 * user
        events += [Event(None, REG_WRITE, base, 0, code), Event(None, REG_WRITE, base + 1, 0, 1 | (offset << 8)),
                   Event(None, REG_WRITE, base + 4, 0, 1)]
    periods = 700
    result = run_segment([(0, 0, 0, 0)] * 8 * periods, events, periods=periods)
    receiver = result.receiver
    newest = periods - 1 - 8
    for user, (code, offset) in enumerate(zip(codes, offsets)):
        bits = long_code(code, periods)
        for n in range(newest - 500, newest + 1):
            m = n - 256 * offset
            if m < 0:
                continue
            assert receiver.code_window.code(user, n) == (bit_value(bits[m][0]), bit_value(bits[m][1]))
