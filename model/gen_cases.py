"""Generator of every case file in tests/cases"""

import os
import random
import sys

from pzu_model import (
    NARROW, WIDEN, ZIP, UNZIP_EVEN, UNZIP_ODD, NARROW_FXP, UNZIP_KINDS, KIND_NAMES, REGISTERS, REGISTER_BITS,
    Operation, allowed_pairs, beat_counts, dest_count, encode_record, is_legal, largest_na,
    largest_nb, make_op, overlaps, random_legal_op, read_case_file, reasons, record_line, region_bytes,
    sew_code,
)

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
BEAT_LIMIT = 3000
B_UPPER_BYTES = 2048
SHORT_A = 5
LEGAL_KINDS = (NARROW, WIDEN, ZIP, UNZIP_EVEN, UNZIP_ODD)


def all_pairs():
    return [(kind, s, d) for kind in LEGAL_KINDS for s, d in allowed_pairs(kind)]


def new_op(rng, kind, src_bits, dst_bits, **values):
    op = Operation(kind=kind, signed=rng.randint(0, 1), sew_src=sew_code(src_bits), sew_dst=sew_code(dst_bits),
                   shamt=rng.randrange(64), seed=rng.randrange(1 << 32))
    for name, value in values.items():
        setattr(op, name, value)
    return op


def capped_op(rng, kind, src_bits, dst_bits, beats):
    """A legal operation whose sources send at most the given number of beats each."""
    per_beat = 512 // src_bits
    top_a = min(largest_na(kind, src_bits, dst_bits), beats * per_beat)
    na = rng.randint(1, top_a)
    nb = na if kind == ZIP else rng.randint(1, min(largest_nb(kind, src_bits, dst_bits, na), beats * per_beat))
    return make_op(rng, kind, src_bits, dst_bits, na, nb)


def place_destination(rng, op, choices):
    """Move the destination to one of the given bases and the sources clear of it."""
    choices = [v for v in choices if 0 <= v <= REGISTERS - op.grp_d]
    op.vd = rng.choice(choices)
    for group, base in (("grp_a", "vs_a"), ("grp_b", "vs_b")):
        size = getattr(op, group)
        starts = [v for v in range(REGISTERS - size + 1) if not overlaps(op.vd, op.grp_d, v, size)]
        setattr(op, base, rng.choice(starts))


def settled(op):
    """False where reason bit 4 rests on a destination group outside 1..8 or on a reserved kind."""
    out_of_range = not 1 <= op.grp_d <= 8 or op.kind >= NARROW_FXP
    return not (out_of_range and dest_count(op) * op.dst_bits > op.grp_d * REGISTER_BITS)


# Workload

def workload_cases():
    rng = random.Random(11)
    ops = []

    # stream narrowing operations through rotating groups
    for i in range(8):
        base = (8 * i) % REGISTERS
        ops.append(new_op(rng, NARROW, 16, 8, signed=i % 2, grp_a=8, grp_b=8, grp_d=8, vs_a=base,
                          vs_b=(base + 8) % REGISTERS, vd=(base + 16) % REGISTERS, cnt_a=2048, cnt_b=2048))

    # sweep every kind and width pair for first-beat latency
    for kind, s, d in all_pairs():
        per_beat = 512 // s
        nb = 2 * per_beat if kind == ZIP else 2 * per_beat - 1
        ops.append(make_op(rng, kind, s, d, 2 * per_beat, nb, spare=False))
    return ops


# Width pairs

def widths_cases():
    rng = random.Random(22)
    ops = []
    for kind, s, d in all_pairs():
        for signed, beats in ((0, 2), (1, 6), (rng.randint(0, 1), 16)):
            op = capped_op(rng, kind, s, d, beats)
            op.signed = signed
            ops.append(op)

    # reach the upper rows of B' behind a short A'
    for kind, s, d in all_pairs():
        op = make_op(rng, kind, s, d, SHORT_A, largest_nb(kind, s, d, SHORT_A))
        if region_bytes(op)[1] > B_UPPER_BYTES:
            ops.append(op)
    return ops


# Unzip

