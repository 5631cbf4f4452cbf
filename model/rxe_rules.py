import string

from rxe_model import (
    ADDRESS_END,
    ADDRESS_SELF,
    ADDRESS_START,
    ADDRESS_TABLE_CMD,
    ADDRESS_TABLE_DATA,
    GROUP_STATES,
    LEGAL_STATES,
)

ALL_BYTES = frozenset(range(256))
DIGITS = frozenset(map(ord, string.digits))
WORD = frozenset(map(ord, string.ascii_letters + string.digits + "_"))
SPACE = frozenset(map(ord, " \t\n\r\f\v"))
ESCAPES = {"n": 0x0A, "r": 0x0D, "t": 0x09, "f": 0x0C, "v": 0x0B, "0": 0x00}
CLASS_ESCAPES = {"d": DIGITS, "w": WORD, "s": SPACE}

NOT_EXPRESSIBLE = {
    "|": "alternation is not expressible in one chain; write each alternative as its own rule",
    "(": "groups are not expressible; a chain is a flat sequence of byte classes",
    ")": "groups are not expressible; a chain is a flat sequence of byte classes",
    "*": "zero repetitions are not expressible, since a state of the chain cannot be skipped; use '+' or two rules",
    "?": "an optional class is not expressible, since a state of the chain cannot be skipped; use two rules",
    "^": "anchors are not expressible; every rule may begin at any byte",
    "$": "anchors are not expressible; a rule is reported wherever it ends",
}


class RuleError(ValueError):
    pass


class Element:
    def __init__(self, accepted, repeat=False):
        self.accepted = frozenset(accepted)
        self.repeat = repeat


class Rule:
    def __init__(self, pattern, elements, first):
        self.pattern = pattern
        self.elements = elements
        self.first = first
        self.last = first + len(elements) - 1


class Parser:
    def __init__(self, text):
        self.text = text
        self.position = 0

    def error(self, message):
        raise RuleError(f"{message} (at {self.position} in {self.text!r})")

    def peek(self):
        if self.position < len(self.text):
            return self.text[self.position]
        return None

    def take(self):
        character = self.peek()
        if character is None:
            self.error("unexpected end of rule")
        self.position += 1
        return character

    def byte_of(self, character):
        value = ord(character)
        if value > 0xFF:
            self.error(f"character {character!r} is not a single byte")
        return value

    def escape(self):
        character = self.take()
        if character == "x":
            digits = self.text[self.position:self.position + 2]
            if len(digits) != 2 or any(d not in string.hexdigits for d in digits):
                self.error("\\x needs two hex digits")
            self.position += 2
            return frozenset([int(digits, 16)])
        if character in ESCAPES:
            return frozenset([ESCAPES[character]])
        if character in CLASS_ESCAPES:
            return CLASS_ESCAPES[character]
        if character.isalnum():
            self.error(f"unknown escape \\{character}")
        return frozenset([self.byte_of(character)])

    def byte_class(self):
        negate = self.peek() == "^"
        if negate:
            self.position += 1

        accepted = set()
        while True:
            character = self.take()
            if character == "]":
                break
            if character == "[":
                self.error("nested '[' must be escaped")
            if character == "\\":
                low = self.escape()
            else:
                low = frozenset([self.byte_of(character)])

            if self.peek() == "-" and self.text[self.position + 1:self.position + 2] not in ("]", ""):
                self.position += 1
                high_character = self.take()
                high = self.escape() if high_character == "\\" else frozenset([self.byte_of(high_character)])
                if len(low) != 1 or len(high) != 1:
                    self.error("a range needs single bytes at both ends")
                first = next(iter(low))
                last = next(iter(high))
                if first > last:
                    self.error(f"range {first:#04x}-{last:#04x} runs backwards")
                accepted.update(range(first, last + 1))
            else:
                accepted.update(low)

        if negate:
            accepted = ALL_BYTES - accepted
        if not accepted:
            self.error("the class accepts no byte")
        return frozenset(accepted)

    def count(self):
        closing = self.text.find("}", self.position)
        if closing < 0:
            self.error("'{' without '}'")
        body = self.text[self.position:closing]
        self.position = closing + 1
        if body.isdigit():
            low, open_ended = int(body), False
        elif body.endswith(",") and body[:-1].isdigit():
            low, open_ended = int(body[:-1]), True
        else:
            self.error(f"only {{n}} and {{n,}} are expressible, not {{{body}}}")
        if low < 1:
            self.error("zero repetitions are not expressible, since a state of the chain cannot be skipped")
        return low, open_ended

    def elements(self):
        result = []
        while self.peek() is not None:
            character = self.take()
            if character in NOT_EXPRESSIBLE:
                self.position -= 1
                self.error(NOT_EXPRESSIBLE[character])
            if character in "+{":
                self.position -= 1
                self.error(f"'{character}' must follow a byte class")

            if character == "\\":
                accepted = self.escape()
            elif character == "[":
                accepted = self.byte_class()
            elif character == ".":
                accepted = ALL_BYTES
            else:
                accepted = frozenset([self.byte_of(character)])

            if self.peek() == "+":
                self.position += 1
                result.append(Element(accepted, repeat=True))
            elif self.peek() == "{":
                self.position += 1
                low, open_ended = self.count()
                result.extend(Element(accepted) for _ in range(low - 1))
                result.append(Element(accepted, repeat=open_ended))
            else:
                result.append(Element(accepted))
        return result


