import pathlib
import subprocess
import sys

import pytest

MODEL = pathlib.Path(__file__).resolve().parent.parent
CASES = MODEL.parent / "tests" / "cases"
NAMES = ["workload", "sf256_delays", "enable_late", "commit", "ready", "jitter", "reset_clk", "reassign", "settle"]
WIDTHS = {"meta.hex": 8, "wb.hex": 16, "events.hex": 24, "syms.hex": 14, "srch.hex": 10}


def lines(name, file):
    text = (CASES / name / file).read_text().splitlines()
    assert all(len(line) == WIDTHS[file] for line in text), f"{name}/{file} has a line of the wrong width"
    return [int(line, 16) for line in text]


@pytest.mark.parametrize("name", NAMES)
def test_case_files_agree_with_meta(name):
    meta = lines(name, "meta.hex")
    assert len(meta) == 8
    assert meta[0] == len(lines(name, "wb.hex"))
    assert meta[1] == len(lines(name, "events.hex"))
    assert meta[2] == len(lines(name, "syms.hex"))
    assert meta[3] == len(lines(name, "srch.hex"))
    assert 12 <= meta[4] <= 20
    assert meta[0] <= 1 << 18 and meta[1] <= 4096 and meta[2] <= 1 << 16 and meta[3] <= 1 << 16

    events = lines(name, "events.hex")
    kinds = [(event >> 56) & 0xFF for event in events]
    assert kinds[-1] == 0x04
    segment_periods = []
    for event, kind in zip(events, kinds):
        period = event >> 64
        if kind == 0x05:
            segment_periods = []
            continue
        if period != 0xFFFFFFFF:
            assert not segment_periods or period >= segment_periods[-1]
            segment_periods.append(period)


def test_generator_reproduces_the_committed_cases():
    run = subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), "--check"], capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "CHECK PASS" in run.stdout
