"""The SPEF comparison reads the ratios of two small files and fails on an unparsed line, a missing file or no net."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "spef_compare.py"

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "top"
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM

*NAME_MAP
*1 a
*2 b
*3 u1

*PORTS
*1 I
"""


def net(name, total, grounded, coupling, resistance):
    return f"""
*D_NET {name} {total}
*CONN
*P {name} I
*I *3:A I *D INVx1
*CAP
1 {name}:1 {grounded}
2 {name}:1 *2:1 {coupling}
*RES
1 {name} {name}:1 {resistance}
*END
"""


def write(tmp_path, file, text):
    path = tmp_path / file
    path.write_text(text)
    return str(path)


def compare(tmp_path, first, second):
    command = [sys.executable, str(SCRIPT), write(tmp_path, "first.spef", first), write(tmp_path, "second.spef", second)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_equal_files_differ_nowhere(tmp_path):
    text = HEADER + net("*1", 0.003, 0.002, 0.001, 40.0) + net("*2", 0.001, 0.001, 0.0, 10.0)
    result = compare(tmp_path, text, text)
    assert result.returncode == 0, result.stderr
    assert "nets: 2 in the first, 2 in the second, 2 in both" in result.stdout
    rows = {line[:22].strip(): line.split()[-5:] for line in result.stdout.splitlines()[2:]}
    assert rows["total capacitance"] == ["2", "1.0000", "1.0000", "1.0000", "0"]
    assert rows["coupling capacitance"] == ["1", "1.0000", "1.0000", "1.0000", "0"]


def test_ratios_and_names(tmp_path):
    first = HEADER + net("*1", 0.004, 0.002, 0.002, 40.0)
    second = HEADER + net("*1", 0.003, 0.001, 0.002, 44.0) + net("*2", 0.001, 0.001, 0.0, 10.0)
    result = compare(tmp_path, first, second)
    assert result.returncode == 0, result.stderr
    assert "only in the second: 1 (b)" in result.stdout
    rows = {line[:22].strip(): line.split()[-5:] for line in result.stdout.splitlines()[3:]}
    assert rows["total capacitance"] == ["1", "0.7500", "0.7500", "0.7500", "1"]
    assert rows["grounded capacitance"] == ["1", "0.5000", "0.5000", "0.5000", "1"]
    assert rows["resistance"] == ["1", "1.1000", "1.1000", "1.1000", "1"]


def test_unparsed_line_fails(tmp_path):
    good = HEADER + net("*1", 0.003, 0.002, 0.001, 40.0)
    bad = good.replace("1 *1 *1:1 40.0", "1 *1 *1:1 forty")
    result = compare(tmp_path, good, bad)
    assert result.returncode == 1
    assert "unparsed resistance line" in result.stderr


def test_missing_end_fails(tmp_path):
    good = HEADER + net("*1", 0.003, 0.002, 0.001, 40.0)
    result = compare(tmp_path, good, good.rsplit("*END", 1)[0])
    assert result.returncode == 1
    assert "no *END" in result.stderr


def test_missing_file_and_no_common_net_fail(tmp_path):
    good = HEADER + net("*1", 0.003, 0.002, 0.001, 40.0)
    command = [sys.executable, str(SCRIPT), write(tmp_path, "first.spef", good), str(tmp_path / "absent.spef")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    other = HEADER + net("*2", 0.003, 0.002, 0.001, 40.0)
    result = compare(tmp_path, good, other)
    assert result.returncode == 1
    assert "no net in both files" in result.stderr
