import pathlib
import random
import re
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from rxe_model import (  # noqa: E402
    EMPTY_SLOT,
    CoreInReset,
    Engine,
    Response,
    UndefinedRow,
    pack_report,
    pack_words,
    run_stream,
)
from rxe_rules import RuleError, RuleSet, parse  # noqa: E402

OKAY = Response.OKAY
ERROR = Response.ERROR


def word_of(text):
    return int.from_bytes(text.encode("latin-1"), "little")


def load_row(engine, group, byte, row):
    for index in range(4):
        assert engine.write(0x010 + 4 * index, (row >> (32 * index)) & 0xFFFF_FFFF) is OKAY
    assert engine.write(0x020, (group << 8) | byte) is OKAY


def blank_engine(states=512, alphabet="abcxyz.-"):
    engine = Engine(states)
    for group in range(states // 128):
        for character in alphabet:
            load_row(engine, group, ord(character), 0)
    return engine


def set_state(engine, state, accepts, start=False, self_loop=False, end=False):
    group, bit = divmod(state, 128)
    for character in accepts:
        row = engine.rows[group][ord(character)] | (1 << bit)
        load_row(engine, group, ord(character), row)
    word, position = divmod(state, 32)
    for base, flag in ((0x100, start), (0x200, self_loop), (0x300, end)):
        if flag:
            _, value = engine.read(base + 4 * word)
            assert engine.write(base + 4 * word, value | (1 << position)) is OKAY


def rule_ab(engine, first=0):
    set_state(engine, first, "a", start=True)
    set_state(engine, first + 1, "b", end=True)


# register port

def test_register_map():
    engine = Engine(512)
    assert engine.read(0x000) == (OKAY, 0x5258_4503)
    assert engine.read(0x004) == (OKAY, 512)
    assert engine.read(0x008) == (OKAY, 0)
    assert engine.read(0x00C) == (OKAY, 0)
    assert engine.read(0x020) == (OKAY, 0)
    assert engine.read(0x030) == (OKAY, 0)
    assert engine.read(0x034) == (OKAY, 0)
    assert Engine(640).read(0x004) == (OKAY, 640)

    assert engine.write(0x13C, 0x1234_5678) is OKAY
    assert engine.read(0x13C) == (OKAY, 0x1234_5678)
    assert engine.read(0x1000 | 0x13C) == (OKAY, 0x1234_5678)
    assert engine.write(0x140, 0xFFFF_FFFF) is OKAY
    assert engine.read(0x140) == (OKAY, 0)
    assert Engine(640).write(0x140, 1) is OKAY

    assert engine.write(0x102, 1) is ERROR
    assert engine.write(0x100, 1, size=1) is ERROR
    assert engine.read(0x100, size=3) == (ERROR, None)
    assert engine.read(0x100) == (OKAY, 0)


def test_table_data_has_no_reset():
    engine = Engine(512)
    assert engine.read(0x010) == (OKAY, None)
    assert engine.write(0x01C, 0xDEAD_BEEF) is OKAY
    engine.assert_core_reset()
    engine.release_core_reset()
    engine.reset_ahb()
    assert engine.read(0x01C) == (OKAY, 0xDEAD_BEEF)
    with pytest.raises(UndefinedRow):
        engine.write(0x020, 0x061)


def test_table_command_outside_groups_has_no_effect():
    engine = blank_engine(384)
    assert engine.allowed_cycles == 3 * 8
    load_row(engine, 3, ord("a"), 1)
    load_row(engine, 7, ord("a"), 1)
    assert engine.accept[ord("a")] == 0
    assert engine.allowed_cycles == 3 * 8


def test_illegal_states():
    with pytest.raises(ValueError):
        Engine(256)


# state update

def test_rule_within_one_beat():
    engine = blank_engine()
    rule_ab(engine)
    result = engine.beat(word_of("xaby"), flow=7, sop=True, eop=True)
    assert result.reports == [0x0047_0002]
    assert result.words == [0xFFC0_0000_0047_0002]


def test_rule_across_beats():
    engine = blank_engine()
    rule_ab(engine, first=10)
    assert engine.beat(word_of("xxxa"), flow=1, sop=True).reports == []
    assert engine.beat(word_of("bxxx"), eop=True).reports == [(11 << 22) | (1 << 16) | 4]


def test_self_loop():
    engine = blank_engine()
    set_state(engine, 0, "a", start=True)
    set_state(engine, 1, "b", self_loop=True)
    set_state(engine, 2, "c", end=True)
    assert engine.beat(word_of("abbb"), flow=2, sop=True).reports == []
    assert engine.beat(word_of("bcac"), eop=True).reports == [(2 << 22) | (2 << 16) | 5]


def test_end_on_self_loop_state():
    engine = blank_engine()
    set_state(engine, 0, "a", start=True)
    set_state(engine, 1, "b", self_loop=True, end=True)
    reports = engine.beat(word_of("abbx"), flow=0, sop=True, eop=True).reports
    assert reports == [(1 << 22) | 1, (1 << 22) | 2]


def test_group_boundary():
    engine = blank_engine()
    rule_ab(engine, first=127)
    assert engine.rows[0][ord("a")] == 1 << 127
    assert engine.rows[1][ord("b")] == 1
    assert engine.read(0x10C) == (OKAY, 0x8000_0000)
    assert engine.read(0x310) == (OKAY, 0x0000_0001)
    assert engine.beat(word_of("-ab-"), flow=63, sop=True, eop=True).reports == [(128 << 22) | (63 << 16) | 2]


def test_report_order_and_packing():
    engine = blank_engine()
    set_state(engine, 9, "a", start=True, end=True)
    set_state(engine, 5, "b", start=True, end=True)
    set_state(engine, 2, "b", start=True, end=True)
    result = engine.beat(word_of("abcc"), flow=3, sop=True, eop=True)
    first = (9 << 22) | (3 << 16) | 0
    second = (2 << 22) | (3 << 16) | 1
    third = (5 << 22) | (3 << 16) | 1
    assert result.reports == [first, second, third]
    assert result.words == [(second << 32) | first, (EMPTY_SLOT << 32) | third]
    assert pack_words([]) == []
    assert pack_report(511, 63, 65535) == 0x7FFF_FFFF


def test_keep_low_lane_leaves_state():
    engine = blank_engine()
    rule_ab(engine)
    result = engine.beat(word_of("aabb"), keep=0b1001, flow=4, sop=True, eop=True)
    assert result.reports == [(1 << 22) | (4 << 16) | 3]
    assert engine.beat(word_of("aaaa"), keep=0b0001, flow=4, sop=True).reports == []
    assert engine.beat(word_of("bbbb"), keep=0b0000).reports == []
    assert engine.beat(word_of("bxxx"), keep=0b0001, eop=True).reports == [(1 << 22) | (4 << 16) | 8]


def test_undefined_row():
    engine = blank_engine()
    with pytest.raises(UndefinedRow):
        engine.beat(word_of("abcq"), sop=True)
    assert engine.beat(word_of("qqqq"), keep=0, sop=True).reports == []


# packets and flows

def test_outside_packet_discarded():
    engine = blank_engine()
    set_state(engine, 0, "a", start=True, end=True)
    assert not engine.beat(word_of("aaaa")).processed
    assert engine.beat(word_of("xxxa"), flow=5, sop=True, eop=True).reports == [(5 << 16) | 3]
    assert not engine.beat(word_of("aaaa"), flow=5).processed
    assert engine.read(0x030) == (OKAY, 1)


def test_flow_save_and_restore():
    engine = blank_engine()
    rule_ab(engine)
    first = engine.beat(word_of("xxxa"), flow=0, sop=True, eop=True)
    assert first.flow_change
    other = engine.beat(word_of("bbbb"), flow=63, sop=True, eop=True)
    assert other.flow_change and other.reports == []
    again = engine.beat(word_of("bxxx"), flow=0, sop=True, eop=True)
    assert again.flow_change and again.reports == [(1 << 22) | (0 << 16) | 0]
    assert engine.read(0x030) == (OKAY, 3)


def test_same_flow_continues():
    engine = blank_engine()
    rule_ab(engine)
    engine.beat(word_of("xxxa"), flow=9, sop=True, eop=True)
    result = engine.beat(word_of("bxxx"), flow=9, sop=True, eop=True)
    assert not result.flow_change
    assert result.reports == [(1 << 22) | (9 << 16) | 0]


def test_non_sop_flow_ignored():
    engine = blank_engine()
    rule_ab(engine)
    engine.beat(word_of("xxxa"), flow=9, sop=True)
    assert engine.beat(word_of("bxxx"), flow=12, eop=True).reports == [(1 << 22) | (9 << 16) | 4]


def test_offset_wrap():
    engine = blank_engine()
    set_state(engine, 0, "z", start=True, end=True)
    engine.beat(word_of("xxxx"), flow=2, sop=True)
    for _ in range(16382):
        engine.beat(word_of("xxxx"))
    assert engine.beat(word_of("xxxz")).reports == [(2 << 16) | 65535]
    assert engine.beat(word_of("zxxx"), eop=True).reports == [(2 << 16) | 0]


def test_core_reset():
    engine = blank_engine()
    rule_ab(engine)
    engine.beat(word_of("xxxa"), flow=2, sop=True, eop=True)
    engine.beat(word_of("xxxx"), flow=3, sop=True, eop=True)

    engine.assert_core_reset()
    assert engine.read(0x008) == (OKAY, 1)
    assert engine.read(0x000) == (OKAY, 0x5258_4503)
    assert engine.read(0x030) == (ERROR, None)
    assert engine.write(0x100, 1) is ERROR
    assert engine.write(0x020, 0x061) is ERROR
    with pytest.raises(CoreInReset):
        engine.beat(word_of("abab"), sop=True)
    engine.release_core_reset()

    assert engine.read(0x008) == (OKAY, 0)
    assert engine.read(0x030) == (OKAY, 0)
    assert engine.read(0x100) == (OKAY, 0)
    assert engine.read(0x300) == (OKAY, 0)
    assert not engine.beat(word_of("abab")).processed

    assert engine.write(0x100, 0x0000_0001) is OKAY
    assert engine.write(0x300, 0x0000_0002) is OKAY
    first = engine.beat(word_of("bxxx"), flow=2, sop=True, eop=True)
    assert first.flow_change and first.reports == []
    assert engine.beat(word_of("abxx"), flow=2, sop=True, eop=True).reports == [(1 << 22) | (2 << 16) | 1]


def test_report_count():
    engine = blank_engine()
    set_state(engine, 0, "a", start=True, end=True)
    words = run_stream(engine, [
        {"data": word_of("aaax"), "flow": 1, "sop": True},
        {"data": word_of("xaxx"), "eop": True},
    ])
    assert len(words) == 3
    assert engine.read(0x034) == (OKAY, 4)


# flow clear

ABC = 2 << 22


def rule_abc(engine):
    set_state(engine, 0, "a", start=True)
    set_state(engine, 1, "b")
    set_state(engine, 2, "c", end=True)


def abc_engine(states=512):
    engine = Engine(states)
    for group in range(states // 128):
        for character in "abcx":
            load_row(engine, group, ord(character), 0)
    rule_abc(engine)
    return engine


# one register map at both levels: bits [7:0] of ID are the revision, and FLOW_CLEAR is a core register
@pytest.mark.parametrize("states", [384, 512])
def test_identity_by_level(states):
    engine = Engine(states)
    assert engine.read(0x000) == (OKAY, 0x5258_4503)
    assert engine.read(0x000)[1] & 0xFF == 0x03
    assert engine.read(0x004) == (OKAY, states)
    assert engine.read(0x024) == (OKAY, 0)
    engine.assert_core_reset()
    assert engine.read(0x000) == (OKAY, 0x5258_4503)
    assert engine.read(0x024) == (ERROR, None)


def test_flow_clear_register():
    engine = abc_engine()
    assert engine.read(0x024) == (OKAY, 0)
    assert engine.write(0x024, 0x3F) is OKAY
    assert engine.read(0x024) == (OKAY, 0)
    assert engine.write(0x026, 1) is ERROR
    assert engine.write(0x024, 1, size=1) is ERROR

    engine.assert_core_reset()
    assert engine.write(0x024, 5) is ERROR
    assert engine.read(0x024) == (ERROR, None)
    assert engine.read(0x000) == (OKAY, 0x5258_4503)
    engine.release_core_reset()

    rule_abc(engine)
    engine.beat(word_of("xxab"), flow=5, sop=True, eop=True)
    engine.beat(word_of("xxxx"), flow=6, sop=True, eop=True)
    assert engine.write(0x024, 5) is OKAY
    assert engine.beat(word_of("cxxx"), flow=5, sop=True, eop=True).reports == []


# without the clear, the new connection on flow 5 reports the rule begun in the old one
@pytest.mark.parametrize("clear", [False, True])
def test_recycled_flow(clear):
    engine = abc_engine()
    engine.beat(word_of("xxab"), flow=5, sop=True, eop=True)
    engine.beat(word_of("xxab"), flow=6, sop=True, eop=True)
    if clear:
        assert engine.write(0x024, 5) is OKAY
    assert engine.read(0x024) == (OKAY, 0)

    result = engine.beat(word_of("cxxx"), flow=5, sop=True, eop=True)
    assert result.flow_change
    assert result.reports == ([] if clear else [ABC | (5 << 16)])
    assert engine.beat(word_of("cxxx"), flow=6, sop=True, eop=True).reports == [ABC | (6 << 16)]


def test_clear_ignores_upper_bits():
    engine = abc_engine()
    engine.beat(word_of("xxab"), flow=37, sop=True, eop=True)
    engine.beat(word_of("xxxx"), flow=0, sop=True, eop=True)
    assert engine.write(0x024, 0xFFFF_FFC0 | 37) is OKAY
    assert engine.beat(word_of("cxxx"), flow=37, sop=True, eop=True).reports == []


def test_save_behind_clear_stands():
    engine = abc_engine()
    engine.beat(word_of("xxab"), flow=5, sop=True, eop=True)
    engine.beat(word_of("xxxx"), flow=6, sop=True, eop=True)
    assert engine.write(0x024, 5) is OKAY
    engine.beat(word_of("xxab"), flow=5, sop=True, eop=True)
    engine.beat(word_of("xxxx"), flow=6, sop=True, eop=True)
    assert engine.beat(word_of("cxxx"), flow=5, sop=True, eop=True).reports == [ABC | (5 << 16)]


def test_clear_of_current_flow_mid_packet():
    engine = abc_engine()
    engine.beat(word_of("xxab"), flow=9, sop=True)
    assert engine.write(0x024, 9) is OKAY
    result = engine.beat(word_of("cabc"), eop=True)
    assert result.processed and result.offset == 4
    assert result.reports == [ABC | (9 << 16) | 7]
    assert engine.current_flow == 9

    engine.beat(word_of("xxab"), flow=9, sop=True)
    assert engine.write(0x024, 9) is OKAY
    engine.beat(word_of("xxxx"), flow=10, sop=True, eop=True)
    assert engine.beat(word_of("cxxx"), flow=9, sop=True, eop=True).reports == []
    assert engine.read(0x030) == (OKAY, 5)


def test_clear_of_current_flow_between_packets():
    engine = abc_engine()
    engine.beat(word_of("xxab"), flow=9, sop=True, eop=True)
    assert engine.write(0x024, 9) is OKAY
    result = engine.beat(word_of("cxxx"), flow=9, sop=True, eop=True)
    assert not result.flow_change and result.reports == []
    assert engine.beat(word_of("xabc"), flow=9, sop=True, eop=True).reports == [ABC | (9 << 16) | 3]


def test_clear_of_flow_never_saved():
    engine = abc_engine()
    engine.beat(word_of("xxab"), flow=9, sop=True, eop=True)
    engine.beat(word_of("xxab"), flow=12, sop=True, eop=True)
    assert engine.write(0x024, 40) is OKAY
    assert engine.write(0x024, 40) is OKAY
    result = engine.beat(word_of("cxxx"), flow=40, sop=True, eop=True)
    assert result.flow_change and result.reports == []
    assert engine.beat(word_of("cxxx"), flow=9, sop=True, eop=True).reports == [ABC | (9 << 16)]
    assert engine.beat(word_of("cxxx"), flow=12, sop=True, eop=True).reports == [ABC | (12 << 16)]


def test_clear_costs_one_cycle():
    engine = abc_engine()
    before = engine.allowed_cycles
    assert engine.write(0x024, 3) is OKAY
    assert engine.allowed_cycles - before == 1


# throughput rule

def test_allowed_cycles():
    engine = blank_engine()
    writes = engine.allowed_cycles
    assert writes == 4 * 8
    set_state(engine, 0, "a", start=True, end=True)
    set_state(engine, 1, "a", end=True)
    writes = engine.allowed_cycles
    assert writes == 4 * 8 + 2 + 3

    beats = [
        ({"data": word_of("xxxx")}, 1),
        ({"data": word_of("xxxx"), "flow": 6, "sop": True}, 3),
        ({"data": word_of("aaax")}, 1 + 2),
        ({"data": word_of("aaxx")}, 1 + 1),
        ({"data": word_of("axxx"), "eop": True}, 1),
        ({"data": word_of("xxxx"), "flow": 6, "sop": True, "eop": True}, 1),
        ({"data": word_of("xxxx"), "flow": 7, "sop": True, "eop": True}, 3),
    ]
    for beat, cycles in beats:
        before = engine.allowed_cycles
        engine.beat(**beat)
        assert engine.allowed_cycles - before == cycles


# rule compiler

def test_parse():
    elements = parse(["GET", " ", "[a-z]+", "/"])
    assert len(elements) == 6
    assert [element.repeat for element in elements] == [False] * 4 + [True, False]
    assert elements[4].accepted == frozenset(range(ord("a"), ord("z") + 1))
    assert parse("[^\\x00-\\xfe]")[0].accepted == frozenset([0xFF])
    assert parse(".")[0].accepted == frozenset(range(256))
    assert parse("\\.")[0].accepted == frozenset([ord(".")])
    assert parse("[a-c-]")[0].accepted == frozenset(b"abc-")
    assert len(parse("a{3}")) == 3
    assert [element.repeat for element in parse("a{2,}")] == [False, True]


@pytest.mark.parametrize("pattern", ["a|b", "(ab)", "a*", "ab?", "^a", "a$", "+a", "a++", "a{2,5}", "a{0}", "[]", "[a", "\\q", "[xz-a]", "", "\u0100"])
def test_parse_rejects(pattern):
    with pytest.raises(RuleError):
        parse(pattern)


def test_rule_placement():
    rules = RuleSet(384)
    first = rules.add("abc")
    second = rules.add("de+fg", at=126)
    third = rules.add("gh")
    assert (first.first, first.last) == (0, 2)
    assert (second.first, second.last) == (126, 129)
    assert (third.first, third.last) == (3, 4)
    with pytest.raises(RuleError):
        rules.add("xyz", at=128)
    with pytest.raises(RuleError):
        rules.add("xyz", at=382)

    assert rules.start == (1 << 0) | (1 << 126) | (1 << 3)
    assert rules.end == (1 << 2) | (1 << 129) | (1 << 4)
    assert rules.self_loop == 1 << 127
    assert rules.row(0, ord("e")) == 1 << 127
    assert rules.row(1, ord("g")) == 1 << 1
    assert rules.config_words(rules.start)[3] == 0x4000_0000
    assert len(rules.config_words(rules.start)) == 12


def test_register_writes():
    rules = RuleSet(512)
    rules.add("ab", at=127)
    writes = rules.register_writes([ord("a"), ord("b")])
    assert writes[:5] == [(0x010, 0), (0x014, 0), (0x018, 0), (0x01C, 0x8000_0000), (0x020, 0x061)]
    assert writes[5:7] == [(0x01C, 0), (0x020, 0x062)]
    assert (0x020, 0x162) in writes
    assert (0x10C, 0x8000_0000) in writes
    assert (0x310, 0x0000_0001) in writes
    assert len([address for address, _ in writes if address >= 0x100]) == 3 * 16


def reference_ends(patterns, text):
    compiled = [re.compile("".join(pattern).encode("latin-1"), re.DOTALL) for pattern in patterns]
    ends = []
    for position in range(len(text)):
        for index, expression in enumerate(compiled):
            if any(expression.fullmatch(text, begin, position + 1) for begin in range(position + 1)):
                ends.append((position, index))
    return ends


def test_rules_against_python_re():
    patterns = ["ab+c", "[0-9]{2,}", "x.y", "\\d\\s", "[^a-z]a", "bc", "c{3}"]
    rules = RuleSet(512)
    placed = [rules.add(pattern, at=124 + 7 * index) for index, pattern in enumerate(patterns)]
    end_state = {rule.last: index for index, rule in enumerate(placed)}

    generator = random.Random(5)
    text = bytes(generator.choice(b"abcxy0123 ") for _ in range(400))
    engine = Engine(512)
    rules.load(engine)

    found = []
    stream = [{"data": int.from_bytes(text[:4], "little"), "flow": 8, "sop": True}]
    stream += [{"data": int.from_bytes(text[i:i + 4], "little")} for i in range(4, len(text), 4)]
    for beat in stream:
        for report in engine.beat(**beat).reports:
            found.append((report & 0xFFFF, end_state[report >> 22]))
    assert found == reference_ends(patterns, text)
    assert len(found) > 50


# generated cases

@pytest.mark.parametrize("size", [384, 512])
def test_generated_cases_reproduce(size):
    expected = gen_cases.case_files(states=size)
    for name, text in expected.items():
        committed = (ROOT / "tests" / "cases" / name).read_text()
        assert committed == text, f"tests/cases/{name} differs from model/gen_cases.py output"


@pytest.mark.parametrize("size", [384, 512])
def test_generated_cases_cover(size):
    writes, beats, words = gen_cases.generate(states=size)
    assert len(beats) <= 4096
    engine = Engine(size)
    for address, data in writes:
        engine.write(address, data)
    states = set()
    flows = set()
    wide = 0
    for beat in beats:
        result = engine.beat(**beat)
        wide += len(result.reports) >= 3
        for report in result.reports:
            states.add(report >> 22)
            flows.add((report >> 16) & 0x3F)
    boundary_ends = {131} | {boundary + 2 for boundary in range(256, size, 128)}
    assert boundary_ends | {size - 1} <= states
    assert {0, 63} <= flows
    assert wide >= 20
