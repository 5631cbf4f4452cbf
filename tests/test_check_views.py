import pathlib
import shutil
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "views"
sys.path.insert(0, str(ROOT / "scripts"))

import check_views  # noqa: E402
import derate_view  # noqa: E402

DIE = (20.0, 10.0)
CORNERS = ["slow", "fast"]
PORTS = {"in_valid": "input", "rep_valid": "output", "in_data[0]": "input", "in_data[1]": "input"}
FACTORS = {"early": 0.95, "late": 1.05}
LIMITS = {"optimism": (3.0, 0.0), "pessimism": (18.0, 0.0)}
LOAD = 5.0


def views_with(tmp_path, replacements):
    folder = tmp_path / "views"
    shutil.copytree(CASES, folder)
    for name, source in replacements.items():
        shutil.copyfile(CASES / source, folder / name)
    return folder


def fault_texts(folder, die=DIE):
    faults = check_views.Faults()
    check_views.check_files(folder, die, CORNERS, faults)
    return list(faults.lines())


def timing_faults(text, view="rxe_slow.lib"):
    faults = check_views.Faults()
    cell = check_views.read_liberty(CASES / view)
    run = check_views.parse_timer_output(text, "timer")
    rows, unreached, excepted = check_views.compare_timing("slow", cell, run, PORTS, LOAD, LIMITS, faults)
    return rows, list(faults.lines())


def test_case_views_agree(tmp_path):
    assert fault_texts(views_with(tmp_path, {})) == []


def test_wrong_lef_size_fails(tmp_path):
    faults = fault_texts(views_with(tmp_path, {"rxe.lef": "rxe_wrong_size.lef"}))
    assert "FAULT lef: SIZE 20.000 x 12.000 um differs from fill.def DIEAREA 20.000 x 10.000 um" in faults
    assert any("differs from the floorplan" in text for text in faults)


def test_die_other_than_floorplan_fails(tmp_path):
    faults = fault_texts(views_with(tmp_path, {}), die=(332.64, 168.48))
    assert any("differs from the floorplan 332.640 x 168.480 um" in text for text in faults)


def test_port_missing_from_lef_fails(tmp_path):
    faults = fault_texts(views_with(tmp_path, {"rxe.lef": "rxe_missing_port.lef"}))
    assert faults == ["FAULT ports: rep_valid of rxe.v is missing from rxe.lef"]


def test_pin_on_wrong_side_fails(tmp_path):
    faults = fault_texts(views_with(tmp_path, {"rxe_pins.csv": "rxe_pins_wrong_side.csv"}))
    assert "FAULT pins: in_valid is on the west side on M4 in the LEF and on the north side on M4 in the pin table" in faults
    assert any("in_valid on M4" in text and "fill.def has no matching row" in text for text in faults)


def test_bus_bits_and_directions_are_read():
    cell = check_views.read_liberty(CASES / "rxe_slow.lib")
    assert cell.pins["in_data[0]"][0] == "input"
    assert cell.pins["rep_valid"][0] == "output"
    ports = check_views.read_netlist_ports(CASES / "rxe_power.v")
    assert ports == {"VDD": "inout", "VSS": "inout", "clk": "input", "in_valid": "input", "rep_valid": "output",
                     "in_data[0]": "input", "in_data[1]": "input"}


def test_view_arcs_at_zero_slew_and_load():
    cell = check_views.read_liberty(CASES / "rxe_slow.lib")
    arcs = check_views.liberty_timing(cell, "rep_valid", "clk", LOAD)
    assert arcs[("late", "rise")] == pytest.approx(168.0)
    assert arcs[("early", "fall")] == pytest.approx(123.5)
    arcs = check_views.liberty_timing(cell, "in_valid", "clk", LOAD)
    assert arcs[("setup", "rise")] == pytest.approx(50.0)
    assert arcs[("hold", "fall")] == pytest.approx(35.0)


def test_output_arc_counts_the_pin_capacitance():
    cell = check_views.read_liberty(CASES / "rxe_slow.lib")
    cell.pins["rep_valid"][1].attributes["capacitance"] = "1.0"
    arcs = check_views.liberty_timing(cell, "rep_valid", "clk", LOAD)
    assert arcs[("late", "rise")] == pytest.approx(178.5)


