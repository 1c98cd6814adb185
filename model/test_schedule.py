import subprocess
import sys
from pathlib import Path

import pytest

import schedule
import spinet_model as model

SCRIPT = Path(__file__).resolve().parent / "schedule.py"


def run(*options):
    return subprocess.run([sys.executable, str(SCRIPT), *options], capture_output=True, text=True, timeout=300)


@pytest.fixture(scope="module")
def lanes4():
    phases = schedule.enumerate_lanes(4, model.HASHES, "spec", model.FUSED_WRITE_DELAY)
    return {phase.name: (phase, phase.check()) for phase in phases}


def test_lanes2_schedule_is_clean():
    result = run("--lanes", "2")
    assert result.returncode == 0, result.stdout
    assert "LANES=2 phases take 74304 cycles: PASS" in result.stdout


def test_lanes4_passes_and_streams_are_clean(lanes4):
    for name, (phase, colliding_cycles) in lanes4.items():
        if name != "fused":
            assert not phase.failures, f"{name}: {dict(phase.failures)}"


def test_lanes4_fused_pass_covers_every_word_and_keeps_mirrors_apart(lanes4):
    phase, _ = lanes4["fused"]
    assert "coverage" not in phase.failures
    assert "mirror" not in phase.failures


@pytest.mark.xfail(strict=True, reason="the fused pass at LANES = 4 reads and writes one bank in the same cycle")
def test_lanes4_fused_pass_has_no_collision(lanes4):
    _, colliding_cycles = lanes4["fused"]
    assert colliding_cycles == 0


def test_lanes4_exits_nonzero_and_counts_collisions():
    result = run("--lanes", "4")
    assert result.returncode != 0
    assert "LANES=4 fused:" in result.stdout and "cycles access a resource twice" in result.stdout


BAD_HY = ",".join(str(v % 8) for v in range(32))
BAD_HX = "0,1,2,3,4,5,6,7,1,6,7,4,5,2,3,3"


def test_bad_mirror_hash_fails():
    result = run("--lanes", "2", "--hash", f"y={BAD_HY}")
    assert result.returncode != 0
    assert "FAIL LANES=2 fused mirror: cycle 8 bank4: item 4 (0, 4, 0) and its mirror (0, 28, 0)" in result.stdout


def test_bad_group_hash_fails():
    result = run("--lanes", "2", "--hash", f"x={BAD_HX}")
    assert result.returncode != 0
    assert "FAIL LANES=2 load collision: cycle 3 bank3" in result.stdout
    assert "FAIL LANES=2 x coverage" in result.stdout


@pytest.mark.parametrize("order", ["natural", "repeat"])
def test_bad_line_order_fails(order):
    result = run("--lanes", "2", "--line-order", order)
    assert result.returncode != 0
    assert "FAIL LANES=2 x collision: cycle" in result.stdout
    if order == "repeat":
        assert "FAIL LANES=2 y coverage" in result.stdout


def test_bad_hash_argument_is_refused():
    result = run("--hash", "x=1,2,3")
    assert result.returncode != 0
