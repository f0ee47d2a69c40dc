#!/usr/bin/env python3
"""Reference model self-checks"""

import sys

import numpy as np

from crossing import sample_edge
from params import TAPS
from path import filter_estimate
from refcorr import accumulate, normalize, pack_word
import solver
from solver import dcd


def check_filter_rounding():
    # Sum 0.75 - 0.25j times 1000 + 200j and 0.5 times 1 - 1j, exactly 800.5 and -100.5
    window = np.zeros((TAPS, 2), np.int64)
    coef = np.zeros((TAPS, 2), np.int64)
    window[0], coef[0] = (1000, 200), (12288, -4096)
    window[1], coef[1] = (1, -1), (8192, 0)
    assert filter_estimate(window, coef) == (801, -100), "ties must round up"

    # Saturate I on full-scale taps, and floor Q from about -2 TAPS + 0.5 to -2 TAPS
    window[:] = (2047, -2048)
    coef[:] = (32767, 32767)
    assert filter_estimate(window, coef) == (32767, -2 * TAPS), "saturation or floor"


def check_lag_words():
    # First visit of 100000 - 70000j needs exponent 4
    first = accumulate(None, (100000, -70000), True)
    assert first == (4, 6250, -4375), first
    assert pack_word(first) == (4 << 28) | (6250 << 14) | (-4375 & 0x3FFF)

    # 64000 - 800j plus 1000 - 8j stays at exponent 3
    word = accumulate((3, 8000, -100), (1000, -8), False)
    assert word == (3, 8125, -101), word

    # A sum that cancels returns to exponent 0
    word = accumulate((4, 100, 50), (-1590, -790), False)
    assert word == (0, 10, 10), word

    # One past the mantissa range moves to exponent 1 and floors the Q part
    word = accumulate((0, 8191, -3), (1, 0), False)
    assert word == (1, 4096, -2), word
    word = normalize(-8192, 8191)
    assert word == (0, -8192, 8191), word


def at_rshift_11(check):
    # Pin RSHIFT to the value the hand-worked cases use, whatever TAPS the header sets
    def run():
        saved = solver.RSHIFT
        solver.RSHIFT = 11
        try:
            check()
        finally:
            solver.RSHIFT = saved
    return run


@at_rshift_11
def check_dcd_steps():
    # Run three updates on two coordinates, worked by hand with RSHIFT 11 and no load
    matrix = [[(4096, 0), (1024, 512)],
              [(1024, -512), (2048, 0)]]
    beta = [(800, -16), (0, 0)]
    trace = []
    dh = dcd(matrix, 0, beta, 3, trace)
    steps = [(p, part, sigma, step) for p, part, sigma, step, _ in trace]
    assert steps == [(0, 0, 1, 6), (1, 0, -1, 5), (1, 1, 1, 4)], steps
    assert trace[0][4] == [(-28, -2), (-32, 16)], trace[0][4]
    assert trace[1][4] == [(-12, 6), (0, 16)], trace[1][4]
    assert trace[2][4] == [(-8, -2), (0, 0)], trace[2][4]
    assert dh == [(64, 0), (-32, 16)], dh



@at_rshift_11
def check_dcd_saturation():
    # Keep the step at 2^14 on a diagonal of 1, so that dh saturates on the second update
    trace = []
    dh = dcd([[(1, 0)]], 0, [(8000, 0)], 3, trace)
    steps = [step for _, _, _, step, _ in trace]
    assert steps == [14, 14, 14], steps
    assert dh == [(32767, 0)], dh
    assert trace[-1][4] == [(976, 0)], trace[-1][4]


def check_sample_edges():
    # Event at cycle 100: clk falls at 3,074,025 ps, pclk falls at 3,093,100, P is 3,123,100, and the first clk
    # edge after it starts cycle 108, so the sample edge is 110, 2,060 ps clear of the edge before P
    assert sample_edge(100) == (110, True), sample_edge(100)

    # Event at cycle 139: P at 3,403,100 ps lies 27 ps before the clk edge of cycle 146
    assert sample_edge(139) == (148, False), sample_edge(139)


CHECKS = [
    ("filter rounding and saturation", check_filter_rounding),
    ("lag-word renormalization", check_lag_words),
    ("DCD steps", check_dcd_steps),
    ("DCD step saturation", check_dcd_saturation),
    ("sample edge of an access", check_sample_edges),
]


def main():
    failed = 0
    for name, check in CHECKS:
        try:
            check()
            print(f"{name}: ok")
        except AssertionError as error:
            failed += 1
            print(f"{name}: FAILED {error}")
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