def test_output_without_capacitance_cannot_pass():
    cell = check_views.read_liberty(CASES / "rxe_slow.lib")
    del cell.pins["rep_valid"][1].attributes["capacitance"]
    with pytest.raises(check_views.CheckError, match="no capacitance"):
        check_views.liberty_timing(cell, "rep_valid", "clk", LOAD)


def test_block_timing_agrees():
    rows, faults = timing_faults((CASES / "timer_slow.txt").read_text())
    assert faults == []
    assert len(rows) == 8
    estimates = [row for row in rows if row[-1]]
    assert [(row[0], row[2], row[3]) for row in estimates] == [("in_valid", "setup", "fall")]


def test_unread_inputs_are_listed():
    faults = check_views.Faults()
    cell = check_views.read_liberty(CASES / "rxe_slow.lib")
    run = check_views.parse_timer_output((CASES / "timer_slow.txt").read_text(), "timer")
    rows, unreached, excepted = check_views.compare_timing("slow", cell, run, PORTS, LOAD, LIMITS, faults)
    assert unreached == ["in_data[0]", "in_data[1]"]
    assert excepted == []


def test_damaged_view_fails_at_its_port():
    rows, faults = timing_faults((CASES / "timer_slow.txt").read_text(), view="rxe_slow_damaged.lib")
    assert faults == ["FAULT timing: slow: rep_valid late rise is 193.0 ps in rxe_slow.lib and 168.0 ps in the "
                      "block's timing, 25.0 ps pessimistic (limit 18.0)"]


def test_input_that_reaches_a_register_without_path_fails():
    text = (CASES / "timer_slow.txt").read_text().replace("port=in_data[1] direction=input reach=0",
                                                          "port=in_data[1] direction=input reach=3")
    rows, faults = timing_faults(text)
    assert faults == ["FAULT timing: slow: in_data[1] reaches 3 timing points, but the timer found no path and "
                      "rxe_slow.lib has no arc"]


def test_port_the_timer_skipped_fails():
    text = (CASES / "timer_slow.txt").read_text().replace("no_path port=in_data[1] direction=input reach=0\n", "")
    rows, faults = timing_faults(text)
    assert faults == ["FAULT timing: slow: the timer printed nothing for in_data[1]"]


def test_arc_missing_from_both_fails():
    lines = [line for line in (CASES / "timer_slow.txt").read_text().splitlines()
             if "role=hold" not in line]
    view = (CASES / "rxe_slow.lib").read_text()
    start = view.index("      timing() {\n        related_pin : \"clk\";\n        timing_type : hold_rising;")
    end = view.index("    bus(")
    faults = check_views.Faults()
    cell = check_views.LibertyCell(check_views.parse_liberty(view[:start] + "    }\n" + view[end:]), "cut")
    run = check_views.parse_timer_output("\n".join(lines), "timer")
    check_views.compare_timing("slow", cell, run, PORTS, LOAD, LIMITS, faults)
    assert list(faults.lines()) == [
        "FAULT timing: slow: in_valid hold rise from clk is missing from rxe_slow.lib",
        "FAULT timing: slow: in_valid hold fall from clk is missing from rxe_slow.lib",
    ]


def test_unread_arc_kind_fails():
    text = (CASES / "rxe_slow.lib").read_text().replace("timing_type : hold_rising;", "timing_type : hold_falling;")
    faults = check_views.Faults()
    cell = check_views.LibertyCell(check_views.parse_liberty(text), "view")
    run = check_views.parse_timer_output((CASES / "timer_slow.txt").read_text(), "timer")
    check_views.compare_timing("slow", cell, run, PORTS, LOAD, LIMITS, faults)
    assert "FAULT timing: slow: in_valid has a hold_falling arc in rxe_slow.lib, which the check does not compare" \
        in list(faults.lines())


def test_port_under_path_exception_alone_is_listed():
    lines = [line for line in (CASES / "timer_slow.txt").read_text().splitlines()
             if "port=in_valid" not in line or "kind=path_delay" in line]
    view = (CASES / "rxe_slow.lib").read_text()
    start = view.index('    pin("in_valid") {')
    end = view.index("    bus(")
    faults = check_views.Faults()
    cell = check_views.LibertyCell(check_views.parse_liberty(view[:start] + view[end:]), "cut")
    run = check_views.parse_timer_output("\n".join(lines), "timer")
    rows, unreached, excepted = check_views.compare_timing("slow", cell, run, PORTS, LOAD, LIMITS, faults)
    assert excepted == ["in_valid"]
    assert list(faults.lines()) == []


