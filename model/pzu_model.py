"""Hornet-PZU reference model"""

import argparse
import random
import sys
from dataclasses import dataclass, fields

NARROW, WIDEN, ZIP, UNZIP_EVEN, UNZIP_ODD, NARROW_FXP = range(6)
KIND_NAMES = ["NARROW", "WIDEN", "ZIP", "UNZIP_EVEN", "UNZIP_ODD", "NARROW_FXP", "KIND6", "KIND7"]
UNZIP_KINDS = (UNZIP_EVEN, UNZIP_ODD)
REASON_NAMES = ["count", "source size", "group size", "past v31", "destination size",
                "overlap", "widths", "reserved kind", "disabled"]

BEAT_BITS = 512
BEAT_BYTES = 64
REGISTER_BITS = 4096
REGISTERS = 32
BANKS = 32
ROWS = 64
LANES = 16
GLANES = LANES // 2
REGION_SLOTS = 512
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# case record layout: name, low bit, width
RECORD_FIELDS = [
    ("kind", 0, 3), ("signed", 3, 1), ("sew_src", 4, 2), ("sew_dst", 6, 2),
    ("grp_a", 8, 4), ("grp_b", 12, 4), ("grp_d", 16, 4),
    ("vs_a", 20, 5), ("vs_b", 25, 5), ("vd", 30, 5),
    ("cnt_a", 35, 13), ("cnt_b", 48, 13), ("shamt", 61, 6), ("seed", 67, 32),
    ("beats_a", 99, 11), ("beats_b", 110, 11), ("nd_beats", 121, 7),
    ("reasons", 128, 9), ("legal", 137, 1), ("checksum", 138, 64),
]
RECORD_HEX_DIGITS = 64


@dataclass
class Operation:
    kind: int = NARROW
    signed: int = 0
    sew_src: int = 1
    sew_dst: int = 0
    grp_a: int = 1
    grp_b: int = 1
    grp_d: int = 1
    vs_a: int = 0
    vs_b: int = 1
    vd: int = 2
    cnt_a: int = 1
    cnt_b: int = 1
    shamt: int = 0
    seed: int = 0

    @property
    def src_bits(self):
        return 8 << self.sew_src

    @property
    def dst_bits(self):
        return 8 << self.sew_dst

    @property
    def per_beat(self):
        return BEAT_BITS // self.src_bits

    def name(self):
        return (f"{KIND_NAMES[self.kind]} S={self.src_bits} D={self.dst_bits} "
                f"{'s' if self.signed else 'u'} na={self.cnt_a} nb={self.cnt_b} "
                f"A=v{self.vs_a}+{self.grp_a} B=v{self.vs_b}+{self.grp_b} D=v{self.vd}+{self.grp_d}")


