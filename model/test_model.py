#!/usr/bin/env python3
"""Reference model self-checks"""

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

from canceller import STATUS, VERSION, Canceller, range_outcome
from crossing import sample_edge
from params import PATHS, TAPS
from path import filter_estimate
from range_flags import RangeFlags, out_of_range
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


def check_range_values():
    # Bits 13 and 12 differ from 4096 up and below -4096, clamped values included
    for value, expected in ((4095, False), (4096, True), (-4096, False), (-4097, True), (8191, True), (-8192, True),
                            (0, False), (-1, False)):
        assert out_of_range(value) == expected, f"{value} gives {out_of_range(value)}"

    # 2047 less estimates of -2048 and 0 is 4095, and one step more is 4096
    def point(i, q):
        return (i, i), (q, q)

    assert range_outcome((2047, 0), [point(-2048, 0), point(0, 0)]) is False
    assert range_outcome((2047, 0), [point(-2048, 0), point(-1, 0)]) is True
    assert range_outcome((-2048, -2048), [point(0, 1024), point(0, 1025)]) is True, "-4097 in Q"
    assert range_outcome((2047, 2047), [point(-32768, 0), point(-32768, 0)]) is True, "clamp"

    # A span that reaches past 4095 from below leaves the flag open, one wholly past it sets it
    assert range_outcome((0, 0), [((-4000, 0), (0, 0)), point(0, 0)]) is False
    assert range_outcome((0, 0), [((-4200, 0), (0, 0)), point(0, 0)]) is None
    assert range_outcome((0, 0), [((-8000, -4200), (0, 0)), point(0, 0)]) is True
    assert range_outcome((0, 0), [None, point(0, 0)]) is None


def check_range_timing():
    # Output loaded at edge 103 is seen by an access at edge 104, not 103
    flags = RangeFlags()
    flags.load(103, 0, True)
    assert flags.seen(103) == [0, 0] and flags.seen(104) == [1, 0], flags.seen(104)

    # A held value loads once, so a clear sticks
    flags.clear(110, 1)
    assert flags.seen(111) == [0, 0] and flags.seen(500) == [0, 0]

    # A set at the clearing edge wins, one an edge before does not
    flags.load(119, 1, True)
    flags.load(120, 0, True)
    flags.clear(120, 3)
    assert flags.seen(121) == [1, 0], flags.seen(121)

    # An open load leaves a clear flag open and a set one set
    flags.load(130, 0, None)
    flags.load(130, 1, None)
    assert flags.seen(131) == [1, None], flags.seen(131)


def status_after(release, outputs, accesses):
    """STATUS reads of a model that loads outputs (cycle, branch, est_i, est_q against rx 2047 - 2048j) and runs
    accesses (edge, data to write or None to read)."""
    model = Canceller(release=release)
    idle = ((0, 0), (0, 0), False, True, ((0, 0), (0, 0)), 0)
    reads = []
    for cycle, branch, est_i, est_q in outputs:
        slots = {key: idle for key in PATHS}
        slots[(0, branch)] = ((est_i, est_q), (0, 0), True, True, ((est_i, est_i), (est_q, est_q)), 0)
        model._flag_ranges(cycle, ((2047, -2048), (2047, -2048)), slots, False)
    for edge, data in accesses:
        if data is None:
            okay, value = model.apb_read(edge, STATUS)
            reads.append(value >> 7 & 3 if okay else None)
        else:
            model.apb_write(edge, STATUS, data)
    return reads, model.apb_read(0, VERSION)[1]


def check_range_registers():
    # 4095 at cycle 100, 4096 at 106 (edge 109), -4097 in Q at 112 (edge 115), clamp at 190 (edge 193) and 197
    outputs = [(100, 0, -2048, 0), (106, 0, -2049, 0), (112, 1, 0, 2049), (190, 0, -32768, 0), (197, 1, -32768, 0)]
    accesses = [(109, None), (110, None), (116, None), (150, 0x180), (151, None), (193, 0x80), (200, 0x100),
                (201, None), (210, 0x183), (211, None)]
    reads, version = status_after("2.1", outputs, accesses)
    assert version == 0x0000_0201, hex(version)
    assert reads == [0, 1, 3, 0, 3, 0], reads

    # Release 2.0 has no flags
    reads, version = status_after("2.0", outputs, accesses)
    assert version == 0x0000_0200, hex(version)
    assert reads == [0, 0, 0, 0, 0, 0], reads


def generate(release, folder):
    """Run the case generator into folder, failing on any error it reports."""
    print(f"  generating release {release} cases", flush=True)
    result = subprocess.run([sys.executable, "gen_cases.py", "--release", release, "--out", str(folder)],
                            cwd=Path(__file__).resolve().parent, env={**os.environ, "OMP_NUM_THREADS": "1"},
                            capture_output=True, text=True)
    assert result.returncode == 0, f"gen_cases.py exit {result.returncode}: {result.stderr.strip()[-400:]}"


def case_files(folder):
    files = sorted(path.relative_to(folder) for path in folder.glob("*/*") if path.is_file())
    assert files, f"no case files in {folder}"
    return files