def test_timer_cut_short_cannot_pass():
    text = (CASES / "timer_slow.txt").read_text().replace("checked ports=4\n", "")
    with pytest.raises(check_views.CheckError, match="stopped before the end"):
        check_views.parse_timer_output(text, "timer")


def test_unparsed_timer_line_cannot_pass():
    text = (CASES / "timer_slow.txt").read_text().replace("slack=550.3", "slack 550.3")
    with pytest.raises(check_views.CheckError, match="unparsed timer line"):
        check_views.parse_timer_output(text, "timer")


def test_ports_are_shared_out_by_inputs_first():
    ports = {"a": "input", "b": "input", "c": "input", "x": "output", "y": "output"}
    assert check_views.split_ports(ports, 2) == [["a", "c", "y"], ["b", "x"]]
    assert check_views.split_ports(ports, 0) == [["a", "b", "c", "x", "y"]]
    assert len(check_views.split_ports(ports, 9)) == 5


def test_clock_ports_come_from_the_constraints():
    commands = check_views.sdc_commands((CASES / "derates.sdc").read_text())
    assert check_views.clock_ports(commands, "sdc") == {"clk": "clk"}
    with pytest.raises(check_views.CheckError, match="unparsed clock"):
        check_views.clock_ports(["create_clock -period 1000 clk"], "sdc")


def test_optimistic_view_fails():
    text = (CASES / "timer_slow.txt").read_text().replace("slack=-30.5", "slack=-40.0")
    rows, faults = timing_faults(text)
    assert faults == ["FAULT timing: slow: in_valid hold rise is 30.0 ps in rxe_slow.lib and 40.0 ps in the "
                      "block's timing, 10.0 ps optimistic (limit 3.0)"]


def test_pessimistic_view_beyond_limit_fails():
    text = (CASES / "timer_slow.txt").read_text().replace("arrival=168.0", "arrival=149.0")
    rows, faults = timing_faults(text)
    assert faults == ["FAULT timing: slow: rep_valid late rise is 168.0 ps in rxe_slow.lib and 149.0 ps in the "
                      "block's timing, 19.0 ps pessimistic (limit 18.0)"]


def test_view_without_derate_fails():
    rows, faults = timing_faults((CASES / "timer_slow.txt").read_text(), view="rxe_underated.lib")
    assert sorted(faults) == [
        "FAULT timing: slow: rep_valid early fall is 130.0 ps in rxe_slow.lib and 123.5 ps in the block's timing, "
        "6.5 ps optimistic (limit 3.0)",
        "FAULT timing: slow: rep_valid early rise is 140.0 ps in rxe_slow.lib and 133.0 ps in the block's timing, "
        "7.0 ps optimistic (limit 3.0)",
        "FAULT timing: slow: rep_valid late fall is 150.0 ps in rxe_slow.lib and 157.5 ps in the block's timing, "
        "7.5 ps optimistic (limit 3.0)",
        "FAULT timing: slow: rep_valid late rise is 160.0 ps in rxe_slow.lib and 168.0 ps in the block's timing, "
        "8.0 ps optimistic (limit 3.0)",
    ]


def test_view_must_state_the_constraints_derate(tmp_path):
    folder = views_with(tmp_path, {"rxe_fast.lib": "rxe_underated.lib"})
    faults = check_views.Faults()
    check_views.check_view_derates(folder, CORNERS, FACTORS, faults)
    assert list(faults.lines()) == ["FAULT derate: rxe_fast.lib says its clock-to-output arcs carry the derates "
                                    "None, and the constraints give {'early': 0.95, 'late': 1.05}"]
    faults = check_views.Faults()
    check_views.check_view_derates(folder, ["slow"], {"early": 0.9, "late": 1.1}, faults)
    assert len(list(faults.lines())) == 1


def test_output_reached_from_sram_fails():
    text = (CASES / "timer_slow.txt").read_text().replace(
        "output_fanin starts=12 macros=0", "macro_start pin=symbol.table_sram.sram/clk\noutput_fanin starts=12 macros=1")
    rows, faults = timing_faults(text)
    assert faults == ["FAULT timing: slow: symbol.table_sram.sram/clk starts a path to an output, so the view's "
                      "derate of that output is short of the SRAM's"]


