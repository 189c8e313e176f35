"""Hand-worked cases and property checks for the reference model."""

import copy
import json
import os
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import coupar_model as model  # noqa: E402

# COUPAR_CASES points the suite at another copy of the cases, for example one
# with a value broken on purpose to see the checker fail.
CASES_DIR = pathlib.Path(os.environ.get("COUPAR_CASES", ROOT / "tests" / "cases"))
CASE_FILES = sorted(CASES_DIR.glob("*.json"))


def load(path):
    with open(path) as handle:
        return json.load(handle)


def value(item):
    return int(item, 0) if isinstance(item, str) and item.startswith("0x") else item


def check(expected, actual, where="expected"):
    """Compare only what the case lists; hex strings stand for integers."""
    if isinstance(expected, dict):
        assert isinstance(actual, dict), where
        for key, item in expected.items():
            assert key in actual, "%s.%s missing from the model's output" % (where, key)
            check(item, actual[key], "%s.%s" % (where, key))
    elif isinstance(expected, list):
        assert isinstance(actual, list) and len(actual) == len(expected), \
            "%s: length %d, model gives %r" % (where, len(expected), actual)
        for index, item in enumerate(expected):
            check(item, actual[index], "%s[%d]" % (where, index))
    else:
        assert value(expected) == actual, \
            "%s: case says %r, model gives %r" % (where, expected, actual)


# Bit-serial CRC, written apart from the model's table

def crc_bitwise(frame):
    register = 0xFFFF
    for position in range(511, 15, -1):
        feedback = ((register >> 15) ^ (frame >> position)) & 1
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    return register


# Cases

def test_cases_found():
    assert CASE_FILES, "no cases in %s" % CASES_DIR


@pytest.mark.parametrize("path", CASE_FILES, ids=[path.stem for path in CASE_FILES])
def test_case(path):
    case = load(path)
    assert set(case) == {"note", "kind", "inputs", "expected"}
    assert case["note"] and "\n" not in case["note"]
    check(case["expected"], model.run_case(case))


def test_crc_zero_recorded_value():
    case = load(CASES_DIR / "crc_zero.json")
    frame = value(case["inputs"]["header"]) << 496
    assert crc_bitwise(frame) == value(case["expected"]["crc"])


def test_frame_layout_crc_bitwise():
    case = load(CASES_DIR / "frame_layout.json")
    words = [value(word) for word in case["expected"]["words"]]
    assert crc_bitwise(model.words_to_frame(words)) == value(case["expected"]["crc"])


# CRC and frame properties

def test_crc_check_string():
    assert model.crc16(b"123456789") == 0x29B1


def test_crc_matches_bitwise():
    generator = random.Random(1)
    for _ in range(300):
        frame = generator.getrandbits(512)
        assert model.frame_crc(frame) == crc_bitwise(frame)


def test_frame_round_trip():
    generator = random.Random(2)
    for _ in range(100):
        tag = generator.randrange(256)
        fields = [generator.getrandbits(20) for _ in range(model.CHANNELS)]
        words = model.build_frame(tag, fields)
        parsed = model.parse_frame(words)
        assert parsed["sync"] == 0xBC
        assert parsed["tag"] == tag
        assert parsed["fields"] == fields
        assert parsed["crc_ok"]

        bit = generator.randrange(512)
        damaged = model.frame_to_words(model.words_to_frame(words) ^ (1 << bit))
        assert not model.parse_frame(damaged)["crc_ok"]


# Arithmetic properties

def test_charge_decode_monotonic():
    charges = [model.decode_charge(code) for code in range(256)]
    assert all(low < high for low, high in zip(charges, charges[1:]))
    assert charges[-1] == 952


def test_compression_continuous():
    previous = model.compress(0)
    for total in range(1, 1 << 20):
        code = model.compress(total)
        assert code - previous in (0, 1), total
        previous = code
    assert previous == 1791


def test_credit_range():
    energy = (952 * 4095) >> 6
    assert energy == 60913
    credit, flag, state = model.channel_step(
        model.channel_field(0xFF, 0, 63), model.calib_word(0, 4095, 0, 1),
        (0, 63), [model.template_word(1023, 1023, 1023)] * 256, (0, 0), True)
    assert credit == (energy * 1023) >> 9 < 1 << 18
    assert flag == 1
    assert state == (65535, 65535)


