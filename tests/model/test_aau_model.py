"""AAU reference model tests"""

import pathlib
import random
import struct
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import aau_model as model  # noqa: E402
from aau_model import (  # noqa: E402
    ADD, AND, APPEND, CAS32, ERROR, FADD, FMAX, FMIN, LIMIT, OK, OR, RETRY, SMAX, SMIN, UMAX, UMIN, XCHG,
    XOR, AauModel, Slot, SpacingError, make_flit)


def at(slice_number, number):
    """Return the byte address of word 0 of line number n in the given slice."""
    line = number << 2
    folded = 0
    for position in range(2, 36, 2):
        folded ^= (line >> position) & 3
    return ((line | (slice_number ^ folded)) << 4)



class Sender:
    def __init__(self, check_spacing=True):
        self.model = AauModel(check_spacing=check_spacing)
        self.tag = 0

    def op(self, opcode, address, operand=0):
        self.tag += 1
        return Slot(opcode=opcode, address=address, operand=operand, tag=self.tag, valid=True)

    def send(self, *slots, gap=0):
        results = self.model.flit(make_flit(slots), gap)
        return [(result.status, result.old) for result in results]

    def ordered(self, group, sequence, *slots, gap=0):
        results = self.model.flit(make_flit(slots, ordered=True, group=group, sequence=sequence), gap)
        return [(result.status, result.old) for result in results]

    def word(self, address):
        return self.model.final_words()[address & ~7]


# Initial memory and address hash

def test_initial_word():
    assert model.initial_word(0x0) == 0
    assert model.initial_word(0x8) == 0xF1BBCDCBFA53E0A8
    assert model.initial_word(0xC) == 0xF1BBCDCBFA53E0A8
    assert model.initial_word(0x10) == 0xE3779B97F4A7C150


def test_slice_hash():
    assert model.slice_of_address(0x00) == 0
    assert model.slice_of_address(0x10) == 1
    assert model.slice_of_address(0x30) == 3
    assert model.slice_of_address(0x50) == 0
    assert model.slice_of_address(0x60) == 3
    assert model.slice_of_address(0x8000000000) == 2
    assert model.slice_of_address(0xC000000000) == 3
    assert model.slice_of_address(0x1FFFFFFFF0) == 1


def test_flit_layout():
    slot = Slot(opcode=0xA, address=0x1234567890, operand=0x1122334455667788, tag=0xABC, valid=True)
    flit = make_flit([Slot(), Slot(), slot], ordered=True, group=0xAB, sequence=0x123)
    bits = flit.pack()
    base = 256
    assert (bits >> base) & ((1 << 64) - 1) == 0x1122334455667788
    assert (bits >> (base + 64)) & ((1 << 40) - 1) == 0x1234567890
    assert (bits >> (base + 104)) & 0xFFF == 0xABC
    assert (bits >> (base + 116)) & 0xF == 0xA
    assert (bits >> (base + 120)) & 1 == 1
    assert (bits >> 120) & 1 == 0

    # Header 0x1AB123 split over three fragments
    assert (bits >> 121) & 0x7F == 0x23
    assert (bits >> 249) & 0x7F == 0x62
    assert (bits >> 377) & 0x7F == 0x6A
    assert bits >> 505 == 0
    assert model.Flit.unpack(bits) == flit


# FP32 rules

FADD_CASES = [
    # Round to nearest, ties to even
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0x33800001, 0x3F800001),
    (0x4B800000, 0x3F800000, 0x4B800000),
    (0x4B800001, 0x3F800000, 0x4B800002),
    (0x3F800000, 0x3F800000, 0x40000000),
    (0x3F800000, 0xB3800000, 0x3F7FFFFF),
    # Overflow
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFE, 0x73000000, 0x7F7FFFFE),
    (0xFF7FFFFF, 0xF3000000, 0xFF800000),
    # Infinities and NaNs
    (0x7F800000, 0x3F800000, 0x7F800000),
    (0xFF800000, 0xFF800000, 0xFF800000),
    (0x7F800000, 0xFF800000, 0x7FC00000),
    (0x7F800001, 0x3F800000, 0x7FC00000),
    (0x3F800000, 0xFFC00001, 0x7FC00000),
    (0x7FC00000, 0x7F800000, 0x7FC00000),
    # Zero sums
    (0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    # Subnormal inputs taken as zero
    (0x00000001, 0x80000000, 0x00000000),
    (0x80000001, 0x80000000, 0x80000000),
    (0x80000001, 0x00000001, 0x00000000),
    (0x807FFFFF, 0x3F800000, 0x3F800000),
    (0x007FFFFF, 0x00800000, 0x00800000),
    # Subnormal results flushed
    (0x00C00000, 0x80800000, 0x00000000),
    (0x80C00000, 0x00800000, 0x80000000),
    (0x00800001, 0x80800000, 0x00000000),
    (0x00800000, 0x00800000, 0x01000000),
]