def parse(pattern):
    parts = [pattern] if isinstance(pattern, str) else list(pattern)
    elements = []
    for part in parts:
        elements.extend(Parser(part).elements())
    if not elements:
        raise RuleError(f"rule {pattern!r} has no byte class")
    return elements


class RuleSet:
    def __init__(self, states=512):
        if states not in LEGAL_STATES:
            raise RuleError(f"STATES must be one of {LEGAL_STATES}, not {states}")
        self.states = states
        self.groups = states // GROUP_STATES
        self.rules = []
        self.owner = [None] * states

    def add(self, pattern, at=None):
        elements = parse(pattern)
        length = len(elements)
        if at is None:
            at = self._free_run(length, pattern)
        if at < 0 or at + length > self.states:
            raise RuleError(f"rule {pattern!r} at state {at} does not fit in {self.states} states")
        taken = [self.owner[i] for i in range(at, at + length) if self.owner[i] is not None]
        if taken:
            raise RuleError(f"rule {pattern!r} at state {at} overlaps rule {taken[0].pattern!r}")

        rule = Rule(pattern, elements, at)
        for state in range(at, at + length):
            self.owner[state] = rule
        self.rules.append(rule)
        return rule

    def _free_run(self, length, pattern):
        run = 0
        for state in range(self.states):
            run = run + 1 if self.owner[state] is None else 0
            if run == length:
                return state - length + 1
        raise RuleError(f"no run of {length} free states left for rule {pattern!r}")

    def _bits(self, select):
        vector = 0
        for rule in self.rules:
            for index, element in enumerate(rule.elements):
                if select(rule, index, element):
                    vector |= 1 << (rule.first + index)
        return vector

    @property
    def start(self):
        return self._bits(lambda rule, index, element: index == 0)

    @property
    def self_loop(self):
        return self._bits(lambda rule, index, element: element.repeat)

    @property
    def end(self):
        return self._bits(lambda rule, index, element: index == len(rule.elements) - 1)

    def row(self, group, byte):
        value = 0
        for rule in self.rules:
            for index, element in enumerate(rule.elements):
                state = rule.first + index
                if state // GROUP_STATES == group and byte in element.accepted:
                    value |= 1 << (state % GROUP_STATES)
        return value

    def config_words(self, vector):
        return [(vector >> (32 * word)) & 0xFFFF_FFFF for word in range(self.states // 32)]

    def register_writes(self, row_bytes=range(256)):
        writes = []
        last_data = [None] * 4

        # table rows, data registers written only where they change
        for group in range(self.groups):
            for byte in sorted(row_bytes):
                row = self.row(group, byte)
                for index in range(4):
                    data = (row >> (32 * index)) & 0xFFFF_FFFF
                    if data != last_data[index]:
                        writes.append((ADDRESS_TABLE_DATA + 4 * index, data))
                        last_data[index] = data
                writes.append((ADDRESS_TABLE_CMD, (group << 8) | byte))

        # start, self and end words
        for base, vector in ((ADDRESS_START, self.start), (ADDRESS_SELF, self.self_loop), (ADDRESS_END, self.end)):
            for word, data in enumerate(self.config_words(vector)):
                writes.append((base + 4 * word, data))
        return writes

    def load(self, engine, row_bytes=range(256)):
        for address, data in self.register_writes(row_bytes):
            engine.write(address, data)
