# Floorplan check tests
import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
GOOD_DEF = os.path.join(ROOT, "build/flow/4_1_global.def")
GOOD_CHAINS = os.path.join(ROOT, "build/flow/scan_chains_place.txt")
BAD_DIR = os.path.join(ROOT, "build/flow/tests")


def run_check(*arguments):
    command = [sys.executable, os.path.join(ROOT, "flow/check_floorplan.py"), "--def", GOOD_DEF, *arguments]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    return result


@pytest.fixture(scope="module")
def bad_inputs():
    assert os.path.exists(GOOD_DEF), "no placed DEF, flow/ci_place.sh makes it"
    subprocess.run([sys.executable, os.path.join(ROOT, "tests/flow/make_bad_inputs.py"),
                    "--def", GOOD_DEF, "--chains", GOOD_CHAINS, "--out", BAD_DIR],
                   cwd=ROOT, check=True)
    return BAD_DIR


def test_placed_design_passes():
    result = run_check()
    assert result.returncode == 0
    assert " 0 failed" in result.stdout


def test_rotated_macro_fails(bad_inputs):
    result = run_check("--def", os.path.join(bad_inputs, "rotated_macro.def"))
    assert result.returncode == 1
    assert "FAIL macro orientation and place" in result.stdout
    assert "R180" in result.stdout


def test_pin_on_wrong_edge_fails(bad_inputs):
    result = run_check("--def", os.path.join(bad_inputs, "moved_pin.def"))
    assert result.returncode == 1
    assert "FAIL pin sides: call_valid on west, plan east" in result.stdout


def test_pin_one_track_off_fails(bad_inputs):
    result = run_check("--def", os.path.join(bad_inputs, "shifted_pin.def"))
    assert result.returncode == 1
    assert "FAIL pin plan: 1 pins off the plan: rec_data[17] on M4 at (0.042 " in result.stdout


def test_taller_die_fails(bad_inputs):
    result = run_check("--def", os.path.join(bad_inputs, "taller_die.def"))
    assert result.returncode == 1
    assert "FAIL die outline: 270.648 x 170.370 um" in result.stdout


def test_unbalanced_chains_fail(bad_inputs):
    result = run_check("--chains", os.path.join(bad_inputs, "unbalanced_chains.txt"))
    assert result.returncode == 1
    assert "FAIL scan chain balance" in result.stdout


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-v"]))
