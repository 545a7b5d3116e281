#!/usr/bin/env python3
"""Print the top's die and core outlines (DIE_AREA, then CORE_AREA) from the bank's size.

The south arm holds row A, the crossbar band and row B, and is 0.55 of the
height; the box is 4:3 and the notch takes 0.4 of the width above the arm.
Edges fall on whole sites (0.054 um) and rows (0.27 um), and the core keeps
one margin of 0.54 um from every edge.
"""

import math
import re
import sys

SITE = 0.054
ROW = 0.27
MARGIN = 0.54


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: top_outline.py BANK_LEF BAND_HEIGHT_UM")
    with open(sys.argv[1]) as handle:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.MULTILINE)
    if not match:
        sys.exit(f"top_outline: no SIZE in {sys.argv[1]}")
    bank_height = float(match.group(2))
    band = float(sys.argv[2])

    # Row A on the core's south edge, the band, then row B up to the notch
    arm = MARGIN + 2 * bank_height + band + MARGIN
    height = snap_up(arm / 0.55, ROW)
    while snap_down(0.55 * height, ROW) < arm - 1e-6:
        height += ROW
    notch_y = snap_down(0.55 * height, ROW)
    width = round(4 / 3 * height / SITE) * SITE
    notch_x = round(0.6 * width / SITE) * SITE

    die = [0, 0, width, 0, width, notch_y, notch_x, notch_y, notch_x, height, 0, height]
    core = [MARGIN, MARGIN, width - MARGIN, MARGIN, width - MARGIN, notch_y - MARGIN,
            notch_x - MARGIN, notch_y - MARGIN, notch_x - MARGIN, height - MARGIN, MARGIN, height - MARGIN]
    print(" ".join(f"{value:.3f}" for value in die))
    print(" ".join(f"{value:.3f}" for value in core))


if __name__ == "__main__":
    main()
