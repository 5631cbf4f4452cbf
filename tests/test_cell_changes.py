"""The cell comparison passes on two layouts with the same cells and fails on an added, removed, resized or moved
cell, and on a component line that it cannot read."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "cell_changes.py"

CELLS = [
    "    - spare_south_05_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 149472 38610 ) FS ;",
    "    - ahb.u_revision.bits\\[0\\].high.tie TIEHIx1_ASAP7_75t_L + PLACED ( 166644 149310 ) S ;",
    "    - report.fifo.sram.sram fakeram_256x64 + FIXED ( 157950 2160 ) N ;",
    "    - FILLER_0_100 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 7560 2160 ) N ;",
]


def layout(lines):
    return "\n".join(["VERSION 5.8 ;", f"COMPONENTS {len(lines)} ;", *lines, "END COMPONENTS", "END DESIGN", ""])


def compare(tmp_path, final_lines):
    (tmp_path / "start.def").write_text(layout(CELLS))
    (tmp_path / "final.def").write_text(layout(final_lines))
    command = [sys.executable, str(SCRIPT), str(tmp_path / "start.def"), str(tmp_path / "final.def")]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_same_cells_pass(tmp_path):
    result = compare(tmp_path, CELLS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CELL CHANGES PASS" in result.stdout


def test_moved_cell_fails(tmp_path):
    result = compare(tmp_path, [CELLS[0].replace("149472", "149526"), *CELLS[1:]])
    assert result.returncode == 1
    assert "cells moved: 1 (spare_south_05_nand2_1)" in result.stdout


def test_resized_cell_fails(tmp_path):
    result = compare(tmp_path, [CELLS[0].replace("NAND2x1", "NAND2x2"), *CELLS[1:]])
    assert result.returncode == 1
    assert "cells resized: 1" in result.stdout


def test_added_and_removed_cells_fail(tmp_path):
    added = "    - rebuffer1 BUFx2_ASAP7_75t_L + PLACED ( 1000 2160 ) N ;"
    result = compare(tmp_path, [*CELLS[1:], added])
    assert result.returncode == 1
    assert "cells added: 1 (rebuffer1)" in result.stdout
    assert "cells removed: 1 (spare_south_05_nand2_1)" in result.stdout


def test_unread_line_fails(tmp_path):
    result = compare(tmp_path, [*CELLS[:3], "    - broken_line"])
    assert result.returncode != 0
    assert "unread component line" in result.stderr
