"""Chunk contents, start masks and expected result beats for the bank unit test."""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
from cre_model import reduce_elements as reduce  # noqa: E402


def element():
    if random.random() < 0.01:
        return random.choice([0x7F80, 0xFF80, 0x7FC0, 0x0000, 0x8000, 0x0005])
    exponent = 127 + random.randint(-12, 12)
    return (random.randrange(2) << 15) | (exponent << 7) | random.randrange(128)


def main():
    directory, chunks, seed = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    random.seed(seed)
    with open(directory + '/data.hex', 'w') as data, open(directory + '/expect.hex', 'w') as expect, \
            open(directory + '/mask.hex', 'w') as masks:
        for chunk in range(chunks):
            mask = 0xFF if chunk % 3 == 0 else random.randrange(1, 256)
            masks.write('%02x\n' % mask)
            for _ in range(32):
                beat = [[element() for _ in range(4)] for _ in range(8)]
                for source in range(8):
                    data.write(''.join('%04x' % v for v in reversed(beat[source])) + '\n')
                result = [reduce([beat[source][e] for source in range(8)], mask) for e in range(4)]
                expect.write(''.join('%04x' % v for v in reversed(result)) + '\n')


if __name__ == '__main__':
    main()
