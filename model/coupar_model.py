"""Bit-exact reference model of Coupar-TPG."""

import json
import sys
from collections import deque

CHANNELS = 24
TOWERS = 6
LANES = 8
FRAME_WORDS = 8
SYNC_PATTERN = 0xBC
WORD_MASK = (1 << 64) - 1
STATE_MAX = 0xFFFF
COUNTER_MAX = 0xFFFF
SUM_BITS = 20
WINDOW_RESET = (0, 49)
NO_EDGE = 63


# CRC-16/CCITT

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc16(data, crc=0xFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def frame_crc(frame):
    """CRC over F[511:16] of a 512-bit frame; the low 16 bits are ignored."""
    body = frame >> 16
    return crc16(body.to_bytes(62, "big"))


# Frame build and parse

def channel_field(charge, rising, falling):
    return (charge & 0xFF) << 12 | (rising & 0x3F) << 6 | (falling & 0x3F)


def split_field(field):
    return (field >> 12) & 0xFF, (field >> 6) & 0x3F, field & 0x3F


def field_shift(channel):
    return 476 - 20 * channel


def frame_to_words(frame):
    return [(frame >> (448 - 64 * word)) & WORD_MASK for word in range(FRAME_WORDS)]


def words_to_frame(words):
    frame = 0
    for word in words:
        frame = frame << 64 | (word & WORD_MASK)
    return frame


def build_frame(tag, fields, sync=SYNC_PATTERN, crc=None):
    """Return the eight words of a frame; fields is a list of 24 channel fields."""
    frame = (sync & 0xFF) << 504 | (tag & 0xFF) << 496
    for channel, field in enumerate(fields):
        frame |= (field & 0xFFFFF) << field_shift(channel)
    if crc is None:
        crc = frame_crc(frame)
    frame |= crc & 0xFFFF
    return frame_to_words(frame)


def parse_frame(words):
    frame = words_to_frame(words)
    fields = [(frame >> field_shift(channel)) & 0xFFFFF for channel in range(CHANNELS)]
    crc = frame & 0xFFFF
    return {
        "sync": (frame >> 504) & 0xFF,
        "tag": (frame >> 496) & 0xFF,
        "fields": fields,
        "crc": crc,
        "crc_ok": crc == frame_crc(frame),
    }


def link_words(words):
    """Buffer words of a frame as the link side writes them: (data, first, error)."""
    error = not parse_frame(words)["crc_ok"]
    return [(word, index == 0, error and index == FRAME_WORDS - 1)
            for index, word in enumerate(words)]


# Calibration word

def calib_word(pedestal=0, gain=0, depth=0, enable=0):
    return (pedestal & 0xFF) | (gain & 0xFFF) << 8 | (depth & 0x3) << 20 | (enable & 1) << 31


def split_calib(word):
    return {
        "pedestal": word & 0xFF,
        "gain": (word >> 8) & 0xFFF,
        "depth": (word >> 20) & 0x3,
        "enable": (word >> 31) & 1,
    }


def template_word(r0, r1, r2):
    return (r0 & 0x3FF) | (r1 & 0x3FF) << 10 | (r2 & 0x3FF) << 20


# Channel algorithm

def decode_charge(code):
    exponent = (code >> 6) & 0x3
    mantissa = code & 0x3F
    if exponent == 0:
        return mantissa
    if exponent == 1:
        return 2 * (mantissa + 32)
    if exponent == 2:
        return 4 * (mantissa + 48)
    return 8 * (mantissa + 56)


def channel_step(field, calib, window, template, state, frame_valid):
    """One channel in one crossing; returns (credit, flag, new_state)."""
    charge, rising, falling = split_field(field)
    cal = split_calib(calib)
    s1, s2 = state

    decoded = decode_charge(charge)
    pedestal = decoded - cal["pedestal"] if decoded > cal["pedestal"] else 0
    energy = (pedestal * cal["gain"]) >> 6

    ratios = template[cal["depth"] << 6 | rising]
    r0 = ratios & 0x3FF
    r1 = (ratios >> 10) & 0x3FF
    r2 = (ratios >> 20) & 0x3FF

    clean = energy - s1 if energy > s1 else 0

    # A rising code of 63 means no edge: never in time, whatever the window
    # (release 1.2.1 on).
    window_lo, window_hi = window
    in_time = bool(frame_valid and cal["enable"] and rising != NO_EDGE
                   and window_lo <= rising <= window_hi)

    if in_time:
        credit = (clean * r0) >> 9
        spill1 = (clean * r1) >> 9
        spill2 = (clean * r2) >> 9
    else:
        credit = spill1 = spill2 = 0

    new_state = (min(s2 + spill1, STATE_MAX), min(spill2, STATE_MAX))
    flag = 1 if in_time and falling == 63 else 0
    return credit, flag, new_state


# Towers

def compress(total):
    if not 0 <= total < 1 << SUM_BITS:
        raise ValueError("tower sum out of range: %d" % total)
    if total < 256:
        return total
    exponent = total.bit_length() - 8
    return 128 * exponent + (total >> exponent)


def tower_word(credits, flags):
    return (1 if any(flags) else 0) << 11 | compress(sum(credits))


def lane_towers(credits, flags):
    return [tower_word(credits[4 * t:4 * t + 4], flags[4 * t:4 * t + 4]) for t in range(TOWERS)]


def pack_tp_data(lane_words):
    data = 0
    for lane, word in enumerate(lane_words):
        data |= (word & 0xFFF) << (12 * lane)
    return data


# Reader and release rules

def tag_older(tag, reference):
    return 1 <= (reference - tag) % 256 <= 127


def tag_newer(tag, reference):
    return 1 <= (tag - reference) % 256 <= 128


class Reader:
    """Frame banks of one lane, fed from the buffer as fast as words arrive."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.buffer = deque()
        self.loading = []
        self.idle = None
        self.released = False
        self.last_tag = 0
        self.counters = {"crc_errors": 0, "partial_frames": 0,
                         "missing_frames": 0, "stale_frames": 0}

    def rx_reset(self):
        # The buffer empties and a load in progress is dropped without a count.
        # A whole frame already in the idle bank is kept.
        self.buffer.clear()
        self.loading = []

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def push(self, buffer_words):
        self.buffer.extend(buffer_words)
        self.fill()

    def fill(self):
        while self.buffer and self.idle is None:
            data, first, error = self.buffer.popleft()

            if first:
                if self.loading:
                    self.count("partial_frames")
                self.loading = [data]
            elif self.loading:
                self.loading.append(data)
            else:
                continue

            if len(self.loading) < FRAME_WORDS:
                continue

            words = self.loading
            self.loading = []
            if error:
                self.count("crc_errors")
                continue

            tag = parse_frame(words)["tag"]
            if self.released and not tag_newer(tag, self.last_tag):
                self.count("stale_frames")
                continue
            self.idle = (tag, words)

    def release(self, tag):
        """Return (outcome, words of the issued frame or None)."""
        frame = None
        if self.idle is None:
            outcome = "empty"
        elif self.idle[0] == tag:
            outcome = "equal"
            frame = self.idle[1]
            self.idle = None
        elif tag_older(self.idle[0], tag):
            outcome = "older"
            self.idle = None
            self.count("stale_frames")
        else:
            outcome = "newer"

        if frame is None:
            self.count("missing_frames")
        self.released = True
        self.last_tag = tag
        self.fill()
        return outcome, frame


# One lane

class Lane:

    def __init__(self):
        self.template = [0] * 256
        self.reader = Reader()
        self.core_reset()

    def core_reset(self):
        self.calib = [0] * CHANNELS
        self.window = WINDOW_RESET

        # State file cleared with the pipelines
        self.state = [(0, 0)] * CHANNELS
        self.reader.core_reset()

    def crossing(self, frame_words):
        """Process the 24 channels of one crossing; None issues zero energy."""
        if frame_words is None:
            fields = [0] * CHANNELS
        else:
            fields = parse_frame(frame_words)["fields"]
        credits = []
        flags = []
        for channel in range(CHANNELS):
            credit, flag, self.state[channel] = channel_step(
                fields[channel], self.calib[channel], self.window,
                self.template, self.state[channel], frame_words is not None)
            credits.append(credit)
            flags.append(flag)
        return credits, flags

    def release(self, tag):
        outcome, frame = self.reader.release(tag)
        credits, flags = self.crossing(frame)
        return outcome, credits, flags


# JSON cases

def number(value):
    return int(value, 0) if isinstance(value, str) else value


def case_fields(channels):
    fields = [0] * CHANNELS
    for channel, parts in (channels or {}).items():
        charge, rising, falling = (number(part) for part in parts)
        fields[int(channel)] = channel_field(charge, rising, falling)
    return fields


def case_frame_words(spec):
    words = build_frame(number(spec["tag"]), case_fields(spec.get("channels")))
    if spec.get("crc_error"):
        words[-1] ^= 1
    first, last = spec.get("word_range", [0, FRAME_WORDS])
    return link_words(words)[first:last]


def setup_lane(inputs):
    lane = Lane()
    for channel, value in inputs.get("calib", {}).items():
        if isinstance(value, dict):
            value = calib_word(**value)
        lane.calib[int(channel)] = number(value)
    if "window" in inputs:
        lane.window = tuple(inputs["window"])
    for address, ratios in inputs.get("template", {}).items():
        lane.template[int(address, 0)] = template_word(*ratios)
    return lane


def lane_events(inputs):
    if "events" in inputs:
        return inputs["events"]
    events = []
    for index, spec in enumerate(inputs["crossings"]):
        if spec is not None:
            events.append({"frame": dict(spec, tag=spec.get("tag", index % 256))})
        events.append({"release": index % 256})
    return events


def run_lane(inputs):
    lane = setup_lane(inputs)
    result = {"releases": [], "outcomes": [], "towers": [],
              "credits": {str(c): [] for c in range(CHANNELS)},
              "flags": {str(c): [] for c in range(CHANNELS)},
              "state": {str(c): [] for c in range(CHANNELS)}}

    for event in lane_events(inputs):
        if "frame" in event:
            lane.reader.push(case_frame_words(event["frame"]))
        elif "release" in event:
            tag = number(event["release"])
            outcome, credits, flags = lane.release(tag)
            result["releases"].append(tag)
            result["outcomes"].append(outcome)
            result["towers"].append(lane_towers(credits, flags))
            for channel in range(CHANNELS):
                result["credits"][str(channel)].append(credits[channel])
                result["flags"][str(channel)].append(flags[channel])
                result["state"][str(channel)].append(list(lane.state[channel]))
        elif "rx_reset" in event:
            lane.reader.rx_reset()
        elif "core_reset" in event:
            lane.core_reset()
        else:
            raise ValueError("unknown event %r" % event)

    result["counters"] = dict(lane.reader.counters)
    return result


def run_case(case):
    """Model outputs of a case, in the shape of its expected block."""
    kind = case["kind"]
    inputs = case["inputs"]

    if kind == "crc":
        header = number(inputs["header"])
        frame = header << 496
        return {"crc": frame_crc(frame)}

    if kind == "frame":
        words = build_frame(number(inputs["tag"]), case_fields(inputs.get("channels")))
        parsed = parse_frame(words)
        return {"words": words, "tag": parsed["tag"], "crc": parsed["crc"],
                "crc_ok": parsed["crc_ok"]}

    if kind == "decode":
        return {"charge": [decode_charge(number(code)) for code in inputs["codes"]]}

    if kind == "compress":
        return {"codes": [compress(number(total)) for total in inputs["sums"]]}

    if kind == "tower":
        words = [tower_word(tower["credits"], tower["flags"]) for tower in inputs["towers"]]
        lanes = [number(word) for word in inputs["lanes"]]
        return {"words": words, "tp_data": pack_tp_data(lanes)}

    if kind == "lane":
        return run_lane(inputs)

    raise ValueError("unknown case kind %r" % kind)


def main(argv):
    if len(argv) != 2:
        print("usage: python3 -m model.coupar_model CASE.json", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        case = json.load(handle)
    result = run_case(case)

    if case["kind"] != "lane":
        print(json.dumps(result))
        return 0

    for tag, outcome, towers in zip(result["releases"], result["outcomes"], result["towers"]):
        words = " ".join("%03x" % word for word in towers)
        print("tag %3d  %-6s  %s" % (tag, outcome, words))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