@pytest.mark.parametrize("a, b, expected", FADD_CASES, ids=[f"{a:08x}+{b:08x}" for a, b, _ in FADD_CASES])
def test_fadd_rules(a, b, expected):
    assert model.fp32_add(a, b) == expected


MIN_MAX_CASES = [
    # old, operand, minimum, maximum
    (0x3F800000, 0x40000000, 0x3F800000, 0x40000000),
    (0xBF800000, 0xC0000000, 0xC0000000, 0xBF800000),
    (0x80000000, 0x00000000, 0x80000000, 0x00000000),
    (0x00000000, 0x80000000, 0x80000000, 0x00000000),
    (0x7FC00000, 0x3F800000, 0x3F800000, 0x3F800000),
    (0x3F800000, 0x7F800001, 0x3F800000, 0x3F800000),
    (0x7FA00000, 0xFFC00001, 0x7FC00000, 0x7FC00000),
    (0x00000001, 0x00000000, 0x00000000, 0x00000001),
    (0x80000001, 0x80000000, 0x80000001, 0x80000000),
    (0xFF800000, 0x7F800000, 0xFF800000, 0x7F800000),
]


@pytest.mark.parametrize("old, operand, minimum, maximum", MIN_MAX_CASES,
                         ids=[f"{old:08x},{operand:08x}" for old, operand, _, _ in MIN_MAX_CASES])
def test_fmin_fmax_rules(old, operand, minimum, maximum):
    assert model.fp32_min(old, operand) == minimum
    assert model.fp32_max(old, operand) == maximum


def _float_bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def _bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def _random_normal(generator, exponent):
    return generator.getrandbits(1) << 31 | exponent << 23 | generator.getrandbits(23)


def test_fadd_against_float():
    # Binary64 holds 53 bits, more than 2 x 24 + 2, so a binary32 sum rounded twice is still correctly rounded.
    generator = random.Random(1)
    compared = 0
    samples = 40000
    for count in range(samples):
        exponent_a = generator.randint(1, 254)
        if count % 2:
            exponent_b = min(254, max(1, exponent_a + generator.randint(-26, 26)))
        else:
            exponent_b = generator.randint(1, 254)
        a = _random_normal(generator, exponent_a)
        b = _random_normal(generator, exponent_b)
        if count % 7 == 0:
            b = (a ^ 0x80000000) + generator.randint(-3, 3) if (a & 0x7FFFFF) > 3 else b

        # Skip subnormal and overflowing sums
        total = _bits_float(a) + _bits_float(b)
        if total != 0 and abs(total) < 2.0 ** -126:
            continue
        try:
            expected = _float_bits(total)
        except OverflowError:
            continue
        if expected & 0x7F800000 == 0x7F800000:
            continue
        assert model.fp32_add(a, b) == expected, f"{a:08x} + {b:08x}"
        compared += 1
    print(f"compared {compared} of {samples} random sums")
    assert compared > samples * 0.9


# Integer operations and compare-swap

def test_integer_operations():
    sender = Sender()
    top = 0xFFFFFFFFFFFFFFFF
    word = at(0, 0x100)
    assert sender.send(sender.op(XCHG, word, top), sender.op(ADD, word, 1)) == [(OK, model.initial_word(word)),
                                                                              (OK, top)]
    assert sender.word(word) == 0

    word = at(1, 0x100)
    sender.send(sender.op(XCHG, word, 0xF0F0F0F0F0F0F0F0))
    assert sender.send(sender.op(AND, word, 0xFF00FF00FF00FF00)) == [(OK, 0xF0F0F0F0F0F0F0F0)]
    assert sender.send(sender.op(OR, word, 0xF)) == [(OK, 0xF000F000F000F000)]
    assert sender.send(sender.op(XOR, word, top)) == [(OK, 0xF000F000F000F00F)]
    assert sender.word(word) == 0x0FFF0FFF0FFF0FF0

    word = at(2, 0x100)
    sender.send(sender.op(XCHG, word, 1), sender.op(SMIN, word, top))
    assert sender.word(word) == top
    sender.send(sender.op(XCHG, word, 0x8000000000000000), sender.op(SMAX, word, 0x7FFFFFFFFFFFFFFF))
    assert sender.word(word) == 0x7FFFFFFFFFFFFFFF
    sender.send(sender.op(XCHG, word, top), sender.op(UMIN, word, 0x8000000000000000))
    assert sender.word(word) == 0x8000000000000000
    sender.send(sender.op(XCHG, word, 0), sender.op(UMAX, word, 0x7FFFFFFFFFFFFFFF))
    assert sender.word(word) == 0x7FFFFFFFFFFFFFFF


