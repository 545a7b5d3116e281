"""Directed and random vectors for the reduction lane, one hex line each: mask, eight inputs, result."""
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
from cre_model import reduce_elements as reduce  # noqa: E402


def bf16(x):
    bits = struct.unpack('>I', struct.pack('>f', x))[0]
    assert bits & 0xFFFF == 0, x
    return bits >> 16


def directed():
    one = bf16(1.0)
    cases = [
        # examples of the interface
        ([one, bf16(2.0**-8), bf16(2.0**-20)], 0xFF, 0x3F81),
        ([one, bf16(2.0**-8), bf16(2.0**-30)], 0xFF, 0x3F80),
        ([one, bf16(-1.0), bf16(2.0**-20)], 0xFF, 0x3580),
        ([0x7F7F] * 8, 0xFF, 0x7F80),
        # NaN and infinity, enabled and masked
        ([0x7FC1, one], 0xFF, None),
        ([0xFFFF, one], 0xFF, None),
        ([0x7FC1, one], 0xFE, None),
        ([0x7F80, one], 0xFF, None),
        ([0xFF80, one], 0xFF, None),
        ([0x7F80, 0xFF80], 0xFF, None),
        ([0x7F80, 0xFF80], 0x01, None),
        ([0x7F80, 0xFF80], 0x02, None),
        ([0x7F80, 0x7FA0], 0x03, None),
        ([0x7F80, 0x7F80, bf16(-3.0)], 0xFF, None),
        ([0x7F80] * 8, 0x00, None),
        # zeros, signed zeros and subnormals
        ([0x8000, 0x8000], 0xFF, 0x0000),
        ([0x0001, 0x807F, 0x0040], 0xFF, 0x0000),
        ([0x0001, one], 0xFF, one),
        ([one] * 8, 0x00, 0x0000),
        # cancellation
        ([one, bf16(-1.0)], 0xFF, 0x0000),
        ([bf16(3.5), bf16(-3.5), bf16(2.0**-10)], 0xFF, None),
        ([bf16(-3.5), bf16(3.5), bf16(-(2.0**-10))], 0xFF, None),
        ([0x4000, 0xC000, 0x3F80, 0xBF80, 0x3F01, 0xBF00], 0xFF, None),
        ([one, bf16(-1.0)] * 3 + [one, bf16(-(2.0**-16))], 0xFF, None),
        # overflow, also through the rounding carry
        ([0x7F7F, 0x7F7F], 0xFF, 0x7F80),
        ([0x7F7F, 0x7B00], 0xFF, None),
        ([0x7F7F, 0x7B7F], 0xFF, None),
        ([0x7F7F, 0x7380], 0xFF, None),
        ([0xFF7F, 0xFF7F], 0xFF, 0xFF80),
        ([0x7F7F] * 8, 0x55, 0x7F80),
        # flush to zero at the bottom of the range
        ([0x0080, 0x80C0], 0xFF, None),
        ([0x0080, 0x8081], 0xFF, None),
        ([0x00FF, 0x80FE], 0xFF, None),
        ([0x0100, 0x80FF], 0xFF, None),
        ([0x8080, 0x0100], 0xFF, None),
        # ties at the guard bit
        ([one, bf16(2.0**-8)], 0xFF, 0x3F80),
        ([bf16(1.0 + 2.0**-7), bf16(2.0**-8)], 0xFF, 0x3F82),
        ([one, bf16(2.0**-8), bf16(-(2.0**-24))], 0xFF, None),
        ([one, bf16(2.0**-8), bf16(2.0**-23)], 0xFF, 0x3F81),
    ]
    # distances of 22 to 26 around the edge of the field
    for distance in (22, 23, 24, 25, 26):
        small = (127 - distance) << 7
        for value in (small, small | 0x7F, 0x8000 | small, 0x8000 | small | 0x7F):
            cases.append(([one, value], 0xFF, None))
        cases.append(([0x3FFF, small | 0x7F, small | 0x7F], 0xFF, None))
    for source in range(8):
        cases.append(([bf16(float(i + 1)) for i in range(8)], 1 << source, bf16(float(source + 1))))
    vectors = []
    for values, mask, expected in cases:
        values = list(values) + [0] * (8 - len(values))
        if expected is not None:
            assert reduce(values, mask) == expected, (values, mask)
        vectors.append((mask, values))
    return vectors


def random_vector():
    kind = random.random()
    mask = random.randrange(256) if random.random() < 0.3 else 0xFF
    if kind < 0.2:
        values = [random.randrange(1 << 16) for _ in range(8)]
    elif kind < 0.5:
        centre = random.randrange(1, 255)
        spread = random.choice([0, 1, 3, 8, 20, 30])
        values = [(random.randrange(2) << 15) | (min(254, max(0, centre + random.randint(-spread, spread))) << 7)
                  | random.randrange(128) for _ in range(8)]
    elif kind < 0.7:
        exponent = random.randrange(1, 255)
        values = [(random.randrange(2) << 15) | (exponent << 7) | random.randrange(128) for _ in range(8)]
        if random.random() < 0.5:
            values[1] = values[0] ^ 0x8000
    elif kind < 0.9:
        values = [0] * 8
        top = random.randrange(1, 255)
        for source in random.sample(range(8), random.choice([2, 3])):
            exponent = max(1, top - random.randrange(32))
            values[source] = (random.randrange(2) << 15) | (exponent << 7) | random.randrange(128)
    else:
        edge = random.choice([1, 2, 3, 250, 253, 254])
        values = [(random.randrange(2) << 15) | (min(254, max(0, edge + random.randint(-2, 2))) << 7)
                  | random.randrange(128) for _ in range(8)]
        if random.random() < 0.1:
            values[random.randrange(8)] = random.choice([0x7F80, 0xFF80, 0x7FC0, 0xFFC1])
    return mask, values


def main():
    path, count, seed = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    random.seed(seed)
    vectors = directed()
    while len(vectors) < count:
        vectors.append(random_vector())
    with open(path, 'w') as out:
        for mask, values in vectors:
            out.write('%02x' % mask + ''.join('%04x' % v for v in reversed(values))
                      + '%04x\n' % reduce(values, mask))
    print(len(vectors))


if __name__ == '__main__':
    main()