def ceil_div(a, b):
    return -(-a // b)


# Widths and counts

def allowed_pairs(kind):
    widths = (8, 16, 32, 64)
    if kind == NARROW:
        return [(s, s // 2) for s in widths if s // 2 in widths]
    if kind == WIDEN:
        return [(s, 2 * s) for s in widths if 2 * s in widths]
    if kind == ZIP:
        return [(s, d) for s in widths for d in widths if d in (s // 2, s, 2 * s)]
    if kind in UNZIP_KINDS:
        return [(s, d) for s in widths for d in widths if d in (s, 2 * s)]
    return []


def sew_code(bits):
    return {8: 0, 16: 1, 32: 2, 64: 3}[bits]


def unzip_parity(op):
    par_a = 1 if op.kind == UNZIP_ODD else 0
    par_b = (op.cnt_a + par_a) % 2
    return par_a, par_b


def kept_counts(op):
    par_a, par_b = unzip_parity(op)
    na_sel = max(0, ceil_div(op.cnt_a - par_a, 2))
    nb_sel = max(0, ceil_div(op.cnt_b - par_b, 2))
    return na_sel, nb_sel


def dest_count(op):
    total = op.cnt_a + op.cnt_b
    if op.kind == UNZIP_EVEN:
        return ceil_div(total, 2)
    if op.kind == UNZIP_ODD:
        return total // 2
    return total


def source_beats(count, src_bits):
    return ceil_div(count * src_bits, BEAT_BITS)


def beat_counts(op):
    beats_a = source_beats(op.cnt_a, op.src_bits)
    beats_b = source_beats(op.cnt_b, op.src_bits)
    nd_beats = ceil_div(dest_count(op) * op.dst_bits, BEAT_BITS) if is_legal(op) else 0
    return beats_a, beats_b, nd_beats


# Legality

def overlaps(base_1, size_1, base_2, size_2):
    return size_1 > 0 and size_2 > 0 and base_1 < base_2 + size_2 and base_2 < base_1 + size_1


def reasons(op, control=0):
    s, d = op.src_bits, op.dst_bits
    na, nb = op.cnt_a, op.cnt_b
    groups = (op.grp_a, op.grp_b, op.grp_d)
    bits = 0

    # check counts
    if na == 0 or nb == 0 or (op.kind == ZIP and na != nb):
        bits |= 1 << 0

    # check source sizes of valid groups
    a_big = 1 <= op.grp_a <= 8 and na * s > op.grp_a * REGISTER_BITS
    b_big = 1 <= op.grp_b <= 8 and nb * s > op.grp_b * REGISTER_BITS
    if a_big or b_big:
        bits |= 1 << 1

    # check group sizes and ends
    if any(g == 0 or g > 8 for g in groups):
        bits |= 1 << 2
    if op.vs_a + op.grp_a > REGISTERS or op.vs_b + op.grp_b > REGISTERS or op.vd + op.grp_d > REGISTERS:
        bits |= 1 << 3

    # check destination size and overlap
    if dest_count(op) * d > op.grp_d * REGISTER_BITS:
        bits |= 1 << 4
    if overlaps(op.vd, op.grp_d, op.vs_a, op.grp_a) or overlaps(op.vd, op.grp_d, op.vs_b, op.grp_b):
        bits |= 1 << 5

    # Reserved kinds have no width row, so they report bit 7 alone and never bit 6.
    if op.kind <= UNZIP_ODD and (s, d) not in allowed_pairs(op.kind):
        bits |= 1 << 6
    if op.kind >= NARROW_FXP:
        bits |= 1 << 7

    # apply CONTROL disables
    if (control >> op.kind) & 1:
        bits |= 1 << 8
    return bits


def is_legal(op, control=0):
    return reasons(op, control) == 0


# Data generator

def data_word(seed, source, beat, word):
    x = (seed * 0x9E3779B1 + source * 0x85EBCA77 + beat * 0xC2B2AE3D + word * 0x27D4EB2F + 0x165667B1) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    x = (x * 0x297A2D39) & MASK32
    x ^= x >> 15
    return x


def source_beat(seed, source, beat):
    return b"".join(data_word(seed, source, beat, w).to_bytes(4, "little") for w in range(16))


def source_beat_int(seed, source, beat):
    return int.from_bytes(source_beat(seed, source, beat), "little")


# Element conversion

def conv(x, src_bits, dst_bits, signed):
    if dst_bits < src_bits:
        return x & ((1 << dst_bits) - 1)
    if dst_bits > src_bits and signed and (x >> (src_bits - 1)) & 1:
        return (x - (1 << src_bits)) & ((1 << dst_bits) - 1)
    return x


def beat_elements(op, source, beat):
    raw = source_beat(op.seed, source, beat)
    size = op.src_bits // 8
    return [int.from_bytes(raw[e * size:(e + 1) * size], "little") for e in range(op.per_beat)]


def source_elements(op, source):
    count = op.cnt_a if source == 0 else op.cnt_b
    elements = []
    for beat in range(source_beats(count, op.src_bits)):
        elements.extend(beat_elements(op, source, beat))
    return elements[:count]


# Destination sequence

def dest_elements(op):
    a = [conv(x, op.src_bits, op.dst_bits, op.signed) for x in source_elements(op, 0)]
    b = [conv(x, op.src_bits, op.dst_bits, op.signed) for x in source_elements(op, 1)]
    if op.kind in (NARROW, WIDEN):
        return a + b
    if op.kind == ZIP:
        return [x for pair in zip(a, b) for x in pair]
    if op.kind == UNZIP_EVEN:
        return (a + b)[0::2]
    if op.kind == UNZIP_ODD:
        return (a + b)[1::2]
    raise ValueError(f"kind {op.kind} has no destination sequence")


def dest_index(op, beat):
    return ((op.vd + beat // 8) << 3) | (beat % 8)


def dest_be(total_bytes, beat):
    enabled = max(0, min(BEAT_BYTES, total_bytes - BEAT_BYTES * beat))
    return (1 << enabled) - 1


def expected_beats(op):
    """Destination beats (idx, be, data) of a legal operation; bytes with be low are zero."""
    if not is_legal(op):
        return []
    size = op.dst_bits // 8
    stream = b"".join(x.to_bytes(size, "little") for x in dest_elements(op))
    total = len(stream)
    beats = []
    for j in range(ceil_div(total, BEAT_BYTES)):
        chunk = stream[BEAT_BYTES * j:BEAT_BYTES * (j + 1)]
        beats.append((dest_index(op, j), dest_be(total, j), int.from_bytes(chunk, "little")))
    return beats


def checksum(beats):
    total = 0
    for j, (_, be, data) in enumerate(beats):
        for k in range(BEAT_BYTES):
            if (be >> k) & 1:
                total += (BEAT_BYTES * j + k + 1) * ((data >> (8 * k)) & 0xFF)
    return total & MASK64


# Staging-buffer placement

def region_bytes(op):
    d = op.dst_bits // 8
    if op.kind == ZIP:
        return dest_count(op) * d, 0
    if op.kind in UNZIP_KINDS:
        na_sel, nb_sel = kept_counts(op)
        return na_sel * d, nb_sel * d
    return op.cnt_a * d, op.cnt_b * d


def bank_offset(nab):
    first = (8 * ((nab >> 3) // 8)) % BANKS
    return 8 if first in (0, 24) else 24


def place_a(slot, half):
    return slot % BANKS, (half << 5) | (slot >> 5)


def place_b(slot, half, boff):
    return (slot + boff) % BANKS, (half << 5) | 16 | (slot >> 5)


def slots_per_beat(op):
    if op.kind == NARROW:
        return 4
    if op.kind == WIDEN:
        return 16
    if op.kind in UNZIP_KINDS:
        return 4 if op.dst_bits == op.src_bits else 8
    return {op.src_bits // 2: 8, op.src_bits: 16, op.src_bits * 2: 32}[op.dst_bits]


def zip_mask(dst_bits, source, slot):
    if dst_bits == 64:
        return 0xFF if slot % 2 == source else 0x00
    even = {8: 0x55, 16: 0x33, 32: 0x0F}[dst_bits]
    return even if source == 0 else even ^ 0xFF


def region_chunk(op, source, beat):
    """Converted bytes that one source beat writes to its region, with a byte mask per slot."""
    spb = slots_per_beat(op)
    size = op.dst_bits // 8
    converted = [conv(x, op.src_bits, op.dst_bits, op.signed) for x in beat_elements(op, source, beat)]

    # spread zip elements to their destination positions
    if op.kind == ZIP:
        chunk = bytearray(spb * 8)
        for e, x in enumerate(converted):
            place = (2 * e + source) * size
            chunk[place:place + size] = x.to_bytes(size, "little")
        masks = [zip_mask(op.dst_bits, source, beat * spb + s) for s in range(spb)]
        return bytes(chunk), masks

    # keep one parity for unzip
    if op.kind in UNZIP_KINDS:
        parity = unzip_parity(op)[source]
        converted = converted[parity::2]
    chunk = b"".join(x.to_bytes(size, "little") for x in converted)
    return chunk, [0xFF] * spb


# Gather

def need_a(beat, nab):
    if BEAT_BYTES * beat >= nab:
        return 0
    return (min(BEAT_BYTES * beat + 63, nab - 1) >> 3) + 1


def need_b(beat, nab, tb):
    last = min(BEAT_BYTES * beat + 63, tb - 1)
    return ((last - nab) >> 3) + 1 if last >= nab else 0


def gather_lane(q, nab, tb):
    """Candidates (region, slot) c0, c1 and the byte selects over {c1, c0} of destination slot q."""
    nas, m = nab >> 3, nab & 7
    if 8 * q + 8 <= nab:
        c0, c1 = ("A", q), None
        select = list(range(8))
    elif 8 * q < nab:
        c0, c1 = ("A", q), ("B", 0)
        select = [k if k < m else 8 + k - m for k in range(8)]
    else:
        t = q - nas - (1 if m else 0)
        r = (8 - m) & 7
        c0, c1 = ("B", t), ("B", t + 1)
        select = [k + r for k in range(8)]
    enable = [8 * q + k < tb for k in range(8)]
    return c0, c1, select, enable


@dataclass
class StagedResult:
    beats: list
    conflicts: list
    errors: list


def staged_beats(op, half=0, boff=None):
    """Destination beats built through the bank array and the gather, with the faults found on the way."""
    errors, conflicts = [], []
    nab, nbb = region_bytes(op)
    tb = nab + nbb
    if boff is None:
        boff = bank_offset(nab)
    array = [[[None] * 8 for _ in range(ROWS)] for _ in range(BANKS)]
    written = [set(), set()]
    spb = slots_per_beat(op)
    sp = min(spb, LANES)

    # write every pass of both sources
    for source, count in ((0, op.cnt_a), (1, op.cnt_b)):
        region = 0 if op.kind == ZIP else source
        for beat in range(source_beats(count, op.src_bits)):
            chunk, masks = region_chunk(op, source, beat)
            if len(chunk) != 8 * spb:
                errors.append(f"source {source} beat {beat} gives {len(chunk)} bytes for {spb} slots")
                continue
            for p in range(ceil_div(spb, sp)):
                lanes = set()
                for local in range(p * sp, (p + 1) * sp):
                    slot = beat * spb + local
                    if slot >= REGION_SLOTS:
                        errors.append(f"source {source} beat {beat} writes region slot {slot}")
                        continue
                    bank, row = place_a(slot, half) if region == 0 else place_b(slot, half, boff)
                    if bank % LANES in lanes:
                        errors.append(f"source {source} beat {beat} pass {p} uses lane {bank % LANES} twice")
                    lanes.add(bank % LANES)
                    for k in range(8):
                        if (masks[local] >> k) & 1:
                            array[bank][row][k] = chunk[8 * local + k]
                    written[source].add(slot)

    # count written slots as the scoreboard sees them
    def prefix(slots):
        n = 0
        while n in slots:
            n += 1
        return n
    if op.kind == ZIP:
        final_a, final_b = prefix(written[0] & written[1]), 0
    else:
        final_a, final_b = prefix(written[0]), prefix(written[1])

    # gather every destination beat
    beats = []
    nd_beats = ceil_div(tb, BEAT_BYTES)
    for j in range(nd_beats):
        reads = {}
        top = {"A": 0, "B": 0}
        data, be = 0, 0
        for g in range(GLANES):
            q = 8 * j + g
            c0, c1, select, enable = gather_lane(q, nab, tb)
            used = [c0 if any(e and s < 8 for s, e in zip(select, enable)) else None,
                    c1 if any(e and s >= 8 for s, e in zip(select, enable)) else None]
            candidate_bytes = []
            for cand in used:
                if cand is None:
                    candidate_bytes.extend([None] * 8)
                    continue
                region, slot = cand
                top[region] = max(top[region], slot + 1)
                bank, row = place_a(slot, half) if region == "A" else place_b(slot, half, boff)
                if bank in reads and reads[bank] != row:
                    conflicts.append(f"beat {j}: bank {bank} rows {reads[bank]} and {row}")
                reads[bank] = row
                candidate_bytes.extend(array[bank][row])
            for k in range(8):
                if not enable[k]:
                    continue
                value = candidate_bytes[select[k]]
                if value is None:
                    errors.append(f"beat {j} lane {g} byte {k} reads an unwritten byte")
                    value = 0
                data |= value << (8 * (8 * g + k))
                be |= 1 << (8 * g + k)

        # compare the scoreboard with what the beat read
        if need_a(j, nab) != top["A"] or need_b(j, nab, tb) != top["B"]:
            errors.append(f"beat {j}: need {need_a(j, nab)}/{need_b(j, nab, tb)}, reads {top['A']}/{top['B']}")
        if need_a(j, nab) > final_a or need_b(j, nab, tb) > final_b:
            errors.append(f"beat {j}: need {need_a(j, nab)}/{need_b(j, nab, tb)}, written {final_a}/{final_b}")
        beats.append((dest_index(op, j), be, data))
    return StagedResult(beats, conflicts, errors)


# Case records

def encode_record(op):
    beats_a, beats_b, nd_beats = beat_counts(op)
    legal = is_legal(op)
    values = {f.name: getattr(op, f.name) for f in fields(Operation)}
    values.update(beats_a=beats_a, beats_b=beats_b, nd_beats=nd_beats, reasons=reasons(op),
                  legal=int(legal), checksum=checksum(expected_beats(op)) if legal else 0)
    record = 0
    for name, low, width in RECORD_FIELDS:
        value = values[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        record |= value << low
    return record


def decode_record(record):
    values = {name: (record >> low) & ((1 << width) - 1) for name, low, width in RECORD_FIELDS}
    op = Operation(**{f.name: values[f.name] for f in fields(Operation)})
    return op, values


def record_line(record):
    return f"{record:0{RECORD_HEX_DIGITS}x}"


def read_case_file(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16) & 0xFFFF
    if len(lines) != count + 1:
        raise ValueError(f"{path}: header says {count} records, file holds {len(lines) - 1}")
    return [decode_record(int(line, 16)) for line in lines[1:]]


# Self-check operations

def random_bases(rng, op):
    op.vd = rng.randrange(REGISTERS - op.grp_d + 1)
    for group, base in (("grp_a", "vs_a"), ("grp_b", "vs_b")):
        size = getattr(op, group)
        starts = [v for v in range(REGISTERS - size + 1) if not overlaps(op.vd, op.grp_d, v, size)]
        setattr(op, base, rng.choice(starts))


def fit_groups(rng, op, spare=True):
    op.grp_a = min(8, max(1, ceil_div(op.cnt_a * op.src_bits, REGISTER_BITS)))
    op.grp_b = min(8, max(1, ceil_div(op.cnt_b * op.src_bits, REGISTER_BITS)))
    op.grp_d = min(8, max(1, ceil_div(dest_count(op) * op.dst_bits, REGISTER_BITS)))
    if spare:
        op.grp_a = rng.randint(op.grp_a, 8)
        op.grp_b = rng.randint(op.grp_b, 8)
        op.grp_d = rng.randint(op.grp_d, 8)
    random_bases(rng, op)


def count_limit(src_bits):
    return min(8191, 8 * REGISTER_BITS // src_bits)


def largest_nb(kind, src_bits, dst_bits, na):
    probe = Operation(kind=kind, sew_src=sew_code(src_bits), sew_dst=sew_code(dst_bits),
                      grp_a=8, grp_b=8, grp_d=8, vs_a=0, vs_b=8, vd=16, cnt_a=na)
    if kind == ZIP:
        probe.cnt_b = na
        return na if is_legal(probe) else 0
    low, high = 0, count_limit(src_bits)
    while low < high:
        mid = (low + high + 1) // 2
        probe.cnt_b = mid
        if is_legal(probe):
            low = mid
        else:
            high = mid - 1
    return low


def largest_na(kind, src_bits, dst_bits):
    low, high = 0, count_limit(src_bits)
    while low < high:
        mid = (low + high + 1) // 2
        if largest_nb(kind, src_bits, dst_bits, mid) >= 1:
            low = mid
        else:
            high = mid - 1
    return low


def make_op(rng, kind, src_bits, dst_bits, na, nb, spare=True):
    op = Operation(kind=kind, signed=rng.randint(0, 1), sew_src=sew_code(src_bits), sew_dst=sew_code(dst_bits),
                   cnt_a=na, cnt_b=nb, shamt=rng.randrange(64), seed=rng.randrange(1 << 32))
    fit_groups(rng, op, spare)
    return op


def random_legal_op(rng, kind, src_bits, dst_bits, style="random"):
    """A legal operation; style picks small, odd, boundary or largest counts."""
    top_a = largest_na(kind, src_bits, dst_bits)
    per_beat = BEAT_BITS // src_bits
    for _ in range(100):
        if style == "largest":
            na = rng.choice([top_a, top_a - 1, rng.randint(1, top_a)])
        elif style == "small":
            na = rng.randint(1, 2 * per_beat)
        elif style == "boundary":
            na = max(1, min(top_a, per_beat * rng.randint(1, 8) + rng.choice([-1, 0, 1])))
        else:
            na = rng.randint(1, top_a)
        if style == "odd":
            na |= 1
        top_b = largest_nb(kind, src_bits, dst_bits, na)
        if top_b < 1:
            continue
        if kind == ZIP:
            nb = na
        elif style == "largest":
            nb = top_b
        elif style == "small":
            nb = rng.randint(1, min(top_b, 2 * per_beat))
        else:
            nb = rng.randint(1, top_b)
        if style == "odd" and kind != ZIP:
            nb = nb | 1 if nb | 1 <= top_b else nb
        op = make_op(rng, kind, src_bits, dst_bits, na, nb)
        if is_legal(op):
            return op
    raise RuntimeError(f"no legal {KIND_NAMES[kind]} {src_bits}->{dst_bits} ({style})")


def corner_ops(rng, kind, src_bits, dst_bits):
    """Single-element sources, which leave A' or B' empty for some unzips."""
    pairs = [(1, 1)] if kind == ZIP else [(1, 1), (1, 2), (2, 1), (3, 1), (1, 3), (2, 2)]
    return [make_op(rng, kind, src_bits, dst_bits, na, nb) for na, nb in pairs]


# Self-check

def check_reasons():
    failures = []
    base = dict(kind=NARROW, sew_src=1, sew_dst=0, grp_a=1, grp_b=1, grp_d=1, vs_a=0, vs_b=1, vd=2, cnt_a=8, cnt_b=8)
    cases = [
        ({}, 0),
        ({"cnt_a": 0}, 1 << 0),
        ({"kind": ZIP, "sew_dst": 1, "cnt_b": 9}, 1 << 0),
        ({"cnt_a": 257}, 1 << 1),
        ({"grp_b": 0}, 1 << 2),
        ({"vs_a": 31, "grp_a": 2}, 1 << 3),
        ({"kind": WIDEN, "sew_src": 0, "sew_dst": 1, "cnt_a": 200, "cnt_b": 100}, 1 << 4),
        ({"vd": 1}, 1 << 5),
        ({"sew_dst": 1}, 1 << 6),
        ({"kind": NARROW_FXP}, 1 << 7),
        ({"kind": 7, "sew_dst": 3}, 1 << 7),
    ]
    for change, expect in cases:
        op = Operation(**{**base, **change})
        if reasons(op) != expect:
            failures.append(f"reasons of {change}: {reasons(op):#x}, expected {expect:#x}")
    for kind in range(8):
        op = Operation(**{**base, "kind": kind})
        if not (reasons(op, control=1 << kind) >> 8) & 1 or (reasons(op, control=0xFF ^ (1 << kind)) >> 8) & 1:
            failures.append(f"CONTROL bit {kind} does not set reason 8 for kind {kind} alone")
    return failures


def check_lanes(op):
    """A and B passes of one beat index must use disjoint lanes when each fits half of the lanes."""
    spb = slots_per_beat(op)
    if op.kind == ZIP or spb > LANES // 2:
        return []
    boff = bank_offset(region_bytes(op)[0])
    failures = []
    for beat in range(min(source_beats(op.cnt_a, op.src_bits), source_beats(op.cnt_b, op.src_bits))):
        slots = range(beat * spb, (beat + 1) * spb)
        lanes_a = {place_a(s, 0)[0] % LANES for s in slots}
        lanes_b = {place_b(s, 0, boff)[0] % LANES for s in slots}
        if lanes_a & lanes_b:
            failures.append(f"beat {beat} lanes {sorted(lanes_a & lanes_b)} shared by A and B")
    return failures


def check_operation(op, rng, boff=None):
    """Faults of one legal operation, and how many of them are bank conflicts."""
    failures = []
    direct = expected_beats(op)
    staged = staged_beats(op, half=rng.randint(0, 1), boff=boff)
    failures.extend(staged.conflicts)
    failures.extend(staged.errors)
    _, _, nd_beats = beat_counts(op)
    if len(direct) != nd_beats or len(staged.beats) != nd_beats:
        failures.append(f"beats {len(direct)} direct, {len(staged.beats)} staged, {nd_beats} counted")
    for j, (want, got) in enumerate(zip(direct, staged.beats)):
        if want[0] != got[0] or want[1] != got[1] or want[2] != (got[2] & expand_be(got[1])):
            failures.append(f"beat {j} differs: idx {want[0]:#x}/{got[0]:#x} be {want[1]:#x}/{got[1]:#x}")
    nab, nbb = region_bytes(op)
    if nab + nbb != dest_count(op) * op.dst_bits // 8:
        failures.append(f"region bytes {nab}+{nbb} against {dest_count(op)} elements")
    if decode_record(encode_record(op))[0] != op:
        failures.append("record does not decode to the same operation")
    failures.extend(check_lanes(op))
    return failures, len(staged.conflicts)


def expand_be(be):
    return sum(0xFF << (8 * k) for k in range(BEAT_BYTES) if (be >> k) & 1)


def self_check(count, seed, boff):
    rng = random.Random(seed)
    failed = 0
    checked = 0

    # check the reason bits
    problems = check_reasons()
    for problem in problems:
        print(f"FAIL reasons: {problem}")
    failed += len(problems)
    print(f"reason bits: {len(problems)} failures")

    # check both paths for every kind and width pair
    for kind in range(NARROW_FXP):
        for src_bits, dst_bits in allowed_pairs(kind):
            styles = ["largest"] * 3 + ["odd"] * 3 + ["small"] * 3 + ["boundary"] * 3 + ["random"] * count
            ops = [random_legal_op(rng, kind, src_bits, dst_bits, style) for style in styles]
            ops += corner_ops(rng, kind, src_bits, dst_bits)
            bad = 0
            conflicts = 0
            for op in ops:
                problems, bank_conflicts = check_operation(op, rng, boff)
                checked += 1
                conflicts += bank_conflicts
                if problems:
                    bad += 1
                    if bad <= 2:
                        print(f"FAIL {op.name()}: {problems[0]} ({len(problems)} faults)")
            failed += bad
            print(f"{KIND_NAMES[kind]:10s} S={src_bits:2d} D={dst_bits:2d}: {len(ops)} operations, "
                  f"{bad} failed, {conflicts} bank conflicts")

    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"SELF-CHECK {verdict}: {checked} operations, {failed} failed")
    return failed == 0


# Beat listing

def print_beats(path, number):
    op, values = read_case_file(path)[number]
    print(op.name())
    print(f"reasons {values['reasons']:#05x} legal {values['legal']} checksum {values['checksum']:#018x}")
    for idx, be, data in expected_beats(op):
        print(f"idx {idx:02x} be {be:016x} data {data:0128x}")


def main():
    parser = argparse.ArgumentParser(description="Hornet-PZU reference model")
    parser.add_argument("--self-check", action="store_true", help="compare the direct and the staged path")
    parser.add_argument("--break-boff", action="store_true", help="place B' with a fixed offset of 8 banks")
    parser.add_argument("--count", type=int, default=40, help="random operations per kind and width pair")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--beats", nargs=2, metavar=("FILE", "N"), help="list the expected beats of record N")
    args = parser.parse_args()
    if args.beats:
        print_beats(args.beats[0], int(args.beats[1]))
        return 0
    if args.self_check:
        return 0 if self_check(args.count, args.seed, 8 if args.break_boff else None) else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
