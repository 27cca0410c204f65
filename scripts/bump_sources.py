#!/usr/bin/env python3
# ---------------------------------------------------------------
# bump_sources.py  Power sources of rce_top under its bump pads
# ---------------------------------------------------------------
# Prints the [power] sources of signoff/rce_top.toml: three points along
# each M9 strap of a pad's rail that lies wholly under the pad.

import math

PAD           = 16.0
PITCH         = 50.0
STRAP_PITCH   = 5.0
STRAP_WIDTH   = 1.4
ROWS          = 3
COLUMNS       = 16
POINT_OFFSETS = (-6.0, 0.0, 6.0)

# Rail, first pad centre (x, y) and the centre of its first M9 strap
RAILS = (
    ("VDD", 8.0, 15.5, 5.0),
    ("VSS", 33.0, 40.5, 7.5),
)


def straps_under(centre, first):
    lowest = math.floor((centre - PAD / 2 - first) / STRAP_PITCH)
    for index in range(lowest, lowest + int(PAD / STRAP_PITCH) + 2):
        strap = first + index * STRAP_PITCH
        if abs(strap - centre) + STRAP_WIDTH / 2 <= PAD / 2:
            yield strap


def main():
    for rail, x0, y0, first in RAILS:
        points = []
        for row in range(ROWS):
            for column in range(COLUMNS):
                x = x0 + column * PITCH
                y = y0 + row * PITCH
                for strap in straps_under(x, first):
                    points += [(strap, y + dy) for dy in POINT_OFFSETS]
        print(f"sources.{rail} = [")
        for i in range(0, len(points), 3):
            print("    " + " ".join(f'["M9", {x:.1f}, {y:.1f}],' for x, y in points[i:i + 3]))
        print("]")


if __name__ == "__main__":
    main()
