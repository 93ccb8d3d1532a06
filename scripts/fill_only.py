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
            # The writer ends a statement on its last line, so an added
            # wire moves the semicolon
            text = line.rstrip().removesuffix(";").rstrip()
            if text:
                kept.append(text)
    return kept, fills


def compare(before, after):
    """Fail unless the two layouts hold the same lines outside the fill."""
    old = 0
    for line in after:
        if old < len(before) and line == before[old]:
            old += 1
        else:
            print(f"fill: FAIL differs: '{before[old].strip()[:100] if old < len(before) else 'the end'}' "
                  f"against '{line.strip()[:100]}'")
            sys.exit(1)
    if old < len(before):
        print(f"fill: FAIL the filled layout lacks '{before[old].strip()[:100]}'")
        sys.exit(1)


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
    compare(before, after)
    print(f"fill: {len(before)} lines of cells, pins, supply and signal wires equal")
    for layer, count in sorted(after_fills.items()):
        print(f"fill: {layer} {count} fill rectangles")


if __name__ == "__main__":
    main()
