#!/usr/bin/env python3
"""Reference model of the Dolores-DSIRX receiver, written from its specification.

Run with --self-test, or with --case FILE --out FOLDER to write the stimulus and
the expected results of a test case (see tests/cases/).
"""

import argparse
import json
import os
import random
import sys
from dataclasses import dataclass

# WIRE STATES AND SYMBOLS
STATE_CODES = {"+x": 0b100, "-x": 0b011, "+y": 0b010, "-y": 0b101, "+z": 0b001, "-z": 0b110}
LETTER_SIGN = {code: ("xyz".index(name[1]), name[0] == "-") for name, code in STATE_CODES.items()}
CODE_OF = {value: code for code, value in LETTER_SIGN.items()}
IDLE_STATE = STATE_CODES["+x"]


def symbol_between(previous, current):
    if previous not in LETTER_SIGN or current not in LETTER_SIGN or previous == current:
        return None
    letter_a, negative_a = LETTER_SIGN[previous]
    letter_b, negative_b = LETTER_SIGN[current]
    if letter_a == letter_b:
        return 4
    rotate = 1 if letter_b == (letter_a + 1) % 3 else 0
    return 2 * rotate + (negative_a != negative_b)


def state_after(state, symbol):
    letter, negative = LETTER_SIGN[state]
    if symbol == 4:
        return CODE_OF[(letter, not negative)]
    letter = (letter + (1 if symbol & 2 else 2)) % 3
    return CODE_OF[(letter, negative != bool(symbol & 1))]


# WORDS AND MAPPING
WEIGHTS = (1, 5**6, 5**5, 5**4, 5**3, 5**2, 5)    # w0 to w6
DATA_WORDS = 1 << 16
SYNC_BASE = 78103                                 # 3,4,4,4,4,4,s is SYNC_BASE + 5s
POST_VALUE = 78124


def word_value(symbols):
    return sum(weight * symbol for weight, symbol in zip(WEIGHTS, symbols))