def test_timer_without_fanin_cannot_pass():
    text = (CASES / "timer_slow.txt").read_text().replace("output_fanin starts=12 macros=0\n", "")
    with pytest.raises(check_views.CheckError):
        check_views.parse_timer_output(text, "timer")


def test_missing_arc_fails():
    lines = [line for line in (CASES / "timer_slow.txt").read_text().splitlines() if "delay=min kind=output" not in line]
    rows, faults = timing_faults("\n".join(lines))
    assert "FAULT timing: slow: rep_valid early rise from clk is missing from the timer" in faults


def test_timer_without_unit_cannot_pass():
    with pytest.raises(check_views.CheckError):
        check_views.parse_timer_output("path port=in_valid\n", "timer")


def test_broken_liberty_cannot_pass():
    text = (CASES / "rxe_slow.lib").read_text()
    with pytest.raises(check_views.CheckError):
        check_views.parse_liberty(text[: text.rindex("}")], "cut")


def test_driving_cells_are_stripped():
    text = "set_load 5 [all_outputs]\nset_driving_cell -lib_cell BUFx4_ASAP7_75t_R \\\n    -pin Y [all_inputs]\n"
    stripped = check_views.strip_driving_cells(text)
    assert "set_driving_cell" not in stripped
    assert "-pin Y" not in stripped
    assert check_views.output_load(check_views.sdc_commands(stripped), "sdc") == 5.0


def test_case_view_is_the_derated_model():
    factors = derate_view.sdc_derates((CASES / "derates.sdc").read_text())
    assert factors == FACTORS
    text, counts = derate_view.derate((CASES / "rxe_underated.lib").read_text(), factors)
    assert counts == {"early": 1, "late": 1}
    assert text == (CASES / "rxe_slow.lib").read_text()


def test_derate_applies_once():
    with pytest.raises(derate_view.ViewError, match="already"):
        derate_view.derate((CASES / "rxe_slow.lib").read_text(), FACTORS)


def test_derate_needs_one_factor_for_cells_and_nets():
    text = (CASES / "derates.sdc").read_text()
    with pytest.raises(derate_view.ViewError, match="differ"):
        derate_view.sdc_derates(text.replace("-late -net_delay 1.05", "-late -net_delay 1.08"))
    with pytest.raises(derate_view.ViewError, match="no design-wide early"):
        derate_view.sdc_derates(text.replace("set_timing_derate -early -net_delay 0.95\n", ""))


def test_derate_refuses_early_group_later_than_late():
    text = (CASES / "rxe_underated.lib").read_text().replace('values("100,180", "110,190")', 'values("300,380", "310,390")')
    with pytest.raises(derate_view.ViewError, match="later than the late one"):
        derate_view.derate(text, FACTORS)


def test_derate_refuses_delay_tables_of_unknown_kind():
    text = (CASES / "rxe_underated.lib").read_text().replace("timing_type : rising_edge;\n        sdf_cond",
                                                              "timing_type : three_state_enable;\n        sdf_cond")
    with pytest.raises(derate_view.ViewError, match="three_state_enable"):
        derate_view.derate(text, FACTORS)


def test_missing_corner_cannot_pass(tmp_path, monkeypatch, capsys):
    monkeypatch.setattr(sys, "argv", [
        "check_views.py", "--views", str(CASES), "--die", "20x10", "--corner", "slow", "cells.lib",
        "--mode", "func", str(CASES / "derates.sdc"), "--rules", "rules", "--optimism", "3", "0",
        "--pessimism", "18", "0", "--timer", "timer", "--work", str(tmp_path)])
    assert check_views.main() == 1
    output = capsys.readouterr().out
    assert "FAULT check could not run: the corners slow are not the views' corners slow, fast" in output


def test_clock_port_with_a_data_arc_fails():
    text = (CASES / "rxe_slow.lib").read_text().replace('''      clock : true;
    }''', '''      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("30,28", "32,30");
        }
      }
    }''')
    faults = check_views.Faults()
    check_views.check_clock_arcs(check_views.LibertyCell(check_views.parse_liberty(text), "view"), {"clk": "clk"},
                                 "slow", faults)
    assert list(faults.lines()) == ["FAULT timing: slow: clock port clk has a hold_rising arc in rxe_slow.lib, which "
                                    "the check does not compare"]
    faults = check_views.Faults()
    check_views.check_clock_arcs(check_views.read_liberty(CASES / "rxe_slow.lib"), {"clk": "clk"}, "slow", faults)
    assert faults.count() == 0


