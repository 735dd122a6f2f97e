#!/usr/bin/env python3
import os

# single-threaded runs: NumPy's BLAS would otherwise start a thread per core
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import argparse
import sys

import numpy as np

SHIFT = 16777232
X_TAPS = (0, 3)
Y_TAPS = (0, 1, 2, 3)
CODE_NUMBERS = (0, 1, 0x000400, 0x800000, 0x5A5A5A, 0xFFFFFF, 0x123456, 0xABCDEF)


def sequence(initial, taps, length):
    """s(0 .. length-1) with s(i + 25) = xor of s(i + t) over taps, grown in doubling blocks."""
    bits = np.zeros(length, dtype=np.uint8)
    bits[:25] = initial
    filled = 25
    while filled < length:
        # s(i + 25 step) = xor of s(i + t step) for step = 2^k, since p(z)^(2^k) = p(z^(2^k))
        step = 1
        while 25 * step * 2 <= filled:
            step *= 2
        block = min(22 * step, length - filled)
        base = filled - 25 * step
        new = np.zeros(block, dtype=np.uint8)
        for tap in taps:
            new ^= bits[base + tap * step:base + tap * step + block]
        bits[filled:filled + block] = new
        filled += block
    return bits


def plain(initial, taps, length):
    bits = list(initial)
    for i in range(length - 25):
        value = 0
        for tap in taps:
            value ^= bits[i + tap]
        bits.append(value)
    return np.array(bits, dtype=np.uint8)


def main():
    parser = argparse.ArgumentParser(description="c2 from the plan's masks against c1 shifted by 16777232 chips, "
                                                 "over whole sequences; exits 1 on any difference")
    parser.add_argument("--span", type=int, default=2 * 38400, help="chips compared from chip 0")
    parser.add_argument("--shift", type=int, default=SHIFT, help="shift to test (others must fail)")
    args = parser.parse_args()

    length = args.shift + args.span + 1
    y_load = np.ones(25, dtype=np.uint8)
    y = sequence(y_load, Y_TAPS, length)
    if not (y[:10000] == plain(y_load, Y_TAPS, 10000)).all():
        print("FAIL: the block generator differs from the recurrence (y)")
        return 1
    y_mask = y[4:4 + args.span] ^ y[6:6 + args.span] ^ y[17:17 + args.span]
    y_ok = np.array_equal(np.packbits(y_mask), np.packbits(y[args.shift:args.shift + args.span]))
    print(f"y: mask (4, 6, 17) {'equals' if y_ok else 'differs from'} y shifted by {args.shift}")

    failed = not y_ok
    for code_number in CODE_NUMBERS:
        x_load = np.array([(code_number >> i) & 1 for i in range(24)] + [1], dtype=np.uint8)
        x = sequence(x_load, X_TAPS, length)
        if not (x[:10000] == plain(x_load, X_TAPS, 10000)).all():
            print("FAIL: the block generator differs from the recurrence (x)")
            return 1
        x_mask = x[4:4 + args.span] ^ x[7:7 + args.span] ^ x[18:18 + args.span]
        c2 = x_mask ^ y_mask
        c1_shifted = x[args.shift:args.shift + args.span] ^ y[args.shift:args.shift + args.span]
        same = np.array_equal(np.packbits(c2), np.packbits(c1_shifted))
        differ = int(np.count_nonzero(c2 != c1_shifted))
        print(f"code {code_number:06x}: c2 {'equals' if same else 'differs from'} c1 shifted by {args.shift} "
              f"over {args.span} chips ({differ} chips differ)")
        failed |= not same

    print("LONG CODE CHECK FAIL" if failed else "LONG CODE CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
