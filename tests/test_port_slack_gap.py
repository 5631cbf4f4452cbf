"""The port slack comparison passes on two matching tables and fails on a missing port, an unparsed line or an empty file."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "port_slack_gap.py"

REFERENCE = """port\tdirection\tcheck\tslack_ps\tpath_end
clk\tin\tsetup\t-\t-
in_data[0]\tin\tsetup\t132.40\tingress.slot[1][0]/D
rep_data[3]\tout\tsetup\t126.20\treport.out_data[3]/CLK
hrdata[8]\tout\tsetup\t411.40\tahb.read_data[8]/CLK
hwdata[19]\tin\tsetup\t575.10\tahb.request_data[19]/D
"""

OTHER = """port\tdirection\tcheck\tslack_ps\tpath_end
clk\tin\tsetup\t-\t-
in_data[0]\tin\tsetup\t130.40\tingress.slot[1][0]/D
rep_data[3]\tout\tsetup\t126.70\treport.out_data[3]/CLK
hrdata[8]\tout\tsetup\t434.00\tahb.read_data[8]/CLK
hwdata[19]\tin\tsetup\t575.10\tahb.request_data[19]/D
"""


def run_gap(tmp_path, reference, other):
    (tmp_path / "reference.tsv").write_text(reference)
    (tmp_path / "other.tsv").write_text(other)
    command = [sys.executable, str(SCRIPT), str(tmp_path / "reference.tsv"), str(tmp_path / "other.tsv")]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_matching_tables_pass(tmp_path):
    result = run_gap(tmp_path, REFERENCE, OTHER)
    assert result.returncode == 0, result.stderr
    assert "4 timed ports, 1 untimed in both" in result.stdout
    assert "largest +22.6 ps at hrdata[8]" in result.stdout
    assert any(line.startswith("byte stream") and line.endswith("-2.0  in_data[0]") for line in result.stdout.splitlines())


def test_missing_port_fails(tmp_path):
    result = run_gap(tmp_path, REFERENCE, OTHER.replace("rep_data[3]\tout\tsetup\t126.70\treport.out_data[3]/CLK\n", ""))
    assert result.returncode != 0
    assert "1 ports in one table only, first rep_data[3]" in result.stderr


def test_unparsed_line_fails(tmp_path):
    result = run_gap(tmp_path, REFERENCE, OTHER.replace("130.40", "130.40 ps"))
    assert result.returncode != 0
    assert "unparsed slack" in result.stderr


def test_cut_line_fails(tmp_path):
    result = run_gap(tmp_path, REFERENCE, OTHER.replace("\tahb.request_data[19]/D", ""))
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_empty_file_fails(tmp_path):
    result = run_gap(tmp_path, REFERENCE, "")
    assert result.returncode != 0
    assert "empty file" in result.stderr


def test_port_timed_in_one_table_fails(tmp_path):
    result = run_gap(tmp_path, REFERENCE, OTHER.replace("hwdata[19]\tin\tsetup\t575.10\tahb.request_data[19]/D", "hwdata[19]\tin\tsetup\t-\t-"))
    assert result.returncode != 0
    assert "timed in one table only" in result.stderr
