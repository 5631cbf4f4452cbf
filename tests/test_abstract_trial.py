import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "abstract_trial"
LEF = CASES / "rxe.lef"
NETLIST = CASES / "rxe.v"


def make(target, trial, lef=LEF):
    result = subprocess.run(
        ["make", "--no-print-directory", target, f"TRIAL={trial}", f"TRIAL_LEF={lef}", f"TRIAL_BLOCK_NETLIST={NETLIST}"],
        cwd=ROOT, capture_output=True, text=True, timeout=600,
    )
    return result.returncode, result.stdout + result.stderr


def trial_with_lef(tmp_path, edit):
    lef = tmp_path / "rxe.lef"
    text = LEF.read_text()
    edited = edit(text)
    assert edited != text
    lef.write_text(edited)
    return make("abstract-trial", tmp_path / "trial", lef)


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    trial = tmp_path_factory.mktemp("routed")
    code, output = make("abstract-trial", trial)
    assert code == 0, output
    return trial, output


def check_with_layout(tmp_path, routed, edit_layout=None, report=None):
    source, _ = routed
    trial = tmp_path / "trial"
    trial.mkdir()
    layout = (source / "rxe_trial.def").read_text()
    if edit_layout:
        edited = edit_layout(layout)
        assert edited != layout
        layout = edited
    (trial / "rxe_trial.def").write_text(layout)
    if report is None:
        shutil.copyfile(source / "rxe_trial_drc.rpt", trial / "rxe_trial_drc.rpt")
    else:
        (trial / "rxe_trial_drc.rpt").write_text(report)
    return make("abstract-trial-check", trial)


def test_small_block_routes_and_reaches_its_supplies(routed):
    _, output = routed
    assert "trial: 11 of 11 signal nets routed from port to block pin" in output
    assert re.search(r"trial: VDD pin shapes reached 2 of 2, by [1-9]", output)
    assert re.search(r"trial: VSS pin shapes reached 2 of 2, by [1-9]", output)
    assert "abstract trial: passes" in output


def test_abstract_without_a_pin_fails(tmp_path):
    code, output = trial_with_lef(tmp_path, lambda text: re.sub(r"  PIN in_valid\n.*?  END in_valid\n", "", text, flags=re.S))
    assert code != 0
    assert "FAULT: net in_valid has 1 top ports and 0 block pins" in output


def test_abstract_with_a_pin_of_no_port_fails(tmp_path):
    spare = "  PIN spare\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n" \
            "        RECT  0 20.004 0.084 20.028 ;\n    END\n  END spare\n  PIN VDD\n"
    code, output = trial_with_lef(tmp_path, lambda text: text.replace("  PIN VDD\n", spare))
    assert code != 0
    assert "FAULT: block pin spare has no net" in output


def test_supply_pin_off_the_grid_fails(tmp_path):
    strap = "        RECT  10 2.15 11.2 32.41 ;\n"
    code, output = trial_with_lef(tmp_path, lambda text: text.replace(
        "      LAYER M9 ;\n" + strap, "      LAYER M8 ;\n" + strap + "      LAYER M9 ;\n"))
    assert code != 0
    assert "FAULT: VDD pin shape on M8 at (27.280, 19.430) to (28.480, 49.690) takes no via from the top grid" in output


def test_net_without_wire_fails(tmp_path, routed):
    def unroute(layout):
        return re.sub(r"(- clk \( PIN clk \) \( block clk \) \+ USE SIGNAL)\n\s+\+ ROUTED[^;]*;", r"\1 ;", layout)
    code, output = check_with_layout(tmp_path, routed, unroute)
    assert code != 0
    assert "FAULT: net clk has no wire" in output


def test_wire_in_two_pieces_fails(tmp_path, routed):
    def add_piece(layout):
        return re.sub(r"(- clk \( PIN clk \) \( block clk \) \+ USE SIGNAL\n\s+\+ ROUTED[^;]*);",
                      r"\1\n      NEW M4 ( 30000 5004 ) ( 35000 * ) ;", layout)
    code, output = check_with_layout(tmp_path, routed, add_piece)
    assert code != 0
    assert "FAULT: net clk falls into 2 pieces" in output


def test_port_on_the_wrong_edge_fails(tmp_path, routed):
    def swap(layout):
        placed = {}
        for name in ("clk", "ft_out_data\\[0\\]"):
            placed[name] = re.search(rf"- {name} \+ NET .*?(\+ PLACED \( \d+ \d+ \) N)", layout, flags=re.S).group(1)
        first, second = placed.values()
        return layout.replace(first, "@").replace(second, first).replace("@", second)
    code, output = check_with_layout(tmp_path, routed, swap)
    assert code != 0
    assert "FAULT: port clk lies on the right edge of the die, its block pin on the left edge" in output


def test_router_violation_fails(tmp_path, routed):
    report = "violation type: Short\n\tsrcs: net:clk net:in_valid\n\tbbox = ( 17.2, 26.8 ) - ( 17.3, 26.9 ) on Layer M4\n"
    code, output = check_with_layout(tmp_path, routed, report=report)
    assert code != 0
    assert "FAULT: 1 router violations" in output


def test_grid_in_the_block_obstruction_fails(tmp_path, routed):
    def add_strap(layout):
        return re.sub(r"(- VDD \( PIN VDD \) \( \* VDD \) \+ USE POWER\n\s+\+ ROUTED [^\n]*\n)",
                      r"\1      NEW M8 800 + SHAPE STRIPE ( 20000 30000 ) ( 60000 30000 )\n", layout)
    code, output = check_with_layout(tmp_path, routed, add_strap)
    assert code != 0
    assert "FAULT: 1 VDD grid shapes stand in the block's obstructions off its pins" in output


def test_block_off_the_tracks_fails(tmp_path, routed):
    def move(layout):
        return layout.replace("- block rxe_top + FIXED ( 17280 17280 ) N", "- block rxe_top + FIXED ( 17280 17304 ) N")
    code, output = check_with_layout(tmp_path, routed, move)
    assert code != 0
    assert "FAULT: block pin clk on M4 is off the top's tracks at (17.322, 26.916)" in output