THROUGH_ARCS = """      timing() {
        related_pin : "in_valid";
        timing_sense : positive_unate;
        timing_type : combinational;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("40,80", "50,90");
        }
        cell_fall(delay) {
          values("38,78", "48,88");
        }
      }
      timing() {
        related_pin : "in_valid";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(delay) {
          values("60,100", "70,110");
        }
        cell_fall(delay) {
          values("58,98", "68,108");
        }
      }
"""

THROUGH_PATHS = {("max", "rise"): 80.0, ("max", "fall"): 78.0, ("min", "rise"): 60.0, ("min", "fall"): 58.0}


def through_check(arcs=THROUGH_ARCS, paths=THROUGH_PATHS):
    view = (CASES / "rxe_slow.lib").read_text()
    end = view.index("    }\n  }\n}")
    cell = check_views.LibertyCell(check_views.parse_liberty(view[:end] + arcs + view[end:]), "view")
    lines = (CASES / "timer_slow.txt").read_text().splitlines()
    for (delay, transition), arrival in paths.items():
        lines.insert(2, f"through port=in_valid transition={transition} delay={delay} end=rep_valid "
                        f"end_transition={transition} start_arrival=0.0 arrival={arrival}")
    run = check_views.parse_timer_output("\n".join(lines), "timer")
    faults = check_views.Faults()
    rows = check_views.compare_through("slow", cell, run, LOAD, LIMITS, faults)
    return rows, list(faults.lines())


def test_through_arcs_agree():
    rows, faults = through_check()
    assert faults == []
    assert sorted((row[2], row[3], row[4]) for row in rows) == [
        ("through early", "fall", 58.0), ("through early", "rise", 60.0),
        ("through late", "fall", 78.0), ("through late", "rise", 80.0)]


def test_through_arc_beyond_limit_fails():
    rows, faults = through_check(paths={**THROUGH_PATHS, ("max", "rise"): 50.0})
    assert faults == ["FAULT timing: slow: rep_valid late rise from in_valid is 80.0 ps in rxe_slow.lib and 50.0 ps "
                      "in the block's timing, 30.0 ps pessimistic (limit 18.0)"]


def test_path_to_an_output_without_arc_fails():
    rows, faults = through_check(arcs="")
    assert rows == []
    assert "FAULT timing: slow: rep_valid late rise from in_valid is missing from rxe_slow.lib" in faults
    assert len(faults) == 4


def test_through_arc_without_path_fails():
    rows, faults = through_check(paths={key: value for key, value in THROUGH_PATHS.items() if key[0] == "max"})
    assert faults == ["FAULT timing: slow: rep_valid early rise from in_valid is missing from the timer",
                      "FAULT timing: slow: rep_valid early fall from in_valid is missing from the timer"]


def test_unparsed_through_line_cannot_pass():
    text = (CASES / "timer_slow.txt").read_text() + ("through port=in_valid transition=rise delay=max end=rep_valid "
                                                    "end_transition=up start_arrival=0.0 arrival=80.0\n")
    with pytest.raises(check_views.CheckError):
        check_views.parse_timer_output(text, "timer")


def test_early_arc_of_hold_free_input_is_listed():
    view = (CASES / "rxe_slow.lib").read_text()
    end = view.index("    }\n  }\n}")
    cell = check_views.LibertyCell(check_views.parse_liberty(view[:end] + THROUGH_ARCS + view[end:]), "view")
    lines = (CASES / "timer_slow.txt").read_text().splitlines()
    for transition, arrival in (("rise", 80.0), ("fall", 78.0)):
        lines.insert(2, f"through port=in_valid transition={transition} delay=max end=rep_valid "
                        f"end_transition={transition} start_arrival=0.0 arrival={arrival}")
    run = check_views.parse_timer_output("\n".join(lines), "timer")
    faults = check_views.Faults()
    skipped = []
    commands = check_views.sdc_commands("set_false_path -hold -from [get_ports {in_valid hresetn}]\n")
    rows = check_views.compare_through("slow", cell, run, LOAD, LIMITS, faults, check_views.hold_free_inputs(commands),
                                       skipped)
    assert list(faults.lines()) == []
    assert len(rows) == 2
    assert skipped == ["rep_valid early rise from in_valid", "rep_valid early fall from in_valid"]
