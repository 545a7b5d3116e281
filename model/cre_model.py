#!/usr/bin/env python3
"""Reference model of the Sycorax-CRE reduction and chunk placement."""

import argparse
import random
import sys

NUM_SOURCES = 8
NUM_BANKS = 8
SLOTS = 4
BEATS = 32
WINDOW = 32
ELEMENTS = 4

QUIET_NAN = 0x7FC0
POS_INF = 0x7F80
NEG_INF = 0xFF80


# Chunk placement

def bank_of(chunk):
    return chunk % NUM_BANKS


def slot_of(chunk):
    return (chunk // NUM_BANKS) % SLOTS


def sram_address(chunk, beat):
    return slot_of(chunk) << 5 | beat


def window_index(chunk):
    return chunk % WINDOW


def in_window(chunk, base):
    return (chunk - base) % 65536 < WINDOW


def egress_order(base, count):
    return [(base + k) % 65536 for k in range(count)]


# Element reduction

def decode(x):
    return x >> 15, (x >> 7) & 0xFF, x & 0x7F


def reduce_elements(inputs, mask=0xFF):
    fields = [decode(x) for s, x in enumerate(inputs) if mask >> s & 1]

    if any(e == 255 and f != 0 for _, e, f in fields):
        return QUIET_NAN
    inf_signs = {sign for sign, e, _ in fields if e == 255}
    if len(inf_signs) == 2:
        return QUIET_NAN
    if inf_signs:
        return NEG_INF if 1 in inf_signs else POS_INF

    # zero and subnormal inputs count as zero
    nonzero = [(sign, e, f) for sign, e, f in fields if e != 0]
    if not nonzero:
        return 0x0000
    emax = max(e for _, e, _ in nonzero)

    # aligned terms keep 16 bits below the largest significand
    total = 0
    for sign, e, f in nonzero:
        term = ((0x80 | f) << 16) >> (emax - e)
        total += -term if sign else term
    assert -(1 << 27) <= total < (1 << 27)
    if total == 0:
        return 0x0000

    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    p = magnitude.bit_length() - 1
    if p >= 8:
        kept = magnitude >> (p - 7)
        guard = (magnitude >> (p - 8)) & 1
        sticky = magnitude & ((1 << (p - 8)) - 1) != 0
        if guard and (sticky or kept & 1):
            kept += 1
    else:
        kept = magnitude << (7 - p)
    exponent = emax + p - 23
    if kept == 0x100:
        kept >>= 1
        exponent += 1

    if exponent >= 255:
        return NEG_INF if sign else POS_INF
    if exponent <= 0:
        return sign << 15
    return sign << 15 | exponent << 7 | (kept & 0x7F)


def reduce_beat(beats, mask=0xFF):
    """beats: one 64-bit beat per source; returns the 64-bit result beat."""
    result = 0
    for element in range(ELEMENTS):
        inputs = [(b >> (16 * element)) & 0xFFFF for b in beats]
        result |= reduce_elements(inputs, mask) << (16 * element)
    return result


def reduce_chunk(chunk_beats, mask=0xFF):
    """chunk_beats[s][beat] -> the 32 result beats in egress order."""
    return [reduce_beat([chunk_beats[s][b] for s in range(NUM_SOURCES)], mask)
            for b in range(BEATS)]


# Worked examples

EXAMPLES = [
    ([0x3F80, 0x3B80, 0x3580], 0x3F81),
    ([0x3F80, 0x3B80, 0x3080], 0x3F80),
    ([0x3F80, 0xBF80, 0x3580], 0x3580),
    ([0x7F7F] * 8, 0x7F80),
]


def check_examples():
    for inputs, expected in EXAMPLES:
        padded = inputs + [0] * (NUM_SOURCES - len(inputs))
        got = reduce_elements(padded)
        if got != expected:
            sys.exit(f"example {[hex(x) for x in inputs]}: got {got:#06x}, expected {expected:#06x}")


# Vector generation

def bf16(sign, exponent, fraction):
    return (sign & 1) << 15 | (exponent & 0xFF) << 7 | (fraction & 0x7F)


def directed_vectors():
    vectors = []

    def add(inputs, mask=0xFF):
        vectors.append((inputs + [0] * (NUM_SOURCES - len(inputs)), mask))

    for inputs, _ in EXAMPLES:
        add(list(inputs))

    # zeros, signed zeros and subnormals
    add([])
    add([0x8000] * 8)
    add([0x8000, 0x8000])
    add([0x0001, 0x807F, 0x0040])
    add([0x0001, 0x3F80])
    add([0x807F, 0xBF80, 0x0010])

    # NaN and infinity, enabled and disabled
    add([0x7FC0])
    add([0x7F81, 0x3F80])
    add([0xFFFF, 0x7F80])
    add([0x7F80, 0xFF80])
    add([0x7F80, 0x7F80, 0x3F80])
    add([0xFF80, 0xFF80, 0x7F7F])
    add([0x7F80, 0x0000, 0xFF7F])
    add([0x3F80, 0x7FC0], mask=0x01)
    add([0x3F80, 0x7F80], mask=0x01)
    add([0x7F80, 0xFF80, 0x4000], mask=0x05)
    add([0x7F80] + [0x3F80] * 7, mask=0xFE)
    add([0x7FC1] * 8, mask=0x80)

    # overflow and flush to zero
    add([0x7F7F, 0x7F7F])
    add([0x7F7F, 0x7F00])
    add([0xFF7F, 0xFF7F, 0xFF7F])
    add([0x7F7F, 0xFF7F, 0x7F7F])
    add([0x7F7F, 0x7B80])
    add([0x0080, 0x8080])
    add([0x0081, 0x8080])
    add([0x0100, 0x80FF])
    add([0x0180, 0x8100])
    add([0x00FF, 0x80FE])
    add([0x8081, 0x0080])

    # ties to even and carries out of the significand
    add([0x3F80, 0x3B80])
    add([0x3F81, 0x3B80])
    add([0x3F81, 0xBB80])
    add([0x3F80, 0xBB80])
    add([0x3FFF, 0x3C00])
    add([0x3FFF, 0x3B80])
    add([0x3FFF, 0x3B80, 0x2F80])
    add([0x7F7F, 0x7B80])
    add([0x7F7F, 0x7C00])

    # shifts at the edge of the field
    for shift in (22, 23, 24, 25, 30, 120):
        for fraction in (0x00, 0x7F):
            exponent = max(1, 127 - shift)
            add([0x3F80, bf16(0, exponent, fraction)])
            add([0x3F80, bf16(1, exponent, fraction)])
            add([0xBFFF, bf16(0, exponent, fraction), bf16(0, exponent, fraction)])

    # cancellation down to the lowest bits
    add([0x3F80, 0xBF80, 0x3580])
    add([0x3F80, 0xBF80, 0x3500])
    add([0x4000, 0xC000, 0x3F80, 0xBF80])
    add([0x3F81, 0xBF80])
    add([0x3F80, 0xBF81])
    add([0x4F7F, 0xCF7E, 0x4F00, 0xCF00])
    add([0x3F80, 0x3F80, 0x3F80, 0x3F80, 0xBF80, 0xBF80, 0xBF80, 0xBF80])

    # largest sums
    add([0x7F7F] * 8)
    add([0x3FFF] * 8)
    add([0xBFFF] * 8)
    add([0x3FFF] * 7 + [0xBFFF])
    return vectors


def random_vector(rng):
    kind = rng.randrange(8)
    inputs = []
    if kind == 0:
        # any bit pattern
        inputs = [rng.getrandbits(16) for _ in range(NUM_SOURCES)]
    elif kind == 1:
        # close exponents
        top = rng.randrange(4, 252)
        inputs = [bf16(rng.getrandbits(1), top - rng.randrange(4), rng.getrandbits(7))
                  for _ in range(NUM_SOURCES)]
    elif kind == 2:
        # cancellation with a small residue
        exponent = rng.randrange(2, 250)
        values = []
        for _ in range(rng.randrange(1, 4)):
            x = bf16(0, exponent - rng.randrange(3), rng.getrandbits(7))
            values += [x, x ^ 0x8000]
        nudge = rng.randrange(26)
        values.append(bf16(rng.getrandbits(1), max(0, exponent - nudge), rng.getrandbits(7)))
        inputs = values
    elif kind == 3:
        # exact tie below a random value, with an optional sticky bit
        exponent = rng.randrange(10, 250)
        fraction = rng.getrandbits(7)
        sign = rng.getrandbits(1)
        inputs = [bf16(sign, exponent, fraction), bf16(sign ^ rng.getrandbits(1), exponent - 8, 0)]
        if rng.getrandbits(1):
            inputs.append(bf16(rng.getrandbits(1), exponent - rng.randrange(9, 26), rng.getrandbits(7)))
    elif kind == 4:
        # terms shifted by 23, 24 and 25
        exponent = rng.randrange(30, 250)
        inputs = [bf16(rng.getrandbits(1), exponent, rng.getrandbits(7))]
        for _ in range(rng.randrange(1, 8)):
            inputs.append(bf16(rng.getrandbits(1), exponent - rng.choice((22, 23, 24, 25)), rng.getrandbits(7)))
    elif kind == 5:
        # NaN, infinity and zero mixed with ordinary values
        specials = [0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x7F81, 0x0000, 0x8000, 0x0001]
        inputs = [rng.choice(specials) if rng.random() < 0.3 else bf16(rng.getrandbits(1), rng.randrange(1, 255), rng.getrandbits(7))
                  for _ in range(NUM_SOURCES)]
    elif kind == 6:
        # near overflow and near flush to zero
        exponent = rng.choice((rng.randrange(248, 255), rng.randrange(1, 8)))
        inputs = [bf16(rng.getrandbits(1), exponent - rng.randrange(2), rng.getrandbits(7))
                  for _ in range(rng.randrange(2, 9))]
    else:
        # wide spread of exponents
        inputs = [bf16(rng.getrandbits(1), rng.randrange(90, 160), rng.getrandbits(7))
                  for _ in range(NUM_SOURCES)]
    inputs = inputs[:NUM_SOURCES] + [0] * (NUM_SOURCES - len(inputs))
    rng.shuffle(inputs)
    return inputs


def write_vectors(path, seed, count, command):
    check_examples()
    rng = random.Random(seed)
    vectors = directed_vectors()
    partial_masks = [0x01, 0x80, 0x3C, 0xA5, 0x7F, 0xFE]
    while len(vectors) < count:
        mask = 0xFF if rng.random() < 0.75 else rng.choice(partial_masks)
        vectors.append((random_vector(rng), mask))
    with open(path, "w") as out:
        out.write(f"// generated by {command}\n")
        out.write("// in0 .. in7 mask expected\n")
        for inputs, mask in vectors:
            fields = " ".join(f"{x:04x}" for x in inputs)
            out.write(f"{fields} {mask:02x} {reduce_elements(inputs, mask):04x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("check", help="check the worked examples")
    vectors = commands.add_parser("vectors", help="write reduction vectors")
    vectors.add_argument("--out", default="tests/cases/reduce_vectors.hex")
    vectors.add_argument("--seed", type=int, default=2718)
    vectors.add_argument("--count", type=int, default=3072)
    args = parser.parse_args()

    if args.command == "check":
        check_examples()
        print("examples pass")
    else:
        command = f"python3 model/cre_model.py vectors --seed {args.seed} --count {args.count}"
        write_vectors(args.out, args.seed, args.count, command)


if __name__ == "__main__":
    main()
