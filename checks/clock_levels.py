#!/usr/bin/env python3
"""Clock insertion delay and skew across the levels, from the flat timing sessions."""

import argparse
import os
import sys
from pathlib import Path

# Each tile copy's mean insertion delay must lie within the bound of the top registers' mean,
# the larger of 5% of the core period and 30 ps, as at the port registers of one level.
PERIOD_PS = 941.0
BOUND_PS = max(0.05 * PERIOD_PS, 30.0)


def fail(message):
    print(f"FAIL clock_levels: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, type=Path, help="folder of the flat timing sessions")
    parser.add_argument("--plant", type=float, default=float(os.environ.get("PLANT_PS", "0")),
                        help="ps added to the first tile copy's arrivals, to see the check fail")
    arguments = parser.parse_args()

    problems = []
    for corner in ("SS", "FF"):
        path = arguments.flat / f"func_{corner}.txt"
        if not path.exists():
            fail(f"missing {path}; run the flat timing first")
        tree = None
        groups = {}
        for line in path.read_text().splitlines():
            words = line.split()
            if words[0] == "clock_tree":
                tree = words[1] == "1"
            elif words[0] == "clock" and words[2] == "clk":
                groups[words[1]] = [float(value) for value in words[4:7]]
        tiles = sorted(name for name in groups if name != "top")
        if tree is None or "top" not in groups or len(tiles) != 8:
            fail(f"{path} lacks the tree flag or the clk arrivals of the top and eight tiles")
        if arguments.plant:
            groups[tiles[0]] = [value + arguments.plant for value in groups[tiles[0]]]
        if corner == "SS" and arguments.plant:
            print(f"planted: {arguments.plant:g} ps on {tiles[0]}")

        top_mean = groups["top"][1]
        earliest = min(values[0] for values in groups.values())
        latest = max(values[2] for values in groups.values())
        print(f"{corner}: top registers {groups['top'][0]:.1f} to {groups['top'][2]:.1f} ps, mean {top_mean:.1f}")
        for tile in tiles:
            low, mean, high = groups[tile]
            offset = mean - top_mean
            print(f"{corner}: {tile} {low:.1f} to {high:.1f} ps, mean {mean:.1f}, {offset:+.1f} from the top")
            if abs(offset) > BOUND_PS:
                problems.append(f"{tile} {offset:+.1f} ps from the top at {corner}")
        print(f"{corner}: skew over both levels {latest - earliest:.1f} ps")
        if not tree:
            problems.append(f"no clock tree in the views at {corner}, the arrivals are those of the unbuffered clock net")
    if problems:
        fail("; ".join(problems))
    print(f"PASS clock_levels: every tile copy within {BOUND_PS:.0f} ps of the top registers' mean at SS and FF")


if __name__ == "__main__":
    main()
