import enum

ID_VALUE = 0x5258_4503
LEGAL_STATES = (384, 512, 640)
GROUP_STATES = 128
LANES = 4
EMPTY_SLOT = 0xFFC0_0000
OFFSET_MODULUS = 1 << 16
COUNTER_MODULUS = 1 << 32
FLOW_CHANGE_IDLE = 2

ADDRESS_MASK = 0xFFF
ADDRESS_ID = 0x000
ADDRESS_STATES = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_TABLE_DATA = 0x010
ADDRESS_TABLE_CMD = 0x020
ADDRESS_FLOW_CLEAR = 0x024
ADDRESS_BEAT_COUNT = 0x030
ADDRESS_REPORT_COUNT = 0x034
ADDRESS_START = 0x100
ADDRESS_SELF = 0x200
ADDRESS_END = 0x300

STATUS_CORE_RESET = 1 << 0
FLOW_MASK = 0x3F

CONFIG_KINDS = {ADDRESS_START: "start", ADDRESS_SELF: "self", ADDRESS_END: "end"}


class Response(enum.Enum):
    OKAY = 0
    ERROR = 1


class UndefinedRow(Exception):
    pass


class CoreInReset(Exception):
    pass


def pack_report(state, flow, offset):
    return (state << 22) | (flow << 16) | offset


def pack_words(reports):
    words = []
    for index in range(0, len(reports), 2):
        lower = reports[index]
        upper = reports[index + 1] if index + 1 < len(reports) else EMPTY_SLOT
        words.append((upper << 32) | lower)
    return words


def idle_cycles_for_hits(count):
    if count <= 2:
        return 0
    return (count + 1) // 2 - 1


def keep_lanes(keep):
    return [lane for lane in range(LANES) if (keep >> lane) & 1]


class BeatResult:
    def __init__(self, processed, flow_change, offset, reports):
        self.processed = processed
        self.flow_change = flow_change
        self.offset = offset
        self.reports = reports

    @property
    def words(self):
        return pack_words(self.reports)

    @property
    def allowed_cycles(self):
        cycles = 1 + idle_cycles_for_hits(len(self.reports))
        if self.flow_change:
            cycles += FLOW_CHANGE_IDLE
        return cycles