# No edge (release 1.2.1): a rising code of 63 is never in time, even with
# window_hi at 63, so its credit, spill and flag are 0 and the state moves on
# as for an out-of-time hit: s1 takes the pending s2 and s2 becomes 0.

def test_no_edge_channel_step():
    template = [model.template_word(512, 512, 512)] * 256
    calib = model.calib_word(0, 64, 0, 1)
    # charge 0x80 decodes to 192; in time it would give 192 - 40 = 152
    for falling in (0, 63):
        field = model.channel_field(0x80, 63, falling)
        assert model.channel_step(field, calib, (0, 63), template, (40, 70), True) == (0, 0, (70, 0))
    # rising 62 is still an edge, and in time with window_hi 63
    assert model.channel_step(model.channel_field(0x80, 62, 63), calib, (0, 63), template,
                              (40, 70), True) == (152, 1, (70 + 152, 152))


NO_EDGE_CASE = {
    "note": "Rising code 63 with window 0 to 63, in a channel with spill pending and in its tower neighbour",
    "kind": "lane",
    "inputs": {
        "calib": {"0": {"gain": 64, "enable": 1}, "1": {"gain": 64, "enable": 1}},
        "window": [0, 63],
        # address 63 has large ratios, so a no-edge hit taken in time would show
        "template": {"10": [512, 512, 256], "20": [512, 0, 0], "63": [512, 512, 512]},
        "crossings": [
            # ch0: 64 in time, spill (64, 32). ch1: no edge, with falling 63
            {"channels": {"0": ["0x40", 10, 20], "1": ["0x40", 63, 63]}},
            # ch0: no edge (charge 192, falling 63): credit and flag 0, s1 = old s2 = 32,
            # s2 = 0. ch1: 64 in time
            {"channels": {"0": ["0x80", 63, 63], "1": ["0x40", 20, 0]}},
            # ch0: 192 - 32 = 160 in time with falling 63, spill (0 + 160, 80)
            {"channels": {"0": ["0x80", 10, 63]}},
            # ch0: no edge, s1 = old s2 = 80, s2 = 0
            {"channels": {"0": ["0x00", 63, 0]}},
            # ch0: 64 - 80 leaves nothing
            {"channels": {"0": ["0x40", 10, 1]}},
        ],
    },
    "expected": {
        "outcomes": ["equal"] * 5,
        "credits": {"0": [64, 0, 160, 0, 0], "1": [0, 64, 0, 0, 0]},
        "flags": {"0": [0, 0, 1, 0, 0], "1": [0, 0, 0, 0, 0]},
        "state": {"0": [[64, 32], [32, 0], [160, 80], [80, 0], [0, 0]],
                  "1": [[0, 0], [0, 0], [0, 0], [0, 0], [0, 0]]},
        "towers": [
            ["0x040", "0x000", "0x000", "0x000", "0x000", "0x000"],
            ["0x040", "0x000", "0x000", "0x000", "0x000", "0x000"],
            ["0x8a0", "0x000", "0x000", "0x000", "0x000", "0x000"],
            ["0x000", "0x000", "0x000", "0x000", "0x000", "0x000"],
            ["0x000", "0x000", "0x000", "0x000", "0x000", "0x000"],
        ],
    },
}


def test_no_edge_lane():
    check(NO_EDGE_CASE["expected"], model.run_case(NO_EDGE_CASE))


# The checker itself

@pytest.mark.parametrize("path", CASE_FILES, ids=[path.stem for path in CASE_FILES])
def test_checker_rejects_wrong_value(path):
    case = load(path)
    broken = copy.deepcopy(case)
    leaf = broken["expected"]
    key = next(iter(leaf))
    while isinstance(leaf[key], (dict, list)):
        leaf = leaf[key]
        key = next(iter(leaf)) if isinstance(leaf, dict) else 0
    item = leaf[key]
    if isinstance(item, bool):
        leaf[key] = not item
    elif isinstance(item, str) and not item.startswith("0x"):
        leaf[key] = item + "x"
    else:
        leaf[key] = value(item) + 1
    with pytest.raises(AssertionError):
        check(broken["expected"], model.run_case(broken))