def word_symbols(value):
    rest = value // 5
    high = [(rest // 5**(5 - i)) % 5 for i in range(6)]
    return [value % 5] + high


def sync_symbols(sync_type):
    return [3, 4, 4, 4, 4, 4, sync_type]


POST_SYMBOLS = [4] * 7


def classify(symbols):
    if None in symbols:
        return ("error", 0)
    value = word_value(symbols)
    if value < DATA_WORDS:
        return ("data", value)
    if value == POST_VALUE:
        return ("post", 0)
    if SYNC_BASE <= value <= SYNC_BASE + 20 and (value - SYNC_BASE) % 5 == 0:
        return ("sync", (value - SYNC_BASE) // 5)
    return ("error", 0)


# CRC AND SCRAMBLER
SEEDS = (0x1D0B, 0x6A35, 0xB2C1, 0xE5F9, 0x3F47)


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc


def lfsr_advance(lfsr, steps=16):
    for _ in range(steps):
        feedback = ((lfsr >> 15) ^ (lfsr >> 13) ^ (lfsr >> 12) ^ (lfsr >> 10)) & 1
        lfsr = ((lfsr << 1) & 0xFFFF) | feedback
    return lfsr


def scramble(words, enabled):
    """Apply the scrambler to a list of (kind, value) words; it is its own inverse."""
    lfsr = SEEDS[3]
    result = []
    for kind, value in words:
        if kind == "sync":
            lfsr = SEEDS[value]
        elif kind == "data" and enabled:
            value ^= lfsr
            lfsr = lfsr_advance(lfsr)
        result.append((kind, value))
    return result


# PACKETS
TRIOS = 4
DT_DCS_LONG_WRITE = 0x39
DT_RGB888 = 0x3E
DT_RGB101010 = 0x0D
DT_COMPRESSED = 0x0B
PIXEL_TYPES = (DT_RGB888, DT_RGB101010, DT_COMPRESSED)
LINE_PIXELS = 1440
LINE_WORDS = 720


def is_long(data_id):
    # DSI long packets are the data types whose low nibble is 9 to E.
    return 0x9 <= (data_id & 0xF) <= 0xE


@dataclass
class Packet:
    data_id: int
    word_count: int
    payload: bytes = b""
    sync_type: int = 3


def header_words(packet):
    head = bytes([0, packet.data_id, packet.word_count & 0xFF, packet.word_count >> 8])
    return [packet.data_id << 8, packet.word_count, crc16(head)]


def payload_stream(payload):
    body = payload + crc16(payload).to_bytes(2, "little")
    return body + bytes(-len(body) % 8)


def payload_words(packet):
    if not is_long(packet.data_id):
        return 0
    return (packet.word_count + 2 + 7) // 8


def trio_words(packet, trio):
    header = [("data", word) for word in header_words(packet)]
    words = [("sync", packet.sync_type)] + header + [("sync", packet.sync_type)] + header
    if is_long(packet.data_id):
        stream = payload_stream(packet.payload)
        for m in range(len(stream) // 8):
            words.append(("data", stream[8 * m + 2 * trio] | stream[8 * m + 2 * trio + 1] << 8))
    return words


# TRANSMITTER
def burst_symbols(words, lead, post_words=1):
    symbols = [3] * lead
    for kind, value in words:
        if kind == "sync":
            symbols += sync_symbols(value)
        else:
            symbols += word_symbols(value)
    symbols += POST_SYMBOLS * post_words
    return symbols


def wire_cycles(symbols, state):
    """Turn burst symbols into rclk cycles of 14 states; the last cycle is padded with symbol 4."""
    symbols = symbols + [4] * (-len(symbols) % 14)
    cycles = []
    for start in range(0, len(symbols), 14):
        states = []
        for symbol in symbols[start:start + 14]:
            state = state_after(state, symbol)
            states.append(state)
        cycles.append((1, pack_states(states)))
    return cycles, state


def pack_states(states):
    return sum(code << (3 * i) for i, code in enumerate(states))


def idle_cycles(count, state):
    return [(0, pack_states([state] * 14))] * count


# RECEIVER: PARTITION
@dataclass
class EbWord:
    kind: str       # data, sync, end, filler
    data: int = 0
    start: int = 0  # tag[1]
    flag: int = 0   # tag[0]
    burst: int = 0
    time: int = 0   # symbol index at which the word ends

    def tag(self):
        code = {"data": 0, "sync": 1, "end": 2, "filler": 3}[self.kind]
        return code << 2 | self.start << 1 | self.flag


class TrioReceiver:
    def __init__(self):
        self.previous_state = None
        self.history = [None] * 13
        self.history_active = [False] * 13
        self.was_active = False
        self.mode = "idle"
        self.offset = 0
        self.bursts = 0
        self.cycle_index = 0
        self.words = []
        self.scramble_enable = False
        self.first_sync = False
        self.lfsr = SEEDS[3]
        self.header = []

    def cycle(self, active, state_bits, scramble_enable=False):
        states = [(state_bits >> (3 * i)) & 7 for i in range(14)]
        symbols = []
        for state in states:
            symbols.append(symbol_between(self.previous_state, state))
            self.previous_state = state
        window = self.history + symbols
        live = self.history_active + [bool(active)] * 14
        self.history = window[-13:]
        self.history_active = live[-13:]
        time = self.cycle_index * 14 - 13
        self.cycle_index += 1

        if active and not self.was_active:
            self.bursts += 1
            self.mode = "search"
        self.was_active = bool(active)

        if self.mode == "search" and active:
            for offset in range(14):
                kind, value = classify(window[offset:offset + 7])
                if kind == "sync" and all(live[offset:offset + 7]):
                    self.mode = "locked"
                    self.offset = offset
                    self.first_sync = True
                    self.scramble_enable = scramble_enable
                    break

        # Words are aligned one cycle late, so a post word that ends in the last
        # active cycle is still decoded after fe_active has fallen.
        if self.mode == "locked":
            pair = []
            for start in (self.offset, self.offset + 7):
                if all(live[start:start + 7]):
                    pair.append(classify(window[start:start + 7]))
                else:
                    pair.append(("cut", 0))
            self.entry(pair, time + self.offset + 6)
        elif not active:
            self.mode = "idle"

    def entry(self, pair, time):
        for position, (kind, value) in enumerate(pair):
            word = self.word(kind, value)
            word.burst = self.bursts
            word.time = time + 7 * position
            self.words.append(word)
            if word.kind == "end":
                self.mode = "done"
                if position == 0:
                    self.words.append(EbWord("filler", burst=self.bursts, time=word.time + 7))
                return

    def word(self, kind, value):
        if kind == "sync":
            self.lfsr = SEEDS[value]
            self.header = []
            start = int(self.first_sync)
            self.first_sync = False
            return EbWord("sync", value, start=start)
        if kind == "data":
            if self.scramble_enable:
                value ^= self.lfsr
                self.lfsr = lfsr_advance(self.lfsr)
            good = 0
            if len(self.header) < 3:
                self.header.append(value)
                if len(self.header) == 3:
                    head = bytes([self.header[0] & 0xFF, self.header[0] >> 8,
                                  self.header[1] & 0xFF, self.header[1] >> 8])
                    good = int(crc16(head) == self.header[2])
            return EbWord("data", value, flag=good)
        return EbWord("end", flag=int(kind != "post"))


# DESKEW BAND
def wait_cycles(eb_entries):
    return ((eb_entries - 12) * 7 + 3) // 6


def band_margins(eb_entries, observation_error=10 / 3):
    """Spare core cycles at the accepted and the rejected edge of the deskew band."""
    wait = wait_cycles(eb_entries)
    accepted = wait - (eb_entries - 16) * 7 / 6 - observation_error
    rejected = (eb_entries - 8) * 7 / 6 - observation_error - wait
    return accepted, rejected


class UndecidedSkew(Exception):
    pass


def start_groups(times, eb_entries):
    """Group burst starts by the wait timer; skew is in words at the nominal rate."""
    pending = sorted((time, trio) for trio, time in enumerate(times) if time is not None)
    groups = []
    while pending:
        first = pending[0][0]
        group = []
        for time, trio in pending:
            skew = (time - first) / 7
            if eb_entries - 16 < skew <= eb_entries - 8:
                raise UndecidedSkew(f"trio {trio} starts {skew:.1f} words late")
            if skew <= eb_entries - 16:
                group.append(trio)
        groups.append(group)
        pending = [item for item in pending if item[1] not in group]
    return groups


# TOP
CFG_RESET = {
    "address_mode": 0x00, "pixel_format": 0x77, "column_start": 0x0000, "column_end": 0x059F,
    "page_start": 0x0000, "page_end": 0x09FF, "tear_scanline": 0x0000, "brightness": 0x0000,
    "control_display": 0x00, "scramble_en": 0,
}
DCS_REGISTERS = {
    0x36: (1, ["address_mode"]), 0x3A: (1, ["pixel_format"]),
    0x2A: (4, ["column_start", "column_end"]), 0x2B: (4, ["page_start", "page_end"]),
    0x44: (2, ["tear_scanline"]), 0x51: (2, ["brightness"]), 0x53: (1, ["control_display"]),
    0xB0: (1, ["scramble_en"]), 0xB1: (1, []),
}
STATUS_NAMES = ("lines_written", "lines_dropped", "crc_errors", "header_errors", "deskew_errors")


def status_step(sts, overflow, events, overflow_rise, clear):
    """Status counters and sticky bits over one step. A status clear keeps the events of its own step."""
    if clear:
        return {name: min(events.get(name, 0), 0xFFFF) for name in STATUS_NAMES}, overflow_rise
    return {name: min(sts[name] + events.get(name, 0), 0xFFFF) for name in STATUS_NAMES}, overflow | overflow_rise


class Top:
    def __init__(self, eb_entries=48):
        self.eb_entries = eb_entries
        self.cfg = dict(CFG_RESET)
        self.sts = {name: 0 for name in STATUS_NAMES}
        self.cfg_updates = 0
        self.overflow = 0
        self.lines = []
        self.packets = []
        self.events = {}
        self.overflow_rise = 0
        self.clear = False

    def count(self, name):
        self.events[name] = self.events.get(name, 0) + 1

    # Each common read is one step of the status, and so is a burst start or a bench abort.
    def step(self):
        self.sts, self.overflow = status_step(self.sts, self.overflow, self.events, self.overflow_rise, self.clear)
        self.events, self.overflow_rise, self.clear = {}, 0, False

    def burst(self, streams):
        """Read one burst from the four EB word lists (words of one burst each)."""
        outcome = self.read_burst(streams)
        self.step()
        return outcome

    def read_burst(self, streams):
        starts = []
        for words in streams:
            index = next((i for i, word in enumerate(words) if word.kind == "sync" and word.start), None)
            starts.append(index)
        times = [streams[k][i].time if i is not None else None for k, i in enumerate(starts)]
        groups = start_groups(times, self.eb_entries)
        if not groups:
            return "no start"
        if len(groups) != 1 or len(groups[0]) != TRIOS:
            for _ in groups:
                self.count("deskew_errors")
            return "skew"
        if len({streams[k][starts[k]].data for k in range(TRIOS)}) != 1:
            self.count("deskew_errors")
            return "sync type"

        self.phase = None
        self.line = None
        for position in range(max(len(words) for words in streams)):
            self.step()
            index = [starts[k] + position for k in range(TRIOS)]
            if any(index[k] >= len(streams[k]) for k in range(TRIOS)):
                return "incomplete"
            read = [streams[k][index[k]] for k in range(TRIOS)]
            kinds = {word.kind for word in read}
            if len(kinds) != 1:
                return self.abort("deskew_errors", "early end" if "end" in kinds else "kind")
            kind = kinds.pop()
            if kind == "sync" and len({word.data for word in read}) != 1:
                return self.abort("deskew_errors", "sync type")
            outcome = self.parse(kind, read)
            if outcome:
                return outcome
        return "incomplete"

    def forced_abort(self, cause, packets):
        """A burst aborted by the bench (EB overflow or a trio reset) in its first pixel line."""
        self.count("deskew_errors")
        if any(packet.data_id in PIXEL_TYPES and packet.word_count for packet in packets):
            self.count("lines_dropped")
        if cause["cause"] == "overflow":
            for trio in cause["trios"]:
                self.overflow_rise |= 1 << trio
        self.step()
        return cause["cause"]

    def abort(self, counter, reason):
        self.count(counter)
        if self.line is not None:
            self.count("lines_dropped")
            self.line = None
        return reason

    def parse(self, kind, read):
        if kind in ("sync", "end") and self.phase == "payload":
            self.close_packet()
        if kind == "end":
            if self.phase not in (None, "payload"):
                return self.abort("header_errors", "header cut")
            return "end"
        if kind == "sync":
            if self.phase == "copy1" and len(self.copies[0][0]) == 3:
                self.phase = "copy2"
            elif self.phase in (None, "payload"):
                self.phase = "copy1"
                self.copies = [[[] for _ in range(TRIOS)], [[] for _ in range(TRIOS)]]
                self.flags = [[0] * TRIOS, [0] * TRIOS]
            else:
                return self.abort("header_errors", "header cut")
            return None

        if self.phase == "payload":
            self.payload += b"".join(word.data.to_bytes(2, "little") for word in read)
            return None
        copy = 0 if self.phase == "copy1" else 1
        if len(self.copies[copy][0]) == 3:
            return self.abort("header_errors", "header cut")
        for trio, word in enumerate(read):
            self.copies[copy][trio].append(word.data)
            self.flags[copy][trio] = word.flag
        if copy == 1 and len(self.copies[1][0]) == 3:
            return self.take_header()
        return None

    def take_header(self):
        headers = []
        for trio in range(TRIOS):
            if self.flags[0][trio]:
                headers.append(tuple(self.copies[0][trio]))
            elif self.flags[1][trio]:
                headers.append(tuple(self.copies[1][trio]))
            else:
                return self.abort("header_errors", "header")
        if len(set(headers)) != 1:
            return self.abort("deskew_errors", "header mismatch")
        self.data_id = headers[0][0] >> 8
        self.word_count = headers[0][1]
        self.payload = b""
        self.phase = "payload"
        # A pixel packet with no payload bytes is no line: it is neither written nor dropped.
        pixel = (self.data_id & 0x3F) in PIXEL_TYPES and self.word_count > 0
        self.line = self.data_id & 0x3F if pixel else None
        return None

    def close_packet(self):
        data_type = self.data_id & 0x3F
        expected = (self.word_count + 2 + 7) // 8 if is_long(self.data_id) else 0
        length_good = len(self.payload) == 8 * expected
        body = self.payload[:self.word_count]
        crc_good = length_good and (not is_long(self.data_id) or
                                    crc16(body) == int.from_bytes(self.payload[self.word_count:self.word_count + 2], "little"))
        self.packets.append((self.data_id, self.word_count, body if is_long(self.data_id) else None, crc_good))
        if not crc_good:
            self.count("crc_errors")
        if self.line is not None:
            if length_good:
                self.lines.append((data_type, line_words(data_type, body)))
                self.count("lines_written")
            else:
                self.count("lines_dropped")
            self.line = None
        if data_type == DT_DCS_LONG_WRITE and crc_good:
            self.dcs_write(body)
        self.phase = "payload"

    def dcs_write(self, body):
        if not body or body[0] not in DCS_REGISTERS:
            return
        size, names = DCS_REGISTERS[body[0]]
        parameters = body[1:1 + size]
        if len(parameters) < size:
            return
        self.cfg_updates += 1
        if body[0] == 0xB0:
            self.cfg["scramble_en"] = parameters[0] & 1
        elif body[0] == 0xB1:
            self.clear = self.clear or bool(parameters[0] & 1)
        else:
            width = size // len(names)
            for i, name in enumerate(names):
                self.cfg[name] = int.from_bytes(parameters[i * width:(i + 1) * width], "big")


# PIXEL UNPACK
def widen(component):
    return component << 2 | component >> 6


def line_pixels(data_type, body):
    if data_type == DT_RGB888:
        count = min(len(body) // 3, LINE_PIXELS)
        return [widen(body[3 * p]) << 20 | widen(body[3 * p + 1]) << 10 | widen(body[3 * p + 2])
                for p in range(count)]
    bits = int.from_bytes(body, "little")
    count = min(len(body) * 8 // 30, LINE_PIXELS)
    return [(bits >> (30 * p)) & 0x3FFFFFFF for p in range(count)]


def line_words(data_type, body):
    """720 words; None where the packet wrote nothing."""
    words = [None] * LINE_WORDS
    if data_type == DT_COMPRESSED:
        body = body[:8 * LINE_WORDS]
        for j in range(0, len(body), 8):
            words[j // 8] = int.from_bytes(body[j:j + 8], "little")
        return words
    pixels = line_pixels(data_type, body)
    for j in range(0, len(pixels), 2):
        words[j // 2] = pixels[j] | (pixels[j + 1] << 32 if j + 1 < len(pixels) else 0)
    return words


# TEST CASES
def make_packet(spec, rng, sync_type):
    if "dcs" in spec:
        return long_packet(DT_DCS_LONG_WRITE, bytes(spec["dcs"]), sync_type)
    if "short" in spec:
        return Packet(spec["short"], spec.get("wc", 0), b"", sync_type)
    if "line" in spec:
        data_type, size = {"rgb888": (DT_RGB888, 4320), "rgb101010": (DT_RGB101010, 5400),
                           "compressed": (DT_COMPRESSED, 5760)}[spec["line"]]
        size = spec.get("bytes", size)
        return long_packet(data_type, rng.randbytes(size), sync_type)
    return long_packet(spec["long"], rng.randbytes(spec.get("bytes", 0)), sync_type)


def long_packet(data_type, payload, sync_type):
    return Packet(data_type, len(payload), payload, sync_type)


def burst_words(packets, trio, scramble_enable):
    words = []
    for packet in packets:
        words += trio_words(packet, trio)
    return scramble(words, scramble_enable)


def ends_in_three(packets, scramble_enable):
    return all(word_symbols(burst_words(packets, trio, scramble_enable)[-1][1])[6] == 3
               for trio in range(TRIOS))


def apply_faults(words, faults, trio):
    """Per-trio faults on the scrambled wire words."""
    cut = 0
    symbol_faults = []
    absent = False
    for fault in faults:
        if fault["trio"] != trio:
            continue
        absent = absent or fault.get("absent", False)
        if "xor" in fault:
            kind, value = words[fault["word"]]
            words[fault["word"]] = (kind, value ^ fault["xor"])
        if "position" in fault:
            symbol_faults.append(fault)
        cut = max(cut, fault.get("end_early_words", 0))
    return symbol_faults, cut, absent


def build_burst(burst, packets, trio, rng, scramble_enable):
    words = burst_words(packets, trio, scramble_enable)
    symbol_faults, cut, absent = apply_faults(words, burst.get("faults", []), trio)
    if absent:
        return []
    offsets = burst.get("offset") or [rng.randrange(14) for _ in range(TRIOS)]
    skews = burst.get("skew_words", [0] * TRIOS)
    posts = 0 if cut else burst.get("post_words", 1)
    if cut:
        words = words[:len(words) - cut]
    if burst.get("end_on_cycle"):
        offsets = [(-7 * (len(words) + posts + 1)) % 14] * TRIOS
    lead = 7 + offsets[trio] + 7 * skews[trio]
    symbols = burst_symbols(words, lead, posts)
    for fault in symbol_faults:
        index = lead + 7 * fault["word"] + fault["position"]
        symbols[index] = fault.get("value", (symbols[index] + 1) % 5)
    return symbols


def run_case(case, out=None):
    rng = random.Random(case.get("seed", 1))
    top = Top(case.get("eb_entries", 48))
    receivers = [TrioReceiver() for _ in range(TRIOS)]
    stimulus = [[] for _ in range(TRIOS)]
    states = [IDLE_STATE] * TRIOS
    outcomes = []
    for burst in case["bursts"]:
        scramble_enable = top.cfg["scramble_en"]
        for attempt in range(20000):
            packets = []
            for spec in burst["packets"]:
                sync_type = 3 if not packets or not scramble_enable else rng.randrange(5)
                packets.append(make_packet(spec, rng, sync_type))
            if not burst.get("last_word_ends_in_3") or ends_in_three(packets, scramble_enable):
                break
        cycles = []
        for trio in range(TRIOS):
            symbols = build_burst(burst, packets, trio, rng, scramble_enable)
            trio_cycles, states[trio] = wire_cycles(symbols, states[trio])
            cycles.append(trio_cycles)
        length = max(len(trio_cycles) for trio_cycles in cycles)
        gap = burst.get("gap", 32)
        for trio in range(TRIOS):
            block = idle_cycles(gap, states[trio]) + cycles[trio]
            block += idle_cycles(length - len(cycles[trio]) + 1, states[trio])
            stimulus[trio] += block
            first = len(receivers[trio].words)
            for active, bits in block:
                receivers[trio].cycle(active, bits, scramble_enable)
            cycles[trio] = receivers[trio].words[first:]
        if "bench_abort" in burst:
            outcomes.append(top.forced_abort(burst["bench_abort"], packets))
        else:
            outcomes.append(top.burst(cycles))
    if out:
        write_case(out, stimulus, receivers, top, outcomes)
    return top, receivers, outcomes


def write_case(out, stimulus, receivers, top, outcomes):
    os.makedirs(out, exist_ok=True)
    for trio in range(TRIOS):
        with open(os.path.join(out, f"fe{trio}.hex"), "w") as file:
            file.writelines(f"{active << 42 | bits:011x}\n" for active, bits in stimulus[trio])
        with open(os.path.join(out, f"eb{trio}.hex"), "w") as file:
            file.writelines(f"{word.tag():x}{word.data:04x}\n" for word in receivers[trio].words)
    with open(os.path.join(out, "lines.hex"), "w") as file:
        for _, words in top.lines:
            file.writelines("x" * 16 + "\n" if word is None else f"{word:016x}\n" for word in words)
    with open(os.path.join(out, "expected.txt"), "w") as file:
        file.write(f"cycles {len(stimulus[0])}\nlines {len(top.lines)}\ncfg_update {top.cfg_updates}\n")
        for name, value in top.cfg.items():
            file.write(f"cfg_{name} {value:x}\n")
        for name, value in top.sts.items():
            file.write(f"sts_{name} {value:x}\n")
        file.write(f"sts_overflow {top.overflow:x}\n")
        file.write("bursts " + " ".join(outcomes) + "\n")


def expectations_hold(expect, top, outcomes):
    results = {"bursts": outcomes, "lines": len(top.lines), "cfg_update": top.cfg_updates,
               "sts_overflow": top.overflow}
    results.update({f"sts_{name}": value for name, value in top.sts.items()})
    results.update({f"cfg_{name}": value for name, value in top.cfg.items()})
    good = True
    for name, value in expect.items():
        if results.get(name) != value:
            print(f"expected {name} {value}, model gives {results.get(name)}")
            good = False
    return good


# SELF-TEST
def random_packets(rng, scramble_enable):
    packets = []
    for index in range(rng.randrange(1, 6)):
        sync_type = 3 if index == 0 or not scramble_enable else rng.randrange(5)
        choice = rng.randrange(4)
        if choice == 0:
            packets.append(Packet(rng.choice([0x05, 0x15, 0x21, 0x08]), rng.randrange(1 << 16), b"", sync_type))
        elif choice == 1:
            packets.append(long_packet(DT_DCS_LONG_WRITE, bytes([0x51, rng.randrange(256), rng.randrange(256)]), sync_type))
        else:
            data_type = rng.choice([0x29, DT_RGB888, DT_RGB101010, DT_COMPRESSED])
            packets.append(long_packet(data_type, rng.randbytes(rng.randrange(0, 90)), sync_type))
    return packets


def check(condition, message, failures):
    if not condition:
        failures.append(message)
        print("FAIL", message)


def round_trip(rng, offsets, scramble_enable, corrupt, failures):
    packets = random_packets(rng, scramble_enable)
    streams = []
    for trio in range(TRIOS):
        words = burst_words(packets, trio, scramble_enable)
        symbols = burst_symbols(words, 7 + offsets[trio])
        if corrupt and trio == corrupt[0]:
            index = 7 + offsets[trio] + corrupt[1]
            symbols[index] = (symbols[index] + 1) % 5
        cycles, state = wire_cycles(symbols, IDLE_STATE)
        receiver = TrioReceiver()
        for active, bits in idle_cycles(3, IDLE_STATE) + cycles + idle_cycles(2, state):
            receiver.cycle(active, bits, scramble_enable)
        sent = scramble(words, scramble_enable)
        got = [(word.kind, word.data) for word in receiver.words if word.kind != "filler"]
        check(got == sent + [("end", 0)], f"trio {trio} offset {offsets[trio]}: EB words differ from sent words", failures)
        starts = [word.start for word in receiver.words if word.kind == "sync"]
        check(starts[:1] == [1] and not any(starts[1:]), f"trio {trio}: burst-start tag", failures)
        goods = sum(word.flag for word in receiver.words if word.kind == "data")
        check(goods == 2 * len(packets), f"trio {trio}: {goods} good header copies of {2 * len(packets)}", failures)
        streams.append(receiver.words)
    top = Top()
    outcome = top.burst(streams)
    check(outcome == "end", f"top outcome {outcome}", failures)
    expected = [(p.data_id, p.word_count, p.payload if is_long(p.data_id) else None, True) for p in packets]
    check(top.packets == expected, "top packets differ from sent packets", failures)
    check(not any(top.sts[name] for name in ("crc_errors", "header_errors", "deskew_errors")),
          f"status {top.sts}", failures)


def receive_burst(trio_lists):
    """EB words of one burst from the wire words of each trio, with no skew."""
    streams = []
    for words in trio_lists:
        cycles, state = wire_cycles(burst_symbols(words, 7), IDLE_STATE)
        receiver = TrioReceiver()
        for active, bits in idle_cycles(1, IDLE_STATE) + cycles + idle_cycles(2, state):
            receiver.cycle(active, bits)
        streams.append(receiver.words)
    return streams


def packet_rules(rng, failures):
    # Pixel packets with no payload bytes, closed normally and by an early end
    empty = [Packet(data_type, 0) for data_type in PIXEL_TYPES]
    top = Top()
    outcome = top.burst(receive_burst([burst_words(empty, trio, False) for trio in range(TRIOS)]))
    check(outcome == "end" and not top.lines and top.sts["lines_written"] == 0 and top.sts["lines_dropped"] == 0,
          f"empty pixel packets: {outcome}, {len(top.lines)} lines, {top.sts}", failures)
    trio_lists = [burst_words(empty[:1] + [long_packet(DT_RGB888, rng.randbytes(48), 3)], trio, False)
                  for trio in range(TRIOS)]
    trio_lists[2] = trio_lists[2][:9]
    top = Top()
    outcome = top.burst(receive_burst(trio_lists))
    check(outcome == "early end" and top.sts["lines_dropped"] == 0 and top.sts["deskew_errors"] == 1,
          f"early end after an empty pixel packet: {outcome}, {top.sts}", failures)

    # A DCS write one payload word too long or too short writes nothing
    for extra in (1, -1):
        writes = [long_packet(DT_DCS_LONG_WRITE, bytes([0x51, 0x12, 0x34] + [0] * 8), 3),
                  long_packet(DT_DCS_LONG_WRITE, bytes([0x44, 0x56, 0x78]), 3)]
        trio_lists = []
        for trio in range(TRIOS):
            first, second = (trio_words(packet, trio) for packet in writes)
            first = first + [("data", 0x5A5A)] if extra > 0 else first[:-1]
            trio_lists.append(first + second)
        top = Top()
        outcome = top.burst(receive_burst(trio_lists))
        check(outcome == "end" and top.cfg["brightness"] == 0 and top.cfg["tear_scanline"] == 0x5678
              and top.cfg_updates == 1 and top.sts["crc_errors"] == 1,
              f"DCS write {extra:+d} payload word: {outcome}, {top.cfg}, {top.cfg_updates} updates, {top.sts}", failures)


def status_rules(rng, failures):
    # A clear keeps the events of its own step, on a saturated counter too, and the sticky bits set then
    sts = {name: 0xFFFF if name == "crc_errors" else 5 for name in STATUS_NAMES}
    after, overflow = status_step(sts, 0b0101, {"lines_dropped": 2, "crc_errors": 1}, 0b0010, True)
    check(after == {"lines_written": 0, "lines_dropped": 2, "crc_errors": 1, "header_errors": 0, "deskew_errors": 0}
          and overflow == 0b0010, f"clear at counted events: {after}, overflow {overflow:04b}", failures)
    after, overflow = status_step(sts, 0b0101, {"lines_dropped": 2, "crc_errors": 1}, 0b0010, False)
    check(after["lines_dropped"] == 7 and after["crc_errors"] == 0xFFFF and overflow == 0b0111,
          f"counted events without a clear: {after}, overflow {overflow:04b}", failures)

    # A CRC error before a status clear is cleared, and a header error after it is counted
    bad = long_packet(0x29, rng.randbytes(20), 3)
    clear = long_packet(DT_DCS_LONG_WRITE, bytes([0xB1, 0x01]), 3)
    cut = Packet(0x21, rng.randrange(1 << 16), b"", 3)
    trio_lists = []
    for trio in range(TRIOS):
        words = trio_words(bad, trio)
        words[-1] = ("data", words[-1][1] ^ 0x5A5A)
        trio_lists.append(words + trio_words(clear, trio) + trio_words(cut, trio)[:3])
    top = Top()
    outcome = top.burst(receive_burst(trio_lists))
    check(outcome == "header cut" and top.cfg_updates == 1 and top.sts["crc_errors"] == 0
          and top.sts["header_errors"] == 1, f"status clear between errors: {outcome}, {top.sts}", failures)


def self_test(corrupt=None, seed=1):
    failures = []
    rng = random.Random(seed)

    # Mapping
    values = {word_value(word_symbols(v)) for v in range(DATA_WORDS)}
    check(values == set(range(DATA_WORDS)), "mapping is not a bijection", failures)
    unmapped = 0
    for value in range(5**7):
        symbols = word_symbols(value)
        check(word_value(symbols) == value, f"word {value} does not round-trip", failures)
        unmapped += value >= DATA_WORDS
    check(unmapped == 12589, f"{unmapped} unmapped words", failures)
    for sync_type in range(5):
        check(classify(sync_symbols(sync_type)) == ("sync", sync_type), f"sync {sync_type} is mapped", failures)
    check(classify(POST_SYMBOLS) == ("post", 0), "post word is mapped", failures)

    # Coding examples
    check(state_after(STATE_CODES["+x"], 1) == STATE_CODES["-z"], "+x -1-> -z", failures)
    check(state_after(STATE_CODES["-z"], 3) == STATE_CODES["+x"], "-z -3-> +x", failures)
    for state in LETTER_SIGN:
        for symbol in range(5):
            check(symbol_between(state, state_after(state, symbol)) == symbol, "symbol decode", failures)
    check(crc16(bytes([0x00, 0x24, 0x80, 0x07])) == 0x9B08, "header CRC example", failures)
    lfsr, period = lfsr_advance(1, 1), 1
    while lfsr != 1:
        lfsr, period = lfsr_advance(lfsr, 1), period + 1
    check(period == 65535, f"LFSR period {period}", failures)

    # Pixel unpack
    pixel = 0x3FF << 20 | 0x000 << 10 | 0x202
    check(line_words(DT_RGB888, bytes([0xFF, 0x00, 0x80] * 2))[:2] == [pixel | pixel << 32, None], "RGB888 widening", failures)
    group = (sum(p << (30 * p) for p in range(4))).to_bytes(15, "little")
    check(line_words(DT_RGB101010, group)[:3] == [1 << 32, 2 | 3 << 32, None], "RGB101010 packing", failures)
    check(line_words(DT_COMPRESSED, bytes(range(9)))[:2] == [0x0706050403020100, 0x08], "compressed bytes", failures)

    # Round trips
    trials = 0
    for offset in range(14):
        for _ in range(20):
            offsets = [offset] + [rng.randrange(14) for _ in range(TRIOS - 1)]
            round_trip(rng, offsets, trials % 2 == 1, corrupt, failures)
            trials += 1

    # Packet and status rules
    packet_rules(rng, failures)
    status_rules(rng, failures)

    # Data word ending in symbol 3 before the post word
    value = next(v for v in range(DATA_WORDS) if word_symbols(v)[6] == 3)
    symbols = word_symbols(value) + POST_SYMBOLS
    check(classify(symbols[6:13]) == ("sync", 4), "test word does not form a false sync", failures)
    for offset in range(14):
        words = [("sync", 3), ("data", value)]
        cycles, state = wire_cycles(burst_symbols(words, 7 + offset), IDLE_STATE)
        receiver = TrioReceiver()
        for active, bits in idle_cycles(1, IDLE_STATE) + cycles + idle_cycles(1, state):
            receiver.cycle(active, bits)
        got = [(word.kind, word.data, word.flag) for word in receiver.words if word.kind != "filler"]
        check(got == [("sync", 3, 0), ("data", value, 0), ("end", 0, 0)],
              f"offset {offset}: data word ending in 3 before post gave {got}", failures)

    # Deskew band and pointer code
    for eb_entries in range(32, 53):
        accepted, rejected = band_margins(eb_entries)
        check(accepted > 0 and rejected > 0, f"EB_ENTRIES {eb_entries}: band margins {accepted:.2f} {rejected:.2f}", failures)
        positions = 2 * eb_entries
        size = 1 << (positions - 1).bit_length()
        codes = [(p + (size - positions) // 2) ^ ((p + (size - positions) // 2) >> 1) for p in range(positions)]
        steps = [bin(codes[p] ^ codes[(p + 1) % positions]).count("1") for p in range(positions)]
        check(steps == [1] * positions and len(set(codes)) == positions, f"EB_ENTRIES {eb_entries}: pointer code", failures)
    margins = [band_margins(e) for e in range(32, 53)]
    print(f"band margins over EB_ENTRIES 32..52: accepted edge {min(m[0] for m in margins):.2f} "
          f"to {max(m[0] for m in margins):.2f} cycles, rejected edge {min(m[1] for m in margins):.2f} "
          f"to {max(m[1] for m in margins):.2f} cycles")

    print(f"{trials} round trips, {len(failures)} failures")
    print("SELF-TEST PASS" if not failures else "SELF-TEST FAIL")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--corrupt", metavar="TRIO:SYMBOL",
                        help="in the self-test, change one symbol of every round trip (counted from the first sync)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", help="test case description (JSON)")
    parser.add_argument("--out", help="folder for the stimulus and expected results of --case")
    args = parser.parse_args()
    if args.self_test:
        corrupt = tuple(int(x) for x in args.corrupt.split(":")) if args.corrupt else None
        return 0 if self_test(corrupt, args.seed) else 1
    if args.case:
        with open(args.case) as file:
            case = json.load(file)
        try:
            top, _, outcomes = run_case(case, args.out)
        except UndecidedSkew as error:
            print(f"case error: {error}, inside the deskew band where either outcome is legal")
            return 1
        print("bursts:", " ".join(outcomes))
        print("lines:", len(top.lines), "sts:", top.sts, "overflow:", top.overflow, "cfg_update:", top.cfg_updates)
        return 0 if expectations_hold(case.get("expect", {}), top, outcomes) else 1
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