def test_compare_swap():
    sender = Sender()
    word = at(3, 0x200)
    sender.send(sender.op(XCHG, word, 0xDEADBEEF12345678))
    assert sender.send(sender.op(CAS32, word, 0xAAAAAAAA12345678)) == [(OK, 0x12345678)]
    assert sender.send(sender.op(CAS32, word, 0xBBBBBBBB12345678)) == [(OK, 0xAAAAAAAA)]
    assert sender.send(sender.op(CAS32, word + 4, 0x00000001DEADBEEF)) == [(OK, 0xDEADBEEF)]
    assert sender.word(word) == 0x00000001AAAAAAAA


def test_upper_half():
    sender = Sender()
    word = at(0, 0x300)
    sender.send(sender.op(XCHG, word, 0x3F8000003F800000))
    assert sender.send(sender.op(FADD, word + 4, 0x3F800000)) == [(OK, 0x3F800000)]
    assert sender.word(word) == 0x400000003F800000


def test_malformed_slots():
    sender = Sender()
    word = at(1, 0x400)
    results = sender.send(sender.op(ADD, word + 4, 1), sender.op(CAS32, word + 2, 0), sender.op(0xE, word, 1),
                          sender.op(ADD, word, 1))
    assert results == [(ERROR, 0), (ERROR, 0), (ERROR, 0), (OK, model.initial_word(word))]
    assert sender.word(word) == (model.initial_word(word) + 1) & model.MASK64
    assert sender.send(sender.op(0xF, word, 0), sender.op(XCHG, word + 1, 0)) == [(ERROR, 0), (ERROR, 0)]
    assert sender.model.error_count == 5


# Append counters

def test_append_limit():
    sender = Sender()
    assert sender.send(sender.op(APPEND, 7, 0xFFFFFFFE)) == [(OK, 0)]
    assert sender.send(sender.op(APPEND, 7, 1)) == [(OK, 0xFFFFFFFE)]
    assert sender.send(sender.op(APPEND, 7, 1)) == [(LIMIT, 0xFFFFFFFF)]
    assert sender.send(sender.op(APPEND, 7, 0)) == [(OK, 0xFFFFFFFF)]
    assert sender.model.final_counters() == {7: (0xFFFFFFFF, 0xFFFFFFFF)}


def test_append_slot_order():
    sender = Sender()
    sender.model.ahb_write(model.REG_LIMIT + 4 * 2, 10)
    results = sender.send(sender.op(APPEND, 2, 4), sender.op(APPEND, 2, 0xFFFFFFFF00000004),
                          sender.op(APPEND, 2, 4), sender.op(APPEND, 2, 2))
    assert results == [(OK, 0), (OK, 4), (LIMIT, 8), (OK, 8)]
    assert sender.model.final_counters() == {2: (10, 10)}


def test_append_bad_counter_address():
    sender = Sender()
    results = sender.send(sender.op(APPEND, 0x40, 1), sender.op(APPEND, 0x3F, 1))
    assert results == [(ERROR, 0), (OK, 0)]


# Order table

def test_order_decisions():
    sender = Sender()
    word = at(2, 0x500)
    assert sender.ordered(3, 33, sender.op(ADD, word, 1)) == [(RETRY, 0)]
    assert sender.ordered(3, 2047, sender.op(ADD, word, 1)) == [(RETRY, 0)]
    assert sender.ordered(3, 2048, sender.op(ADD, word, 1)) == [(ERROR, 0)]
    assert sender.ordered(3, 4095, sender.op(ADD, word, 1)) == [(ERROR, 0)]
    assert sender.ordered(3, 32, sender.op(XCHG, word, 32)) == []
    assert sender.ordered(3, 32, sender.op(XCHG, word, 99)) == [(ERROR, 0)]
    assert sender.model.expected[3] == 0
    assert sender.model.bitmap[3] == 1 << 31


