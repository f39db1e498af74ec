"""AAU reference model"""

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF
FILL_PATTERN = 0x9E3779B97F4A7C15
CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000

# Status codes
OK = 0
RETRY = 1
ERROR = 2
LIMIT = 3

# Opcodes
ADD = 0x0
AND = 0x1
OR = 0x2
XOR = 0x3
XCHG = 0x4
SMIN = 0x5
SMAX = 0x6
UMIN = 0x7
UMAX = 0x8
CAS32 = 0x9
FADD = 0xA
FMIN = 0xB
FMAX = 0xC
APPEND = 0xD

WIDTH32 = (CAS32, FADD, FMIN, FMAX, APPEND)

# Sizes of the unit
SLICES = 4
GROUPS = 256
SEQUENCE_MODULUS = 4096
WINDOW = 32
STALE_FROM = 2048
HOLD_SLOTS = 16
HELD_ENTRIES = 32
HELD_APPENDS = 8
COUNTERS = 64

# Cycles after a release before its resources count as free again
RELEASE_SPACING = 64

# Register offsets
REG_ID = 0x000
REG_STATUS = 0x004
REG_CONTROL = 0x008
REG_ERROR_INFO = 0x00C
REG_HIT_COUNT = 0x010
REG_MISS_COUNT = 0x014
REG_RETRY_COUNT = 0x018
REG_ERROR_COUNT = 0x01C
REG_COUNTER = 0x100
REG_LIMIT = 0x200
ID_VALUE = 0x41415501
READ_ONLY_REGISTERS = (REG_ID, REG_STATUS, REG_ERROR_INFO, REG_HIT_COUNT, REG_MISS_COUNT,
                       REG_RETRY_COUNT, REG_ERROR_COUNT)

# Error capture reasons
REASON_STALE = 0
REASON_DUPLICATE = 1
REASON_MALFORMED = 2


class SpacingError(Exception):
    """A flit was accepted only thanks to resources freed too recently."""


# FP32 arithmetic

def fp32_is_nan(value):
    return (value >> 23) & 0xFF == 0xFF and value & 0x7FFFFF != 0


def _fp32_round(magnitude, exponent):
    # The exact value is magnitude * 2^(exponent - 150), magnitude > 0.
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    biased = exponent + shift
    if biased >= 0xFF:
        return POSITIVE_INFINITY

    # A sum below the normal range is always exact, so flushing it needs no rounding first.
    if biased <= 0:
        return 0
    return (biased << 23) | (kept & 0x7FFFFF)