def unzip_cases():
    rng = random.Random(33)
    ops = []
    for kind in UNZIP_KINDS:
        for s, d in allowed_pairs(kind):
            per_beat = 512 // s

            # use odd counts in uneven groups
            for _ in range(2):
                na = rng.randrange(1, 6 * per_beat, 2)
                nb = rng.randrange(1, 3 * per_beat, 2)
                ops.append(make_op(rng, kind, s, d, na, nb))

            # use the largest legal counts, odd ones for UNZIP_ODD
            na = largest_na(kind, s, d)
            if kind == UNZIP_ODD and na % 2 == 0:
                na -= 1
            nb = largest_nb(kind, s, d, na)
            if kind == UNZIP_ODD and nb % 2 == 0 and nb > 1:
                nb -= 1
            ops.append(make_op(rng, kind, s, d, na, nb, spare=False))

    # leave A' or B' empty with single-element sources
    for kind, na, nb in ((UNZIP_ODD, 1, 40), (UNZIP_ODD, 1, 1), (UNZIP_EVEN, 37, 1), (UNZIP_ODD, 64, 1),
                         (UNZIP_EVEN, 1, 1), (UNZIP_EVEN, 2, 1)):
        s, d = rng.choice(allowed_pairs(kind))
        ops.append(make_op(rng, kind, s, d, na, nb))
    return ops


# Illegal operations

def illegal_cases():
    rng = random.Random(44)
    base = dict(grp_a=1, grp_b=1, grp_d=1, vs_a=0, vs_b=1, vd=2, cnt_a=20, cnt_b=12)
    examples = [
        (NARROW, 16, 8, {"cnt_a": 0}, 1 << 0),
        (NARROW, 16, 8, {"cnt_a": 0, "cnt_b": 0}, 1 << 0),
        (ZIP, 16, 16, {"cnt_b": 21}, 1 << 0),
        (UNZIP_EVEN, 8, 8, {"cnt_b": 0}, 1 << 0),
        (NARROW, 16, 8, {"cnt_a": 300}, 1 << 1),
        (WIDEN, 8, 16, {"cnt_b": 513, "grp_d": 3}, 1 << 1),
        (NARROW, 16, 8, {"grp_a": 0}, 1 << 2),
        (ZIP, 32, 32, {"cnt_b": 20, "grp_b": 9, "vs_b": 3}, 1 << 2),
        (WIDEN, 16, 32, {"grp_d": 12, "vd": 10}, 1 << 2),
        (NARROW, 32, 16, {"vs_b": 31, "grp_b": 2}, 1 << 3),
        (UNZIP_ODD, 16, 32, {"vd": 30, "grp_d": 3}, 1 << 3),
        (WIDEN, 32, 64, {"cnt_a": 60, "cnt_b": 20}, 1 << 4),
        (ZIP, 8, 16, {"cnt_a": 129, "cnt_b": 129, "grp_a": 2, "grp_b": 2, "vs_b": 3, "vd": 5}, 1 << 4),
        (NARROW, 16, 8, {"vd": 0}, 1 << 5),
        (UNZIP_EVEN, 16, 16, {"grp_d": 4, "vd": 0, "vs_a": 8, "vs_b": 3}, 1 << 5),
        (NARROW, 16, 16, {}, 1 << 6),
        (WIDEN, 32, 16, {}, 1 << 6),
        (ZIP, 8, 32, {"cnt_b": 20}, 1 << 6),
        (UNZIP_ODD, 32, 16, {}, 1 << 6),
        (NARROW_FXP, 16, 8, {}, 1 << 7),
        (6, 8, 8, {}, 1 << 7),
        (7, 64, 8, {"cnt_b": 3}, 1 << 7),
        (NARROW, 8, 8, {"cnt_a": 0, "vd": 1}, (1 << 0) | (1 << 5) | (1 << 6)),
        (ZIP, 64, 16, {"grp_a": 0, "vs_b": 31, "grp_b": 2}, (1 << 0) | (1 << 2) | (1 << 3) | (1 << 6)),
        (6, 16, 8, {"vd": 0, "cnt_b": 0}, (1 << 0) | (1 << 5) | (1 << 7)),
        (UNZIP_EVEN, 8, 16, {"cnt_a": 1100, "vd": 31, "grp_d": 2}, (1 << 1) | (1 << 3) | (1 << 4)),
    ]

    # drain long illegal sources, up to 1,024 beats
    huge = [
        (NARROW, 64, 32, {"cnt_a": 8191, "grp_a": 8, "vs_b": 8, "vd": 9}, (1 << 1) | (1 << 4)),
        (WIDEN, 32, 64, {"cnt_b": 8191, "grp_b": 8, "vs_b": 8, "vd": 16, "grp_d": 8}, (1 << 1) | (1 << 4)),
        (ZIP, 16, 16, {"cnt_a": 4000, "cnt_b": 300, "grp_a": 8, "vs_b": 8, "vd": 9}, 0b10011),
    ]

    ops = []
    for kind, s, d, change, expect in examples + huge:
        neighbour = rng.choice(LEGAL_KINDS)
        ops.append(capped_op(rng, neighbour, *rng.choice(allowed_pairs(neighbour)), 3))
        op = new_op(rng, kind, s, d, **{**base, **change})
        if reasons(op) != expect:
            raise RuntimeError(f"{op.name()} gives reasons {reasons(op):#x}, not {expect:#x}")
        ops.append(op)
    ops.append(capped_op(rng, NARROW, 16, 8, 4))
    return ops


