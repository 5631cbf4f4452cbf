"""The mutant check must fail, not pass, when it cannot draw, run or prove its mutants."""

import pathlib
import shutil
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


CASES = ROOT / "tests" / "cases" / "mutant_proofs.il"
WRAP = "mutate -mode const0 -module counter_case -cell wrap_compare -port B -portbit 0"
PICK = "mutate -mode const1 -module counter_case -cell pick_select -port Y -portbit 1"
PHASE = "mutate -mode const0 -module counter_case -cell phase_end -port A -portbit 0"
DECADE = "mutate -mode const1 -module decade_case -cell full_compare -port A -portbit 0"
MACRO = "mutate -mode const0 -module macro_case -cell full_compare -port B -portbit 0"


def run_proof(tmp_path, top, *mutations, yosys="yosys"):
    command = [sys.executable, str(SCRIPT), "--work", str(tmp_path / "work"), "--prove", str(CASES), "--top", top,
               "--yosys", yosys]
    for mutation in mutations:
        command += ["--mutation", mutation]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=120)


def verdicts(result):
    return [line.split(": ", 1)[1] for line in result.stdout.splitlines() if line.startswith("mutation ")]


def test_output_change_gives_counterexample(tmp_path):
    result = run_proof(tmp_path, "counter_case", WRAP)
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts(result)[0].startswith(f"{WRAP}: counterexample found (an output differs in cycle 3")
    assert (tmp_path / "work" / "proofs" / "1" / "counterexample.vcd").is_file()


def test_equivalent_mutants_are_proved(tmp_path):
    result = run_proof(tmp_path, "counter_case", PICK, PHASE)
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts(result) == [f"{PICK}: proved equivalent (combinational)",
                                f"{PHASE}: proved equivalent (PDR over the clk registers)"]


def test_unreachable_chain_of_five_cycles_is_proved(tmp_path):
    result = run_proof(tmp_path, "decade_case", DECADE)
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts(result) == [f"{DECADE}: proved equivalent (PDR over the clk registers)"]


def test_difference_behind_a_macro_is_undecided_and_fails(tmp_path):
    result = run_proof(tmp_path, "macro_case", MACRO)
    assert result.returncode == 1
    assert verdicts(result)[0].startswith(f"{MACRO}: undecided")
    assert "MUTANTS FAIL: the proof of mutation 1 is undecided" in result.stdout


def test_missing_prover_fails(tmp_path):
    result = run_proof(tmp_path, "counter_case", WRAP, yosys=str(tmp_path / "no_such_tool"))
    assert result.returncode == 1
    assert "MUTANTS FAIL: cannot run" in result.stdout
    assert "proved equivalent" not in result.stdout


def test_missing_model_checker_fails(tmp_path):
    yosys = tmp_path / "bin" / "yosys"
    yosys.parent.mkdir()
    yosys.symlink_to(shutil.which("yosys"))
    result = run_proof(tmp_path, "counter_case", PHASE, yosys=str(yosys))
    assert result.returncode == 1
    assert verdicts(result)[0].startswith(f"{PHASE}: undecided (cannot run {yosys}-abc")
    assert "MUTANTS FAIL" in result.stdout
