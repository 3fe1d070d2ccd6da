"""Reference model of rrc: beats of both directions in, events, counters and log fields out."""

from dataclasses import dataclass, field

# slot types
EMPTY = 0
MEMRD = 1
MEMWR = 2
DRS = 3
NDR = 4
DATA = 5

M2S = 0
S2M = 1

SLOT_NAMES = {EMPTY: "empty", MEMRD: "MemRd", MEMWR: "MemWr", DRS: "DRS", NDR: "NDR", DATA: "data"}
DIRECTION_TYPES = {M2S: (EMPTY, MEMRD, MEMWR, DATA), S2M: (EMPTY, DRS, NDR, DATA)}

# event kinds
MISMATCH = 1
ORPHAN = 2
CRC_ERROR = 3
FORMAT_ERROR = 4
UNTRACKED_READ = 5
UNTRACKED_WRITE = 6
BEATS_LOST = 7

EVENT_NAMES = {
    MISMATCH: "MISMATCH", ORPHAN: "ORPHAN", CRC_ERROR: "CRC_ERROR",
    FORMAT_ERROR: "FORMAT_ERROR", UNTRACKED_READ: "UNTRACKED_READ",
    UNTRACKED_WRITE: "UNTRACKED_WRITE", BEATS_LOST: "BEATS_LOST",
}

COUNTER_NAMES = [
    "M2S_FLITS", "S2M_FLITS", "M2S_CRC_ERRORS", "S2M_CRC_ERRORS",
    "M2S_FORMAT_ERRORS", "S2M_FORMAT_ERRORS", "M2S_BEATS_LOST", "S2M_BEATS_LOST",
    "M2S_SLIPS", "S2M_SLIPS", "READS", "READS_UNTRACKED",
    "WRITES", "WRITES_UNTRACKED", "RETURNS_MATCHED", "MISMATCHES",
    "UNCHECKED", "ORPHANS", "NDR_MATCHED", "NDR_ORPHANS",
    "READS_EXPIRED", "WRITES_EXPIRED", "EVENTS_DROPPED", "DUPLICATE_TAGS",
]
COUNTER_INDEX = {name: n for n, name in enumerate(COUNTER_NAMES)}

# registers
REG_ID = 0x000
REG_STATUS = 0x004
REG_SCRATCH = 0x008
REG_CONTROL = 0x100
REG_READ_TIMEOUT = 0x104
REG_WRITE_TIMEOUT = 0x108
REG_COUNTER_CLEAR = 0x10C
REG_LOG_STATUS = 0x110
REG_LOG_SELECT = 0x114
REG_LOG_DATA = 0x120
REG_COUNTERS = 0x200
ID_VALUE = 0x52524331

IDLE_FLIT_CRC = 0x2DCF
REQ_WAYS = 4
REQ_SETS = 256
SHADOW_SETS = 256
WB_DEPTH = 16
LOSS_GROUPS = 32
DRAIN_DELAY = 16
EVENT_LATENCY = 9

# flits of both directions closer than this in core cycles may pass in either order
CROSS_WINDOW = 8
# margin around the 16-cycle drain delay
DRAIN_WINDOW = DRAIN_DELAY + 4
# the write expiry sweep may add up to this many cycles
SWEEP_SLACK = 40


class Ambiguous(Exception):
    """The outcome depends on timing that the specification leaves free."""


# crc tables
def _crc_table(width, poly):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    table = []
    for byte in range(256):
        crc = byte << (width - 8)
        for _ in range(8):
            crc = ((crc << 1) ^ poly) if crc & top else (crc << 1)
            crc &= mask
        table.append(crc)
    return table


_CRC16_TABLE = _crc_table(16, 0x1021)
_CRC32_TABLE = _crc_table(32, 0x04C11DB7)


