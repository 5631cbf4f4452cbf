"""The mutant check must fail, not pass, when it cannot draw or run its mutants."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "mutants.py"


MODELS = " ".join(str(path.relative_to(ROOT)) for path in sorted((ROOT / "tb" / "models").glob("*.sv")))


def run_check(tmp_path, *extra):
    command = [sys.executable, str(SCRIPT), "--simulator", "false", "--models", MODELS, "--work", str(tmp_path / "work"),
               *extra]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=120)


def test_unknown_run_fails(tmp_path):
    result = run_check(tmp_path, "--runs", "+test=no_such_run")
    assert result.returncode == 1
    assert "MUTANTS FAIL: no bench run" in result.stdout
    assert "MUTANTS PASS" not in result.stdout


def test_failing_draw_tool_fails(tmp_path):
    result = run_check(tmp_path, "--yosys", "false")
    assert result.returncode == 1
    assert "MUTANTS FAIL: false exited with 1" in result.stdout


def test_missing_draw_tool_fails(tmp_path):
    result = run_check(tmp_path, "--yosys", str(tmp_path / "no_such_tool"))
    assert result.returncode == 1
    assert "MUTANTS FAIL: cannot run" in result.stdout


def test_failing_simulator_build_fails(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "MUTANTS FAIL: false exited with 1" in result.stdout
    assert (tmp_path / "work" / "mutated.v").is_file()