def test_order_wraps():
    sender = Sender()
    sender.model.expected[4] = 4090
    word = at(3, 0x500)
    assert sender.ordered(4, 5, sender.op(XCHG, word, 5)) == []
    assert sender.ordered(4, 4089, sender.op(XCHG, word, 0)) == [(ERROR, 0)]
    assert sender.model.bitmap[4] == 1 << 10


def test_release_in_sequence_order():
    sender = Sender()
    word = at(0, 0x600)
    assert sender.ordered(1, 3, sender.op(XCHG, word, 3)) == []
    assert sender.ordered(1, 1, sender.op(XCHG, word, 1)) == []
    assert sender.send(sender.op(XCHG, word, 0x10)) == [(OK, model.initial_word(word))]
    results = sender.ordered(1, 0, sender.op(XCHG, word, 0))
    assert results == [(OK, 0x10), (OK, 0)]
    assert sender.model.expected[1] == 2
    results = sender.ordered(1, 2, sender.op(XCHG, word, 2))
    assert results == [(OK, 1), (OK, 2)]
    assert sender.model.expected[1] == 4
    assert sender.model.bitmap[1] == 0
    assert sender.word(word) == 3


def test_empty_flits_take_sequence_numbers():
    sender = Sender()
    word = at(1, 0x600)
    assert sender.ordered(2, 0) == []
    assert sender.ordered(2, 2) == []
    assert sender.ordered(2, 1, sender.op(XCHG, word, 1)) == [(OK, model.initial_word(word))]
    assert sender.model.expected[2] == 3


def test_early_malformed_slot_answered_at_once():
    sender = Sender()
    word = at(2, 0x600)
    assert sender.ordered(5, 1, sender.op(ADD, word + 1, 1), sender.op(XCHG, word, 7)) == [(ERROR, 0)]
    assert sender.ordered(5, 0) == [(OK, model.initial_word(word))]


def test_hold_slots_run_out():
    sender = Sender()
    for sequence in range(1, 17):
        assert sender.ordered(6, sequence, sender.op(ADD, at(0, 0x700), 1)) == []
    assert sender.ordered(6, 17, sender.op(ADD, at(1, 0x700), 1)) == [(RETRY, 0)]
    assert sender.ordered(7, 1) == []
    assert sender.model.retry_count == 1
    assert len(sender.ordered(6, 0)) == 16
    assert sender.ordered(6, 17, sender.op(ADD, at(1, 0x700), 1)) == [(OK, model.initial_word(at(1, 0x700)))]


def test_held_entries_run_out():
    sender = Sender()
    for sequence in range(1, 9):
        assert sender.ordered(8, sequence, *[sender.op(ADD, at(1, 0x800 + n), 1) for n in range(4)]) == []
    assert sender.model.free_slice_entries == [32, 0, 32, 32]
    assert sender.ordered(8, 9, sender.op(ADD, at(1, 0), 1)) == [(RETRY, 0)]
    assert sender.ordered(8, 9, sender.op(ADD, at(2, 0), 1)) == []
    assert sender.ordered(8, 10, sender.op(ADD, at(3, 0), 1), sender.op(ADD, at(1, 0), 1)) == [(RETRY, 0), (RETRY, 0)]


def test_held_appends_run_out():
    sender = Sender()
    assert sender.ordered(9, 1, *[sender.op(APPEND, 1, 1) for _ in range(4)]) == []
    assert sender.ordered(9, 2, *[sender.op(APPEND, 1, 1) for _ in range(4)]) == []
    assert sender.ordered(9, 3, sender.op(APPEND, 1, 1)) == [(RETRY, 0)]
    assert sender.ordered(9, 3, sender.op(ADD, at(0, 0), 1), sender.op(APPEND, 0x80, 1)) == [(ERROR, 0)]
    results = sender.ordered(9, 0, sender.op(APPEND, 1, 0x10))
    assert [old for _, old in results[:4]] == [0, 0x10, 0x11, 0x12]
    assert sender.model.free_appends == 8


def test_spacing_assumption():
    sender = Sender()
    for sequence in range(1, 17):
        sender.ordered(10, sequence)
    sender.ordered(10, 0)
    with pytest.raises(SpacingError):
        sender.ordered(11, 1, gap=10)

    sender = Sender()
    for sequence in range(1, 17):
        sender.ordered(10, sequence)
    sender.ordered(10, 0)
    assert sender.ordered(11, 1, sender.op(ADD, at(0, 0), 1), gap=63) == []