class Engine:
    def __init__(self, states=512):
        if states not in LEGAL_STATES:
            raise ValueError(f"STATES must be one of {LEGAL_STATES}, not {states}")
        self.states = states
        self.groups = states // GROUP_STATES
        self.config_words = states // 32
        self.mask = (1 << states) - 1

        # symbol tables and table data keep their contents through both resets
        self.rows = [[None] * 256 for _ in range(self.groups)]
        self.accept = [0] * 256
        self.defined = [0] * 256
        self.table_data = [None] * 4

        self.core_reset_asserted = False
        self.reset_core()

    # core domain reset

    def reset_core(self):
        self.start = 0
        self.self_loop = 0
        self.end = 0
        self.vector = 0
        self.context = {}
        self.current_flow = None
        self.in_packet = False
        self.base = 0
        self.beat_count = 0
        self.report_count = 0
        self.allowed_cycles = 0

    def assert_core_reset(self):
        self.core_reset_asserted = True
        self.reset_core()

    def release_core_reset(self):
        self.core_reset_asserted = False

    def reset_ahb(self):
        pass

    # register port

    def _decode(self, address, size):
        if size != 2 or address & 3:
            return None
        return address & ADDRESS_MASK

    def _config_word(self, offset):
        base = offset & ~0xFF
        if base not in CONFIG_KINDS:
            return None
        word = (offset & 0xFF) >> 2
        if word >= self.config_words:
            return None
        return CONFIG_KINDS[base], word

    def _is_core(self, offset):
        if offset in (ADDRESS_TABLE_CMD, ADDRESS_FLOW_CLEAR, ADDRESS_BEAT_COUNT, ADDRESS_REPORT_COUNT):
            return True
        return self._config_word(offset) is not None

    def write(self, address, data, size=2):
        offset = self._decode(address, size)
        if offset is None:
            return Response.ERROR
        data &= 0xFFFF_FFFF

        if self._is_core(offset) and self.core_reset_asserted:
            return Response.ERROR

        if ADDRESS_TABLE_DATA <= offset < ADDRESS_TABLE_DATA + 16:
            self.table_data[(offset - ADDRESS_TABLE_DATA) >> 2] = data
        elif offset == ADDRESS_TABLE_CMD:
            self._table_command(data & 0xFF, (data >> 8) & 0x7)
        elif offset == ADDRESS_FLOW_CLEAR:
            self._clear_flow(data & FLOW_MASK)
        elif self._config_word(offset) is not None:
            kind, word = self._config_word(offset)
            self._config_write(kind, word, data)
        return Response.OKAY

    def read(self, address, size=2):
        offset = self._decode(address, size)
        if offset is None:
            return Response.ERROR, None

        if self._is_core(offset) and self.core_reset_asserted:
            return Response.ERROR, None

        if offset == ADDRESS_ID:
            return Response.OKAY, ID_VALUE
        if offset == ADDRESS_STATES:
            return Response.OKAY, self.states
        if offset == ADDRESS_STATUS:
            return Response.OKAY, STATUS_CORE_RESET if self.core_reset_asserted else 0
        if ADDRESS_TABLE_DATA <= offset < ADDRESS_TABLE_DATA + 16:
            return Response.OKAY, self.table_data[(offset - ADDRESS_TABLE_DATA) >> 2]
        if offset == ADDRESS_BEAT_COUNT:
            return Response.OKAY, self.beat_count
        if offset == ADDRESS_REPORT_COUNT:
            return Response.OKAY, self.report_count
        if self._config_word(offset) is not None:
            kind, word = self._config_word(offset)
            return Response.OKAY, (self._config_vector(kind) >> (32 * word)) & 0xFFFF_FFFF
        return Response.OKAY, 0

    def _table_command(self, byte, group):
        if group >= self.groups:
            return
        if None in self.table_data:
            raise UndefinedRow(f"TABLE_CMD for row {byte} of group {group} with table data never written")

        row = 0
        for index, value in enumerate(self.table_data):
            row |= value << (32 * index)
        self.rows[group][byte] = row
        self.allowed_cycles += 1

        shift = GROUP_STATES * group
        field = ((1 << GROUP_STATES) - 1) << shift
        self.accept[byte] = (self.accept[byte] & ~field) | (row << shift)
        self.defined[byte] |= 1 << group

    # the clear falls between two beats, so a save ahead of it is dropped and one behind it stands
    def _clear_flow(self, flow):
        self.context.pop(flow, None)
        if flow == self.current_flow:
            self.vector = 0
        self.allowed_cycles += 1

    def _config_vector(self, kind):
        return {"start": self.start, "self": self.self_loop, "end": self.end}[kind]

    def _config_write(self, kind, word, data):
        field = 0xFFFF_FFFF << (32 * word)
        value = (self._config_vector(kind) & ~field) | (data << (32 * word))
        if kind == "start":
            self.start = value
        elif kind == "self":
            self.self_loop = value
        else:
            self.end = value
        self.allowed_cycles += 1

    # byte stream

    def beat(self, data, keep=0xF, flow=0, sop=False, eop=False):
        if self.core_reset_asserted:
            raise CoreInReset("in_ready is low while the core domain is in reset")

        if not sop and not self.in_packet:
            self.allowed_cycles += 1
            return BeatResult(False, False, None, [])

        flow_change = False
        if sop:
            flow_change = self.current_flow is None or flow != self.current_flow
            if flow_change:
                self._switch_flow(flow)
            self.in_packet = True
            self.base = 0

        reports = self._scan(data, keep)
        result = BeatResult(True, flow_change, self.base, reports)

        self.beat_count = (self.beat_count + 1) % COUNTER_MODULUS
        self.allowed_cycles += result.allowed_cycles
        self.base = (self.base + LANES) % OFFSET_MODULUS
        if eop:
            self.in_packet = False
        return result

    def _switch_flow(self, flow):
        if self.current_flow is not None:
            self.context[self.current_flow] = self.vector
        self.vector = self.context.get(flow, 0)
        self.current_flow = flow

    def _scan(self, data, keep):
        reports = []
        vector = self.vector
        for lane in keep_lanes(keep):
            byte = (data >> (8 * lane)) & 0xFF
            if self.defined[byte] != (1 << self.groups) - 1:
                missing = [g for g in range(self.groups) if not (self.defined[byte] >> g) & 1]
                raise UndefinedRow(f"byte {byte:#04x} reads row never loaded in groups {missing}")
            enable = self.start | ((vector << 1) & self.mask) | (self.self_loop & vector)
            vector = self.accept[byte] & enable
            hits = vector & self.end
            offset = self.base + lane
            state = 0
            while hits:
                if hits & 1:
                    reports.append(pack_report(state, self.current_flow, offset))
                hits >>= 1
                state += 1
        self.vector = vector
        return reports

    def take_words(self, words):
        for word in words:
            self.report_count += 1 if (word >> 32) == EMPTY_SLOT else 2
        self.report_count %= COUNTER_MODULUS


def run_stream(engine, beats):
    words = []
    for beat in beats:
        result = engine.beat(**beat)
        engine.take_words(result.words)
        words.extend(result.words)
    return words