def fp32_add(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return CANONICAL_NAN
    sign_a, exponent_a, fraction_a = a >> 31, (a >> 23) & 0xFF, a & 0x7FFFFF
    sign_b, exponent_b, fraction_b = b >> 31, (b >> 23) & 0xFF, b & 0x7FFFFF

    # Infinities
    if exponent_a == 0xFF or exponent_b == 0xFF:
        if exponent_a == exponent_b and sign_a != sign_b:
            return CANONICAL_NAN
        return a if exponent_a == 0xFF else b

    # Zeros, with subnormal inputs taken as zero
    if exponent_a == 0 and exponent_b == 0:
        return (sign_a & sign_b) << 31
    if exponent_a == 0:
        return b
    if exponent_b == 0:
        return a

    # Exact sum on a common exponent
    base = min(exponent_a, exponent_b)
    value_a = ((1 << 23) | fraction_a) << (exponent_a - base)
    value_b = ((1 << 23) | fraction_b) << (exponent_b - base)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    return (sign << 31) | _fp32_round(abs(total), base)


def _fp32_order(value):
    return (~value & MASK32) if value >> 31 else value | 0x80000000


def fp32_min(old, operand):
    if fp32_is_nan(old) and fp32_is_nan(operand):
        return CANONICAL_NAN
    if fp32_is_nan(old):
        return operand
    if fp32_is_nan(operand):
        return old
    return operand if _fp32_order(operand) < _fp32_order(old) else old


def fp32_max(old, operand):
    if fp32_is_nan(old) and fp32_is_nan(operand):
        return CANONICAL_NAN
    if fp32_is_nan(old):
        return operand
    if fp32_is_nan(operand):
        return old
    return operand if _fp32_order(operand) > _fp32_order(old) else old


# Word operations

def _signed64(value):
    return value - (1 << 64) if value >> 63 else value


def apply_operation(opcode, address, operand, word):
    """Return the new 64-bit word and the old value for one slice operation."""
    if opcode in WIDTH32:
        shift = 32 if address & 4 else 0
        old = (word >> shift) & MASK32
        low = operand & MASK32
        if opcode == CAS32:
            new = operand >> 32 if old == low else old
        elif opcode == FADD:
            new = fp32_add(old, low)
        elif opcode == FMIN:
            new = fp32_min(old, low)
        else:
            new = fp32_max(old, low)
        return (word & ~(MASK32 << shift) & MASK64) | (new << shift), old

    if opcode == ADD:
        new = (word + operand) & MASK64
    elif opcode == AND:
        new = word & operand
    elif opcode == OR:
        new = word | operand
    elif opcode == XOR:
        new = word ^ operand
    elif opcode == XCHG:
        new = operand
    elif opcode == SMIN:
        new = operand if _signed64(operand) < _signed64(word) else word
    elif opcode == SMAX:
        new = operand if _signed64(operand) > _signed64(word) else word
    elif opcode == UMIN:
        new = min(word, operand)
    else:
        new = max(word, operand)
    return new, word


# Addresses

def slice_of_line(line):
    folded = 0
    for position in range(0, 36, 2):
        folded ^= (line >> position) & 3
    return folded


def slice_of_address(address):
    return slice_of_line(address >> 4)


def word_address(address):
    return address & ~7 & ((1 << 40) - 1)


def initial_word(address):
    return (word_address(address) * FILL_PATTERN) & MASK64


def is_malformed(slot):
    if slot.opcode > APPEND:
        return True
    if slot.opcode == APPEND:
        return slot.address >> 6 != 0
    if slot.opcode in WIDTH32:
        return slot.address & 3 != 0
    return slot.address & 7 != 0


# Flit format

@dataclass(frozen=True)
class Slot:
    opcode: int = 0
    address: int = 0
    operand: int = 0
    tag: int = 0
    valid: bool = False

    def pack(self):
        return (self.operand & MASK64) \
            | (self.address & ((1 << 40) - 1)) << 64 \
            | (self.tag & 0xFFF) << 104 \
            | (self.opcode & 0xF) << 116 \
            | int(self.valid) << 120

    @classmethod
    def unpack(cls, bits):
        return cls(opcode=(bits >> 116) & 0xF, address=(bits >> 64) & ((1 << 40) - 1),
                   operand=bits & MASK64, tag=(bits >> 104) & 0xFFF, valid=bool((bits >> 120) & 1))


@dataclass(frozen=True)
class Flit:
    slots: tuple = (Slot(), Slot(), Slot(), Slot())
    ordered: bool = False
    group: int = 0
    sequence: int = 0

    @property
    def header(self):
        return int(self.ordered) << 20 | (self.group & 0xFF) << 12 | (self.sequence & 0xFFF)

    def valid_slots(self):
        return [(index, slot) for index, slot in enumerate(self.slots) if slot.valid]

    def pack(self):
        bits = 0
        for index, slot in enumerate(self.slots):
            bits |= slot.pack() << (128 * index)
        header = self.header
        for index in range(3):
            bits |= ((header >> (7 * index)) & 0x7F) << (128 * index + 121)
        return bits

    @classmethod
    def unpack(cls, bits):
        slots = tuple(Slot.unpack((bits >> (128 * index)) & ((1 << 121) - 1)) for index in range(4))
        header = 0
        for index in range(3):
            header |= ((bits >> (128 * index + 121)) & 0x7F) << (7 * index)
        return cls(slots=slots, ordered=bool(header >> 20), group=(header >> 12) & 0xFF,
                   sequence=header & 0xFFF)


def make_flit(slots, ordered=False, group=0, sequence=0):
    slots = list(slots)
    if len(slots) > 4:
        raise ValueError("a flit holds at most four slots")
    slots += [Slot()] * (4 - len(slots))
    return Flit(slots=tuple(slots), ordered=ordered, group=group, sequence=sequence)


# Model state

@dataclass
class Result:
    tag: int
    status: int
    old: int


@dataclass
class HeldFlit:
    flit: Flit
    slots: list
    slice_entries: list
    appends: int


@dataclass
class Freed:
    cycle: int
    hold_slots: int = 0
    slice_entries: list = field(default_factory=lambda: [0] * SLICES)
    appends: int = 0


class AauModel:
    """Transaction-level model of the AAU as seen at its ports and registers.

    Events are applied one at a time in the order in which the flits reach the
    pins. Each event returns the results that it completes, and every result
    is also kept in ``results``. A held flit completes when the in-order flit
    that frees it arrives.

    The model assumes that the held entries, the hold slot and the held-append
    entries of a released flit are free again before the next flit arrives.
    This holds when a flit that needs them arrives at least RELEASE_SPACING
    cycles after the release. Each flit carries the idle cycles that precede
    it, and the model raises SpacingError when an early flit is accepted only
    because of resources freed fewer cycles before.

    A flush is taken as complete before the next event. A core reset loses
    every word changed since the last flush, because the slices' dirty lines
    are dropped, and such a word then reads as None until an exchange gives
    it a known value again. Flits still held at a core reset are never
    answered, and their tags are kept in ``dropped``.
    """

    def __init__(self, check_spacing=True):
        self.check_spacing = check_spacing
        self.memory = {}
        self.touched = set()
        self.dirty = set()
        self.counters_touched = set()
        self.results = []
        self.dropped = []
        self.cycle = 0
        self._reset_core()

    def _reset_core(self):
        self.expected = [0] * GROUPS
        self.bitmap = [0] * GROUPS
        self.held = {}
        self.free_hold_slots = HOLD_SLOTS
        self.free_slice_entries = [HELD_ENTRIES] * SLICES
        self.free_appends = HELD_APPENDS
        self.freed = []
        self.counter_values = [0] * COUNTERS
        self.counter_limits = [MASK32] * COUNTERS
        self.error_info = 0
        self.retry_count = 0
        self.error_count = 0

    # Events

    def run(self, events):
        """Apply events in order and return what each one gives.

        An event is ("flit", flit, gap), ("ahb_write", offset, data),
        ("ahb_read", offset) or ("core_reset",).
        """
        handlers = {"flit": self.flit, "ahb_write": self.ahb_write, "ahb_read": self.ahb_read,
                    "core_reset": self.core_reset}
        return [handlers[event[0]](*event[1:]) for event in events]

    def core_reset(self):
        """Apply a core reset and the link event that follows it."""
        for flit in self.held.values():
            self.dropped.extend(slot.tag for _, slot in flit.slots)
        for address in self.dirty:
            self.memory[address] = None
        self.dirty.clear()
        self._reset_core()

    def flit(self, flit, gap=0):
        """Apply one ingress flit that follows ``gap`` idle cycles."""
        self.cycle += gap + 1
        completed = []
        if not flit.ordered:
            self._dispatch(flit, completed)
            return self._finish(completed)

        group = flit.group
        distance = (flit.sequence - self.expected[group]) % SEQUENCE_MODULUS
        if distance == 0:
            self._dispatch(flit, completed)
            self._release(group, completed)
        elif distance <= WINDOW:
            if self.bitmap[group] >> (distance - 1) & 1:
                self._answer_all(flit, ERROR, REASON_DUPLICATE, completed)
            else:
                self._hold(flit, distance, completed)
        elif distance < STALE_FROM:
            self._answer_all(flit, RETRY, None, completed)
        else:
            self._answer_all(flit, ERROR, REASON_STALE, completed)
        return self._finish(completed)

    def ahb_read(self, offset, size=2):
        """Return the AHB response ("OKAY" or "ERROR") and the read data.

        Data that the model cannot predict (the hit and miss counts) is None.
        """
        if not self._register_exists(offset, size):
            return "ERROR", None
        if offset == REG_ID:
            return "OKAY", ID_VALUE
        if offset == REG_STATUS:
            return "OKAY", 1 | (self.error_info & 1) << 2
        if offset == REG_CONTROL:
            return "ERROR", None
        if offset == REG_ERROR_INFO:
            return "OKAY", self.error_info
        if offset in (REG_HIT_COUNT, REG_MISS_COUNT):
            return "OKAY", None
        if offset == REG_RETRY_COUNT:
            return "OKAY", self.retry_count
        if offset == REG_ERROR_COUNT:
            return "OKAY", self.error_count
        if offset < REG_LIMIT:
            return "OKAY", self.counter_values[(offset - REG_COUNTER) >> 2]
        return "OKAY", self.counter_limits[(offset - REG_LIMIT) >> 2]

    def ahb_write(self, offset, data, size=2):
        """Apply an AHB write and return its response."""
        if not self._register_exists(offset, size):
            return "ERROR"
        data &= MASK32
        if offset in READ_ONLY_REGISTERS:
            return "ERROR"
        if offset == REG_CONTROL:
            if data & 1:
                self.dirty.clear()
            if data & 2:
                self.error_info = 0
        elif REG_COUNTER <= offset < REG_LIMIT:
            index = (offset - REG_COUNTER) >> 2
            self.counter_values[index] = data
            self.counters_touched.add(index)
        elif offset >= REG_LIMIT:
            index = (offset - REG_LIMIT) >> 2
            self.counter_limits[index] = data
            self.counters_touched.add(index)
        return "OKAY"

    # Final state

    def final_words(self):
        return {address: self.memory.get(address, initial_word(address)) for address in sorted(self.touched)}

    def final_counters(self):
        return {index: (self.counter_values[index], self.counter_limits[index])
                for index in sorted(self.counters_touched)}

    def pending_tags(self):
        return [slot.tag for flit in self.held.values() for _, slot in flit.slots]

    # Order table

    def _hold(self, flit, distance, completed):
        slots = []
        slice_entries = [0] * SLICES
        appends = 0
        for index, slot in flit.valid_slots():
            if is_malformed(slot):
                continue
            slots.append((index, slot))
            if slot.opcode == APPEND:
                appends += 1
            else:
                slice_entries[slice_of_address(slot.address)] += 1

        # Check the hold resources, then again without those freed too recently
        if not self._resources_fit(slice_entries, appends, recent=False):
            self._answer_all(flit, RETRY, None, completed)
            return
        if self.check_spacing and not self._resources_fit(slice_entries, appends, recent=True):
            raise SpacingError(f"group {flit.group} sequence {flit.sequence} needs resources freed "
                               f"fewer than {RELEASE_SPACING} cycles before")

        # Take the resources and answer malformed slots now
        self.free_hold_slots -= 1
        for number in range(SLICES):
            self.free_slice_entries[number] -= slice_entries[number]
        self.free_appends -= appends
        self.bitmap[flit.group] |= 1 << (distance - 1)
        self.held[(flit.group, flit.sequence)] = HeldFlit(flit, slots, slice_entries, appends)
        for index, slot in flit.valid_slots():
            if is_malformed(slot):
                self._answer(flit, index, slot, ERROR, REASON_MALFORMED, completed)

    def _resources_fit(self, slice_entries, appends, recent):
        hold_slots = self.free_hold_slots
        free_entries = list(self.free_slice_entries)
        free_appends = self.free_appends
        if recent:
            for freed in self.freed:
                if self.cycle - freed.cycle < RELEASE_SPACING:
                    hold_slots -= freed.hold_slots
                    free_appends -= freed.appends
                    for number in range(SLICES):
                        free_entries[number] -= freed.slice_entries[number]
        if hold_slots < 1 or appends > free_appends:
            return False
        return all(slice_entries[number] <= free_entries[number] for number in range(SLICES))

    def _release(self, group, completed):
        sequence = (self.expected[group] + 1) % SEQUENCE_MODULUS
        bitmap = self.bitmap[group]
        freed = Freed(self.cycle)
        while bitmap & 1:
            held = self.held.pop((group, sequence))
            for index, slot in held.slots:
                self._apply(held.flit, index, slot, completed)
            self.free_hold_slots += 1
            self.free_appends += held.appends
            freed.hold_slots += 1
            freed.appends += held.appends
            for number in range(SLICES):
                self.free_slice_entries[number] += held.slice_entries[number]
                freed.slice_entries[number] += held.slice_entries[number]
            bitmap >>= 1
            sequence = (sequence + 1) % SEQUENCE_MODULUS
        self.expected[group] = sequence
        self.bitmap[group] = bitmap >> 1
        if freed.hold_slots:
            self.freed.append(freed)
        self.freed = [item for item in self.freed if self.cycle - item.cycle < RELEASE_SPACING]

    # Execution

    def _dispatch(self, flit, completed):
        for index, slot in flit.valid_slots():
            if is_malformed(slot):
                self._answer(flit, index, slot, ERROR, REASON_MALFORMED, completed)
            else:
                self._apply(flit, index, slot, completed)

    def _apply(self, flit, index, slot, completed):
        if slot.opcode == APPEND:
            counter = slot.address & (COUNTERS - 1)
            old = self.counter_values[counter]
            total = old + (slot.operand & MASK32)
            self.counters_touched.add(counter)
            if total <= self.counter_limits[counter]:
                self.counter_values[counter] = total
                completed.append(Result(slot.tag, OK, old))
            else:
                completed.append(Result(slot.tag, LIMIT, old))
            return

        address = word_address(slot.address)
        word = self.memory.get(address, initial_word(address))
        self.touched.add(address)
        if word is None:
            new = slot.operand if slot.opcode == XCHG else None
            old = None
        else:
            new, old = apply_operation(slot.opcode, slot.address, slot.operand, word)
        if new != word:
            self.dirty.add(address)
        self.memory[address] = new
        completed.append(Result(slot.tag, OK, old))

    def _answer_all(self, flit, status, reason, completed):
        valid = flit.valid_slots()
        for index, slot in valid:
            self._answer(flit, index, slot, status, reason, completed)
        if status == RETRY and valid:
            self.retry_count = (self.retry_count + 1) & MASK32

    def _answer(self, flit, index, slot, status, reason, completed):
        if status == ERROR:
            self.error_count = (self.error_count + 1) & MASK32
            if not self.error_info & 1:
                self.error_info = 1 | reason << 1 | flit.group << 3 | flit.sequence << 11 | index << 23
        completed.append(Result(slot.tag, status, 0))

    def _finish(self, completed):
        self.results.extend(completed)
        return completed

    @staticmethod
    def _register_exists(offset, size):
        if size != 2 or offset & 3 or offset >> 12:
            return False
        return offset <= REG_ERROR_COUNT or REG_COUNTER <= offset < REG_LIMIT + 4 * COUNTERS