# Registers and resets

def test_registers():
    sender = Sender()
    assert sender.model.ahb_read(model.REG_ID) == ("OKAY", 0x41415501)
    assert sender.model.ahb_read(0x020) == ("ERROR", None)
    assert sender.model.ahb_read(0x102) == ("ERROR", None)
    assert sender.model.ahb_read(model.REG_COUNTER, size=1) == ("ERROR", None)
    assert sender.model.ahb_read(model.REG_LIMIT + 4 * 63) == ("OKAY", 0xFFFFFFFF)
    assert sender.model.ahb_write(model.REG_COUNTER + 4 * 3, 0x55) == "OKAY"
    assert sender.model.ahb_read(model.REG_COUNTER + 4 * 3) == ("OKAY", 0x55)
    assert sender.send(sender.op(APPEND, 3, 1)) == [(OK, 0x55)]


def test_error_capture():
    sender = Sender()
    sender.model.flit(make_flit([Slot(), sender.op(ADD, at(0, 0), 1)], ordered=True, group=5, sequence=2048))
    assert sender.model.ahb_read(model.REG_ERROR_INFO) == ("OKAY", 0xC00029)
    sender.ordered(5, 30)
    sender.ordered(5, 30, sender.op(ADD, at(0, 0), 1))
    assert sender.model.ahb_read(model.REG_ERROR_INFO) == ("OKAY", 0xC00029)
    assert sender.model.ahb_read(model.REG_STATUS) == ("OKAY", 0x5)
    sender.model.ahb_write(model.REG_CONTROL, 2)
    sender.ordered(5, 30, sender.op(ADD, at(0, 0), 1))
    assert sender.model.ahb_read(model.REG_ERROR_INFO) == ("OKAY", 1 | 1 << 1 | 5 << 3 | 30 << 11)
    assert sender.model.ahb_read(model.REG_ERROR_COUNT) == ("OKAY", 3)


def test_core_reset():
    sender = Sender()
    flushed = at(0, 0x900)
    lost = at(1, 0x900)
    sender.send(sender.op(XCHG, flushed, 5))
    sender.model.ahb_write(model.REG_CONTROL, 1)
    sender.send(sender.op(XCHG, lost, 6), sender.op(APPEND, 9, 4))
    sender.ordered(12, 0)
    sender.ordered(12, 2, sender.op(ADD, flushed, 1))
    sender.model.core_reset()
    assert sender.model.dropped == [sender.tag - 0]
    assert sender.model.ahb_read(model.REG_COUNTER + 4 * 9) == ("OKAY", 0)
    assert sender.send(sender.op(OR, flushed, 0), sender.op(OR, lost, 0)) == [(OK, 5), (OK, None)]
    assert sender.ordered(12, 0, sender.op(XCHG, lost, 7)) == [(OK, None)]
    assert sender.word(lost) == 7


def test_event_list():
    word = at(2, 0xA00)
    events = [
        ("ahb_write", model.REG_LIMIT + 4 * 4, 2),
        ("flit", make_flit([Slot(APPEND, 4, 3, 1, True), Slot(XCHG, word, 9, 2, True)]), 0),
        ("ahb_read", model.REG_COUNTER + 4 * 4),
        ("core_reset",),
        ("ahb_read", model.REG_LIMIT + 4 * 4),
    ]
    outputs = AauModel().run(events)
    assert outputs[0] == "OKAY"
    assert [(result.tag, result.status, result.old) for result in outputs[1]] == [
        (1, LIMIT, 0), (2, OK, model.initial_word(word))]
    assert outputs[2] == ("OKAY", 0)
    assert outputs[4] == ("OKAY", 0xFFFFFFFF)


# Generated cases

def test_cases_up_to_date():
    run = subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--check"],
                         capture_output=True, text=True)
    print(run.stdout)
    assert run.returncode == 0, run.stdout + run.stderr


def test_register_direction():
    unit = model.AauModel()
    assert unit.ahb_write(model.REG_STATUS, 1) == "ERROR"
    assert unit.ahb_write(model.REG_ERROR_COUNT, 1) == "ERROR"
    assert unit.ahb_read(model.REG_CONTROL)[0] == "ERROR"
    assert unit.ahb_write(model.REG_CONTROL, 2) == "OKAY"
