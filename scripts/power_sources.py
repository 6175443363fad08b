#!/usr/bin/env python3
import sys

# The chip's TopMetal2 straps are expected to run east to west, each net every 200 um, and to
# meet every TopMetal1 strap of their net inside the core.
CORE_RIGHT = 2687.52
CORE_TOP = {"a": 2063.88, "b": 1958.04}
STRAP_PITCH = 50.4
CHIP_PITCH = 200.0
NETS = {"VDD": (70.56, 50.0), "VSS": (45.36, 150.0)}  # first TopMetal1 x, first TopMetal2 y


def points(first_x, first_y, core_top):
    result = []
    y = first_y
    while y < core_top:
        x = first_x
        while x < CORE_RIGHT:
            result.append(f'["TopMetal1", {x:.2f}, {y:.1f}]')
            x = round(x + STRAP_PITCH, 2)
        y += CHIP_PITCH
    return result


def main():
    revision = sys.argv[1] if len(sys.argv) > 1 else "a"
    for net, (first_x, first_y) in NETS.items():
        entries = points(first_x, first_y, CORE_TOP[revision])
        print(f"sources.{net} = [")
        for start in range(0, len(entries), 5):
            print("  " + ", ".join(entries[start:start + 5]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
