#!/usr/bin/env python3
"""Filled layout against its unfilled one"""

import argparse
import collections
import re
import sys


def sections(path):
    """Return the DEF's lines outside FILLS, and the fill rectangles by layer."""
    kept, fills = [], collections.Counter()
    inside = False
    layer = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words or line.startswith("#"):
                continue
            if words[0] == "FILLS":
                inside = True
                continue
            if inside:
                if words[:2] == ["END", "FILLS"]:
                    inside = False
                elif words[0] == "-" and words[1] == "LAYER":
                    layer = words[2]
                    fills[layer] += len(re.findall(r"RECT", line))
                elif words[0] == "RECT" or words[0] == "+":
                    fills[layer] += len(re.findall(r"RECT", line))
                continue
            kept.append(line.rstrip("\n"))
    return kept, fills


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unfilled")
    parser.add_argument("filled")
    args = parser.parse_args()
    before, before_fills = sections(args.unfilled)
    after, after_fills = sections(args.filled)
    print(f"fill: {args.filled} against {args.unfilled}")
    if before_fills:
        print(f"fill: FAIL {args.unfilled} holds fill already")
        sys.exit(1)
    if not after_fills:
        print(f"fill: FAIL {args.filled} holds no fill")
        sys.exit(1)

    # Compare every line outside the fill
    if before != after:
        faults = 0
        for old, new in zip(before, after):
            if old != new:
                print(f"fill: FAIL differs: '{old.strip()[:100]}' against '{new.strip()[:100]}'")
                faults += 1
                if faults == 5:
                    break
        if len(before) != len(after):
            print(f"fill: FAIL {len(before)} lines outside the fill against {len(after)}")
        sys.exit(1)
    print(f"fill: {len(after)} lines of cells, pins, supply and signal wires equal")
    for layer, count in sorted(after_fills.items()):
        print(f"fill: {layer} {count} fill rectangles")


if __name__ == "__main__":
    main()
