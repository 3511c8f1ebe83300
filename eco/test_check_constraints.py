import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("check_constraints.py")

BASE = """create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
set_max_transition 1.2 [current_design]
set_load 0.010 [all_outputs]
"""

REVISION = BASE.replace("-hold 0.04", "-hold 0.06").replace("transition 1.2", "transition 0.8")


def run(tmp_path, revision):
    (tmp_path / "base.sdc").write_text(BASE)
    (tmp_path / "revision.sdc").write_text(revision)
    return subprocess.run([sys.executable, str(SCRIPT), "--base", str(tmp_path / "base.sdc"),
                           "--revision", str(tmp_path / "revision.sdc")], capture_output=True, text=True)


def test_the_revision_passes(tmp_path):
    result = run(tmp_path, REVISION)
    assert result.returncode == 0, result.stdout
    assert "constraints: pass" in result.stdout


def test_the_base_uncertainty_fails(tmp_path):
    result = run(tmp_path, REVISION.replace("-hold 0.06", "-hold 0.04"))
    assert result.returncode == 1
    assert "0.04 where the revision sets 0.06" in result.stdout


def test_a_looser_transition_fails(tmp_path):
    result = run(tmp_path, REVISION.replace("transition 0.8", "transition 1.0"))
    assert result.returncode == 1


def test_another_change_fails(tmp_path):
    result = run(tmp_path, REVISION.replace("-period 8.0", "-period 9.0"))
    assert result.returncode == 1
    assert "differs from" in result.stdout


def test_a_missing_line_fails(tmp_path):
    result = run(tmp_path, REVISION.replace("set_load 0.010 [all_outputs]\n", ""))
    assert result.returncode == 1
