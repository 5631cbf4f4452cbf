"""The hold margin comparison passes on matching readings and fails on a gap, a cut file or an unparsed line."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "hold_margin.py"
CASES = ROOT / "tests" / "cases" / "hold_margin"


def run_check(flow="flow.tsv", flat="flat.tsv", signoff="signoff.tsv", margin="5"):
    command = [sys.executable, str(SCRIPT), "--margin-ps", margin,
               "--mode", "func", str(CASES / flow), str(CASES / flat), str(CASES / signoff)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_gap_within_margin_passes():
    result = run_check()
    assert result.returncode == 0, result.stdout
    assert "worst +4.00 ps at a_reg/D" in result.stdout
    assert "HOLD MARGIN PASS" in result.stdout


def test_gap_beyond_margin_fails():
    result = run_check(signoff="signoff_optimistic.tsv")
    assert result.returncode == 1
    assert "worst +11.00 ps at c_reg/SI" in result.stdout
    assert "HOLD MARGIN FAIL" in result.stdout


def test_cut_facts_fail():
    result = run_check(signoff="signoff_cut.tsv")
    assert result.returncode == 1
    assert "the facts end early" in result.stdout


def test_unparsed_slack_fails():
    result = run_check(flow="flow_unparsed.tsv")
    assert result.returncode == 1
    assert "unparsed slack" in result.stdout


def test_missing_file_fails():
    result = run_check(flat="no_such_file.tsv")
    assert result.returncode == 1
    assert "missing file" in result.stdout