def event_fields(line):
    word = int(line, 16)
    return word >> 64, word >> 56 & 0xFF, word >> 44 & 0xFFF, word & 0xFFFFFFFF


def check_cases_2_0():
    # Generated at release 2.0, the cases equal the committed ones byte for byte
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        generate("2.0", folder)
        committed = case_files(COMMITTED)
        assert case_files(folder) == committed, "the generated case files differ from the committed list"
        for name in committed:
            assert (folder / name).read_bytes() == (COMMITTED / name).read_bytes(), f"{name} differs"


def check_cases_2_1():
    # Generated at release 2.1, only VERSION reads and STATUS masks and flags differ from the committed cases
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        generate("2.1", folder)
        committed = case_files(COMMITTED)
        assert case_files(folder) == committed, "the generated case files differ from the committed list"
        changes = {"VERSION": 0, "mask": 0, "flags set": 0}
        for name in committed:
            old = (COMMITTED / name).read_text().splitlines()
            new = (folder / name).read_text().splitlines()
            if name.name != "events.mem":
                assert old == new, f"{name} differs"
                continue
            assert old[0] == new[0] and len(old) == len(new), f"{name}: header or length differs"
            for number, (before, after) in enumerate(zip(old[1:], new[1:]), 2):
                cycle, kind, address, data = event_fields(before)
                fields = event_fields(after)
                assert fields[:3] == (cycle, kind, address), f"{name} line {number}: {before} against {after}"
                where = f"{name} line {number}"
                if kind == 3 and address == VERSION:
                    assert (data, fields[3]) == (0x0000_0200, 0x0000_0201), f"{where}: VERSION {fields[3]:#x}"
                    changes["VERSION"] += 1
                elif kind == 8 and address == STATUS and data == 0x1F:
                    assert fields[3] == 0x19F, f"{where}: STATUS mask {fields[3]:#x}"
                    changes["mask"] += 1
                elif kind == 7:
                    assert (data ^ fields[3]) & ~0x180 == 0, f"{where}: STATUS {data:#x} against {fields[3]:#x}"
                    changes["flags set"] += fields[3] & 0x180 != 0
                else:
                    assert before == after, f"{where}: {before} against {after}"
        print(f"  changed: {changes['VERSION']} VERSION reads, {changes['mask']} STATUS masks, "
              f"{changes['flags set']} STATUS reads with a flag set", flush=True)
        assert changes["VERSION"] and changes["mask"] and changes["flags set"], f"too few changes: {changes}"


def check_cases_3_0():
    # Generated at release 3.0, only VERSION reads differ from the release 2.1 cases
    with tempfile.TemporaryDirectory() as scratch:
        before_folder = Path(scratch) / "2.1"
        after_folder = Path(scratch) / "3.0"
        generate("2.1", before_folder)
        generate("3.0", after_folder)
        files = case_files(before_folder)
        assert case_files(after_folder) == files, "the release 3.0 case files differ from the release 2.1 list"
        versions = 0
        for name in files:
            old = (before_folder / name).read_text().splitlines()
            new = (after_folder / name).read_text().splitlines()
            assert len(old) == len(new), f"{name}: length differs"
            for number, (before, after) in enumerate(zip(old, new), 1):
                if before == after:
                    continue
                where = f"{name} line {number}"
                assert name.name == "events.mem" and number > 1, f"{where}: {before} against {after}"
                cycle, kind, address, data = event_fields(before)
                fields = event_fields(after)
                assert fields[:3] == (cycle, kind, address) and kind == 3 and address == VERSION, \
                    f"{where}: {before} against {after}"
                assert (data, fields[3]) == (0x0000_0201, 0x0000_0300), f"{where}: VERSION {fields[3]:#x}"
                versions += 1
        print(f"  changed: {versions} VERSION reads", flush=True)
        assert versions, "no VERSION read changed"


CHECKS = [
    ("filter rounding and saturation", check_filter_rounding),
    ("lag-word renormalization", check_lag_words),
    ("DCD steps", check_dcd_steps),
    ("DCD step saturation", check_dcd_saturation),
    ("sample edge of an access", check_sample_edges),
    ("range flag values", check_range_values),
    ("range flag timing", check_range_timing),
    ("range flags in STATUS", check_range_registers),
    ("release 2.0 cases", check_cases_2_0),
    ("release 2.1 cases", check_cases_2_1),
    ("release 3.0 cases", check_cases_3_0),
]

COMMITTED = Path(__file__).resolve().parent.parent / "tests" / "cases"


def main():
    global COMMITTED
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, default=COMMITTED, help="committed cases (default: tests/cases)")
    COMMITTED = parser.parse_args().cases.resolve()

    failed = 0
    for name, check in CHECKS:
        print(f"{name}: running", flush=True)
        try:
            check()
            print(f"{name}: ok", flush=True)
        except Exception as error:
            failed += 1
            print(f"{name}: FAILED {type(error).__name__}: {error}", flush=True)
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