# Overlapping destinations

def overlap_cases():
    rng = random.Random(55)
    ops = []

    # narrow A-heavy groups into v16..v20, then widen short ones into v19
    ops.append(new_op(rng, NARROW, 16, 8, grp_a=8, grp_b=1, grp_d=5, vs_a=0, vs_b=8, vd=16, cnt_a=2048, cnt_b=32))
    ops.append(new_op(rng, WIDEN, 8, 16, grp_a=1, grp_b=1, grp_d=1, vs_a=21, vs_b=22, vd=19, cnt_a=8, cnt_b=8))

    # chain random operations that overlap the previous destination
    for _ in range(22):
        kind, s, d = rng.choice(all_pairs())
        op = capped_op(rng, kind, s, d, rng.choice([1, 3, 12]))
        last = ops[-1]
        place_destination(rng, op, range(last.vd - op.grp_d + 1, last.vd + last.grp_d))
        ops.append(op)
    return ops


# Random mix

def mutate(rng, op):
    choice = rng.randrange(9)
    if choice == 0:
        setattr(op, rng.choice(["cnt_a", "cnt_b"]), 0)
    elif choice == 1:
        op.cnt_a = op.grp_a * REGISTER_BITS // op.src_bits + rng.randint(1, 64)
    elif choice == 2:
        setattr(op, rng.choice(["grp_a", "grp_b", "grp_d"]), rng.choice([0, 9, 12, 15]))
    elif choice == 3:
        op.vd = REGISTERS - op.grp_d + rng.randint(1, op.grp_d)
    elif choice == 4:
        op.grp_d = max(1, op.grp_d // 2)
        op.cnt_a += op.grp_d * REGISTER_BITS // op.dst_bits
    elif choice == 5:
        op.vd = op.vs_a
    elif choice == 6:
        op.sew_dst = rng.randrange(4)
    elif choice == 7:
        op.kind = rng.choice([NARROW_FXP, 6, 7])
    else:
        op.cnt_b += 1
    op.cnt_a = min(op.cnt_a, 8191)
    op.cnt_b = min(op.cnt_b, 8191)
    op.vd = min(op.vd, REGISTERS - 1)


def random_cases():
    rng = random.Random(66)
    ops = []
    while len(ops) < 80:
        kind, s, d = rng.choice(all_pairs())
        op = capped_op(rng, kind, s, d, rng.choice([1, 2, 4, 10]))
        if rng.random() < 0.35:
            for _ in range(rng.choice([1, 1, 2])):
                mutate(rng, op)
        if settled(op):
            ops.append(op)
    return ops


# Output

def write_cases(name, ops):
    records = [encode_record(op) for op in ops]
    path = os.path.join(CASE_DIR, f"{name}.hex")
    with open(path, "w") as handle:
        handle.write(record_line(len(ops)) + "\n")
        for record in records:
            handle.write(record_line(record) + "\n")

    # read the file back and check it against the model
    read = read_case_file(path)
    if [op for op, _ in read] != ops:
        raise RuntimeError(f"{path} does not read back")
    counts = [beat_counts(op) for op in ops]
    source = sum(a + b for a, b, _ in counts)
    dest = sum(n for _, _, n in counts)
    legal = sum(is_legal(op) for op in ops)
    kinds = sorted({KIND_NAMES[op.kind] for op in ops})
    print(f"{name}.hex: {len(ops)} operations ({legal} legal), {source} source beats, {dest} destination beats, "
          f"kinds {', '.join(kinds)}")
    if source > BEAT_LIMIT:
        raise RuntimeError(f"{name}.hex sends {source} source beats, over {BEAT_LIMIT}")


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for name, build in (("workload", workload_cases), ("widths", widths_cases), ("unzip", unzip_cases),
                        ("illegal", illegal_cases), ("overlap", overlap_cases), ("random", random_cases)):
        print(f"generating {name}.hex")
        write_cases(name, build())
    print("cases written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