def crc16_bytes(data, crc=0xFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ _CRC16_TABLE[((crc >> 8) ^ byte) & 0xFF]
    return crc


def crc32_bytes(data, crc=0xFFFFFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ _CRC32_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def crc16_bits(bits, crc=0xFFFF):
    """Bit-serial CRC-16, for cross-checking the table version."""
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def flit_crc(beats):
    """CRC-16 of a flit, framing bytes 2 and 3 taken as zero."""
    data = bytearray()
    for position, beat in enumerate(beats):
        if position >= 2:
            beat &= (1 << 128) - 1
        data += beat.to_bytes(17, "big")
    return crc16_bytes(data)


def flit_crc_field(beats):
    """The CRC carried in framing bytes 2 and 3."""
    return ((beats[2] >> 128) & 0xFF) | (((beats[3] >> 128) & 0xFF) << 8)


def crc_ok(beats):
    return flit_crc(beats) == flit_crc_field(beats)


def signature(data_slots):
    """CRC-32 data signature over four 128-bit data slots."""
    data = bytearray()
    for slot in data_slots:
        data += slot.to_bytes(16, "big")
    return crc32_bytes(data)


def make_flit(slots, bad_crc=False):
    """Four beats from four (type, bits) slots, with the flit CRC."""
    types = [slot_type for slot_type, _ in slots]
    framing = [types[0] | (types[1] << 4), types[2] | (types[3] << 4), 0, 0]
    beats = [(framing[k] << 128) | slots[k][1] for k in range(4)]
    crc = flit_crc(beats)
    if bad_crc:
        crc ^= 0x0001
    beats[2] |= (crc & 0xFF) << 128
    beats[3] |= (crc >> 8) << 128
    return beats


IDLE_FLIT = make_flit([(EMPTY, 0)] * 4)


def flit_types(beats):
    return [((beats[0] >> 128) & 0xF), ((beats[0] >> 132) & 0xF),
            ((beats[1] >> 128) & 0xF), ((beats[1] >> 132) & 0xF)]


def slot_bits(beats, k):
    return beats[k] & ((1 << 128) - 1)


# slot builders
def header_slot(slot_type, tag, line=0, address_high=0, address_low=0, upper=0):
    address = ((address_high & 0x3F) << 46) | ((line & ((1 << 40) - 1)) << 6) | (address_low & 0x3F)
    return (slot_type, (tag & 0xFFFF) | (address << 16) | ((upper & ((1 << 60) - 1)) << 68))


def tag_slot(slot_type, tag, upper=0):
    return (slot_type, (tag & 0xFFFF) | ((upper & ((1 << 112) - 1)) << 16))


def data_bytes(seed):
    """64 deterministic data bytes for a seed (xorshift32)."""
    state = (seed * 0x9E3779B1 + 0x7F4A7C15) & 0xFFFFFFFF
    if state == 0:
        state = 1
    out = bytearray()
    for _ in range(16):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        out += state.to_bytes(4, "little")
    return bytes(out)


def data_slots(payload):
    """Four 128-bit data slots from 64 bytes, byte 0 in slot 0 bits [7:0]."""
    return [int.from_bytes(payload[16 * j:16 * j + 16], "little") for j in range(4)]


def line_set(line):
    return line & 0xFF


def line_group(line):
    return line & 0x1F


def tag_set(tag):
    return (tag & 0xFF) ^ ((tag >> 8) & 0xFF)


@dataclass
class Message:
    kind: str              # 'memrd', 'drs_header', 'ndr', 'body', 'abort'
    slot_type: int = 0
    tag: int = 0
    line: int = 0
    slot: int = 0
    signature: int = 0


@dataclass
class Event:
    time: int
    kind: int
    direction: int
    tag: int = 0
    line: int = 0
    received: int = 0
    shadow: int = 0
    optional: bool = False
    sent: bool = True
    logged: bool = True
    note: str = ""

    def record(self, timestamp=0):
        return ((self.kind << 60) | (self.direction << 59) | ((timestamp & 0xFFFF) << 40)
                | ((self.tag & 0xFFFF) << 24) | (self.line & 0xFFFFFF))

    def log_line(self):
        return self.line & ((1 << 40) - 1)


class Parser:
    """Framing, CRC and format check of one direction."""

    def __init__(self, direction):
        self.direction = direction
        self.reset()

    def reset(self):
        self.locked = False
        self.group = []
        self.fails = 0
        self.skip = 0
        self.open = None
        self.after_discard = True

    def beat(self, data, lost=False):
        """Returns a list of outcomes for this beat."""
        out = []
        if lost:
            out.append(("beats_lost",))
            if self.open is not None:
                out.append(("abort",))
            self.open = None
            self.group = []
            self.skip = 0
            self.locked = False
            self.fails = 0
            self.after_discard = True
        if self.skip:
            self.skip -= 1
            return out
        self.group.append(data)
        if len(self.group) < 4:
            return out
        beats = self.group
        self.group = []
        good = crc_ok(beats)
        if not self.locked:
            if not good:
                out.append(("slip",))
                self.skip = 1
                self.after_discard = True
                return out
            self.locked = True
            self.fails = 0
            out += self._flit(beats)
            return out
        if not good:
            out.append(("crc_error",))
            if self.open is not None:
                out.append(("abort",))
            self.open = None
            self.after_discard = True
            self.fails += 1
            if self.fails == 4:
                self.locked = False
                self.fails = 0
            return out
        self.fails = 0
        out += self._flit(beats)
        return out

    def _flit(self, beats):
        out = [("flit",)]
        types = flit_types(beats)
        # leading data slots after a discard are the rest of a lost message
        if self.after_discard and self.open is None:
            for k in range(4):
                if types[k] != DATA:
                    break
                types[k] = EMPTY
        self.after_discard = False
        needed = self.open["needed"] if self.open else 0
        well_formed = True
        for slot_type in types:
            if slot_type not in DIRECTION_TYPES[self.direction]:
                well_formed = False
                break
            if needed:
                if slot_type != DATA:
                    well_formed = False
                    break
                needed -= 1
            elif slot_type == DATA:
                well_formed = False
                break
            elif slot_type in (MEMWR, DRS):
                needed = 4
        if not well_formed:
            out.append(("format_error",))
            if self.open is not None:
                out.append(("abort",))
            self.open = None
            self.after_discard = True
            return out
        messages = []
        for k, slot_type in enumerate(types):
            bits = slot_bits(beats, k)
            tag = bits & 0xFFFF
            line = (bits >> 22) & ((1 << 40) - 1)
            if slot_type == MEMRD:
                messages.append(Message("memrd", MEMRD, tag, line, k))
            elif slot_type == NDR:
                messages.append(Message("ndr", NDR, tag, 0, k))
            elif slot_type == DRS:
                messages.append(Message("drs_header", DRS, tag, 0, k))
                self.open = {"type": DRS, "tag": tag, "line": 0, "needed": 4, "data": []}
            elif slot_type == MEMWR:
                self.open = {"type": MEMWR, "tag": tag, "line": line, "needed": 4, "data": []}
            elif slot_type == DATA:
                self.open["data"].append(bits)
                self.open["needed"] -= 1
                if self.open["needed"] == 0:
                    body = self.open
                    self.open = None
                    messages.append(Message("body", body["type"], body["tag"], body["line"], k,
                                            signature(body["data"])))
        out.append(("messages", messages))
        return out


@dataclass
class Read:
    tag: int
    line: int
    way: int
    insert_time: int
    insert_seq: int
    old: object                     # shadow signature at insert, or None
    open_writes: set = field(default_factory=set)


@dataclass
class Write:
    wid: int
    tag: int
    line: int
    sig: int
    tracked_time: int
    tracked_seq: int
    ndr: bool = False
    completed: bool = False
    drained: bool = False
    complete_time: int = -1
    drain_time: int = -1
    drain_seq: int = -1
    displaced: object = None
    in_buffer: bool = True
    poisoned: bool = False
    poisoned_drain: bool = False


class Rrc:
    """The block, from FIFO output to events, counters and log fields."""

    def __init__(self, read_timeout=0x40, write_timeout=0x40, control=0x3):
        self.parsers = [Parser(M2S), Parser(S2M)]
        self.counters = [0] * 24
        self.events = []
        self.time = -1
        self.seq = 0
        self.control = control
        self.read_timeout_history = [(-1, read_timeout)]
        self.write_timeout_history = [(-1, write_timeout)]
        self.requests = [[None] * REQ_WAYS for _ in range(REQ_SETS)]
        self.writes = {}
        self.buffer = []
        self.next_wid = 0
        self.shadow = [dict() for _ in range(SHADOW_SETS)]
        self.shadow_unsure = [dict() for _ in range(SHADOW_SETS)]
        self.group_loss = [-1] * LOSS_GROUPS
        self.group_loss_unsure = [-1] * LOSS_GROUPS
        self.global_loss = -1
        self.recent_drains = []
        self.loss_times = []
        self.open_drs = None
        self.last_message_flit = [None, None]
        # the core reset also resets the M2S parser, which counts as lost M2S content
        self._content_lost(-1)

    # registers
    def write_register(self, time, address, value):
        self.advance(time)
        if address == REG_CONTROL:
            self.control = value & 0x3
        elif address == REG_READ_TIMEOUT:
            value &= 0xFFFF
            if any(True for _ in self._reads()) and value != self.read_timeout(time):
                raise Ambiguous("READ_TIMEOUT changed with reads outstanding")
            self.read_timeout_history.append((time, value))
        elif address == REG_WRITE_TIMEOUT:
            value &= 0xFFFF
            if any(not w.drained for w in self.buffer) and value != self.write_timeout(time):
                raise Ambiguous("WRITE_TIMEOUT changed with writes outstanding")
            self.write_timeout_history.append((time, value))
        elif address == REG_COUNTER_CLEAR:
            if value & 1:
                self.counters = [0] * 24

    @staticmethod
    def _setting(history, time):
        value = history[0][1]
        for start, setting in history:
            if start <= time:
                value = setting
        return value

    def read_timeout(self, time):
        return self._setting(self.read_timeout_history, time)

    def write_timeout(self, time):
        return self._setting(self.write_timeout_history, time)

    def _count(self, name, amount=1):
        n = COUNTER_INDEX[name]
        self.counters[n] = (self.counters[n] + amount) & 0xFFFFFFFF

    def _reads(self):
        for ways in self.requests:
            for entry in ways:
                if entry is not None:
                    yield entry

    # beats
    def beat(self, time, direction, data, lost=False):
        """A beat leaves the FIFO of its direction in core cycle time."""
        self.advance(time)
        name = "M2S" if direction == M2S else "S2M"
        for outcome in self.parsers[direction].beat(data, lost):
            what = outcome[0]
            if what == "slip":
                self._count(name + "_SLIPS")
            elif what == "flit":
                self._count(name + "_FLITS")
            elif what == "crc_error":
                self._count(name + "_CRC_ERRORS")
                self._error_flit(time, direction, CRC_ERROR)
            elif what == "format_error":
                self._count(name + "_FORMAT_ERRORS")
                self._error_flit(time, direction, FORMAT_ERROR)
            elif what == "beats_lost":
                self._count(name + "_BEATS_LOST")
                self._error_flit(time, direction, BEATS_LOST)
            elif what == "abort":
                if direction == S2M:
                    self.open_drs = None
            elif what == "messages":
                if outcome[1]:
                    self._cross_check(time, direction)
                for message in outcome[1]:
                    self._message(time, direction, message)

    def _cross_check(self, time, direction):
        other = self.last_message_flit[1 - direction]
        if other is not None and time - other < CROSS_WINDOW:
            raise Ambiguous(f"flits of both directions within {CROSS_WINDOW} cycles at {time}")
        self.last_message_flit[direction] = time

    def _error_flit(self, time, direction, kind):
        self._cross_check(time, direction)
        self._event(time, kind, direction)
        if direction == M2S:
            self._content_lost(time)
        else:
            self._s2m_content_lost()

    def _s2m_content_lost(self):
        # a lost DRS or NDR can leave an entry that a later read of its tag meets: every line has a loss
        self.seq += 1
        self.global_loss = self.seq

    def _content_lost(self, time):
        for write in getattr(self, "buffer", []):
            if not write.drained:
                write.poisoned = True
        self.seq += 1
        self.global_loss = self.seq
        self.loss_times.append(time)
        self.shadow = [dict() for _ in range(SHADOW_SETS)]
        self.shadow_unsure = [dict() for _ in range(SHADOW_SETS)]

    # events
    def _event(self, time, kind, direction, tag=0, line=0, received=0, shadow=0,
               optional=False, note=""):
        sent = bool(self.control & 1)
        logged = sent and bool(self.control & 2)
        event = Event(time, kind, direction, tag, line, received, shadow, optional, sent,
                      logged, note)
        self.events.append(event)
        recent = [e for e in self.events if e.sent and time - e.time < 16]
        if len(recent) > 12:
            raise Ambiguous("an event burst may fill the event queue")
        return event

    # timing
    def advance(self, time):
        """Expire the reads and writes whose time has certainly come."""
        if time < self.time:
            raise ValueError("time goes backwards")
        self.time = time
        period = self.read_timeout(time) * 256
        if period:
            for ways in self.requests:
                for way, entry in enumerate(ways):
                    if entry is not None and time - entry.insert_time >= 2 * period + 4:
                        ways[way] = None
                        self._count("READS_EXPIRED")
        period = self.write_timeout(time) * 256
        if period:
            for write in list(self.buffer):
                if not write.drained and time - write.tracked_time >= 2 * period + SWEEP_SLACK + 4:
                    self._expire_write(time, write)

    def unsure_expiry(self, time):
        """Raise when an entry may be expiring at time."""
        period = self.read_timeout(time) * 256
        if period:
            for entry in self._reads():
                if period - 4 <= time - entry.insert_time < 2 * period + 4:
                    raise Ambiguous(f"read 0x{entry.tag:04x} may be expiring at {time}")
        period = self.write_timeout(time) * 256
        if period:
            for write in self.buffer:
                if not write.drained and period - 4 <= time - write.tracked_time < 2 * period + SWEEP_SLACK + 4:
                    raise Ambiguous(f"write {write.wid} may be expiring at {time}")

    def _drain_check(self, time, line=None, allocate=False):
        self.recent_drains = [(when, drained) for when, drained in self.recent_drains
                              if time - when <= DRAIN_WINDOW]
        for when, drained_line in self.recent_drains:
            if allocate:
                raise Ambiguous(f"write buffer allocation at {time} within the drain delay")
            if line is not None and (line_set(line) == line_set(drained_line)
                                     or line_group(line) == line_group(drained_line)):
                raise Ambiguous(f"line 0x{line:x} used at {time} within the drain delay")

    # shadow table
    def shadow_lookup(self, line):
        if line in self.shadow_unsure[line_set(line)]:
            raise Ambiguous(f"shadow entry of line 0x{line:x} may have been evicted")
        return self.shadow[line_set(line)].get(line)

    def _remove_shadow(self, line):
        self.seq += 1
        index = line_set(line)
        if line in self.shadow_unsure[index]:
            del self.shadow_unsure[index][line]
            self.group_loss_unsure[line_group(line)] = self.seq
        elif line in self.shadow[index]:
            del self.shadow[index][line]
            self.group_loss[line_group(line)] = self.seq
        else:
            # a purge of an absent line may or may not count as a loss
            self.group_loss_unsure[line_group(line)] = self.seq

    def _shadow_write(self, line, sig):
        """Drain a signature, returning the displaced one or None."""
        index = line_set(line)
        certain = self.shadow[index]
        unsure = self.shadow_unsure[index]
        if line in unsure:
            raise Ambiguous(f"drain to line 0x{line:x}, which may have been evicted")
        if line in certain:
            displaced = certain[line]
            certain[line] = sig
            return displaced
        if unsure:
            raise Ambiguous(f"drain into shadow set {index} after an eviction")
        if len(certain) < 4:
            certain[line] = sig
            return None
        # the victim is the rotating pointer's, which the model leaves open
        self.shadow_unsure[index] = dict(certain)
        self.shadow[index] = {line: sig}
        self.seq += 1
        self.group_loss[line_group(line)] = self.seq
        return None

    # messages
    def _message(self, time, direction, message):
        self.unsure_expiry(time)
        if message.kind == "memrd":
            self._insert(time, message)
        elif message.kind == "drs_header":
            self._lookup(time, message)
        elif message.kind == "ndr":
            self._ndr(time, message)
        elif message.kind == "body" and message.slot_type == MEMWR:
            self._track(time, message)
        elif message.kind == "body" and message.slot_type == DRS:
            self._check(time, message)

    def _insert(self, time, message):
        self._drain_check(time, message.line)
        self.seq += 1
        ways = self.requests[tag_set(message.tag)]
        for step in range(4):
            way = (message.slot + step) % 4
            if ways[way] is None:
                break
        else:
            self._count("READS_UNTRACKED")
            self._event(time, UNTRACKED_READ, M2S, message.tag, message.line, note="full set")
            return
        old = self.shadow_lookup(message.line)
        open_writes = {w.wid for w in self.buffer if w.line == message.line and not w.drained}
        ways[way] = Read(message.tag, message.line, way, time, self.seq, old, open_writes)
        self._count("READS")

    def orphan_state(self, time):
        """'quiet', 'loud' or 'unsure' for an orphan DRS header at time."""
        loss = self.loss_times[-1]
        values = [self.read_timeout(loss)]
        values += [v for start, v in self.read_timeout_history if loss < start <= time]
        if all(v == 0 for v in values):
            return "loud"
        if 0 in values:
            return "unsure"
        age = time - loss
        if age < min(values) * 256 - 4:
            return "quiet"
        if age >= 2 * max(values) * 256 + 8:
            return "loud"
        return "unsure"

    def _lookup(self, time, message):
        self.seq += 1
        ways = self.requests[tag_set(message.tag)]
        hits = [way for way in range(4) if ways[way] is not None and ways[way].tag == message.tag]
        if not hits:
            self._count("ORPHANS")
            state = self.orphan_state(time)
            if state != "quiet":
                self._event(time, ORPHAN, S2M, message.tag, 0, optional=(state == "unsure"),
                            note="orphan")
            self.open_drs = ("orphan",)
            return
        if len(hits) > 1:
            for way in hits:
                ways[way] = None
            self._count("DUPLICATE_TAGS")
            self._count("UNCHECKED")
            self.open_drs = ("duplicate",)
            return
        read = ways[hits[0]]
        ways[hits[0]] = None
        self._drain_check(time, read.line)
        at_header = self.shadow_lookup(read.line)
        self.open_drs = ("read", read, at_header, self._line_state(read.line))

    def _line_state(self, line):
        return tuple((w.wid, w.drained) for w in self.buffer if w.line == line)

    def _check(self, time, message):
        pending = self.open_drs
        self.open_drs = None
        if pending is None or pending[0] != "read":
            return
        _, read, at_header, state_at_header = pending
        line = read.line
        self._drain_check(time, line)
        if self._line_state(line) != state_at_header:
            raise Ambiguous("write buffer of the line changed between DRS header and body")
        group = line_group(line)
        if self.group_loss_unsure[group] > read.insert_seq:
            raise Ambiguous(f"possible loss in group {group} after the insert of 0x{read.tag:04x}")

        # values allowed since the insert
        allowed = set()
        if read.old is not None:
            allowed.add(read.old)
        for w in self.writes.values():
            if w.line == line and (w.wid in read.open_writes or w.tracked_seq > read.insert_seq):
                allowed.add(w.sig)

        # values that the block still holds, and whether it knows the old value
        unknown = at_header is None
        if self.group_loss[group] > read.insert_seq or self.global_loss > read.insert_seq:
            unknown = True
        retained = set()
        if at_header is not None:
            retained.add(at_header)
        for w in self.writes.values():
            if w.line != line:
                continue
            if w.drained and w.drain_seq > read.insert_seq and w.displaced is None:
                unknown = True
            if not w.in_buffer:
                continue
            if not w.drained:
                retained.add(w.sig)
            elif w.drain_seq > read.insert_seq:
                retained.add(w.sig)
                if w.displaced is not None:
                    retained.add(w.displaced)

        received = message.signature
        poisoned_since = any(w.line == line and w.poisoned_drain and w.drain_seq > read.insert_seq
                             for w in self.writes.values())
        if poisoned_since and received in allowed:
            raise Ambiguous("a write of the line drained poisoned after the insert")
        if received in allowed and received in retained:
            self._count("RETURNS_MATCHED")
        elif received in allowed:
            raise Ambiguous("a return equals an allowed value that the block has lost")
        elif received in retained:
            raise Ambiguous("a return equals a held value that is not allowed")
        elif unknown:
            self._count("UNCHECKED")
        else:
            self._count("MISMATCHES")
            self._event(time, MISMATCH, S2M, message.tag, line, received, at_header,
                        note="mismatch")

    def _track(self, time, message):
        self.seq += 1
        line = message.line
        if len(self.buffer) >= WB_DEPTH:
            drained = [w for w in self.buffer if w.drained]
            if drained:
                self._drain_check(time, allocate=True)
                first = min(drained, key=lambda w: w.drain_seq)
                for other in drained:
                    if other is not first and other.line != first.line \
                            and abs(other.drain_time - first.drain_time) <= DRAIN_WINDOW:
                        raise Ambiguous("the first drained entry is not certain")
                first.in_buffer = False
                self.buffer.remove(first)
                self.group_loss[line_group(first.line)] = self.seq
            else:
                self._drain_check(time, line)
                self._count("WRITES_UNTRACKED")
                self._event(time, UNTRACKED_WRITE, M2S, message.tag, line, note="untracked write")
                self._remove_shadow(line)
                self._poison_older(line, None)
                return
        self.seq += 1
        write = Write(self.next_wid, message.tag, line, message.signature, time, self.seq)
        self.next_wid += 1
        self.writes[write.wid] = write
        self.buffer.append(write)
        self._count("WRITES")

    def _ndr(self, time, message):
        self.seq += 1
        candidates = [w for w in self.buffer if w.tag == message.tag and not w.ndr]
        waiting = [w for w in self.buffer if w.tag == message.tag and w.ndr and not w.completed]
        if not candidates:
            if waiting:
                raise Ambiguous("NDR tag has only writes that wait for an older write")
            self._count("NDR_ORPHANS")
            return
        write = candidates[0]
        if waiting and waiting[0].tracked_seq < write.tracked_seq:
            raise Ambiguous("NDR tag has an older write that waits for an older write")
        write.ndr = True
        self._count("NDR_MATCHED")
        self._complete(time, write.line)

    def _complete(self, time, line):
        for write in [w for w in self.buffer if w.line == line]:
            if write.drained:
                continue
            if not write.ndr:
                break
            write.completed = True
            write.complete_time = time
            self._drain(time, write)

    def _drain(self, time, write):
        self.seq += 1
        if write.poisoned:
            self._remove_shadow(write.line)
            write.poisoned_drain = True
            write.displaced = None
        else:
            write.displaced = self._shadow_write(write.line, write.sig)
        self.seq += 1
        write.drained = True
        write.drain_time = time
        write.drain_seq = self.seq
        self.recent_drains.append((time, write.line))

    def _poison_older(self, line, write):
        """The older undrained writes of a line whose write was lost remove its entry."""
        for older in self.buffer:
            if older is write:
                break
            if older.line == line and not older.drained:
                older.poisoned = True

    def _expire_write(self, time, write):
        self._poison_older(write.line, write)
        write.in_buffer = False
        self.buffer.remove(write)
        self._count("WRITES_EXPIRED")
        self._remove_shadow(write.line)
        self._complete(time, write.line)

    # results
    def finish(self, time):
        self.advance(time)
        self.unsure_expiry(time)
        return self.events
