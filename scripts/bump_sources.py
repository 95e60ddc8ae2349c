#!/usr/bin/env python3
"""Write the top's bump feed points into the [power] table of signoff/hje_top.toml."""

import argparse
import re
import sys

# Bump sites
#
# Each rail has six columns by nine rows of bumps on a 50 um grid, the ground sites
# 25 um east of the supply sites. A bump's pad is 16 um across, and the rail enters
# at points 2 um apart along each M9 strap of its net under the pad.
DIE_WIDTH = 299.700
DIE_HEIGHT = 430.650
BUMP_PITCH = 50.0
FIRST_SUPPLY = (8.2, 15.0)
GROUND_SHIFT = 25.0
COLUMNS = 6
ROWS = 9
PAD = 16.0
POINT_STEP = 2.0

# M9 straps, as the top's grid lays them: 1.6 um wide every 12.5 um, with VSS centred
# on the offset and VDD one width and one spacing east of it.
STRAP_WIDTH = 1.6
STRAP_SPACING = 1.6
STRAP_PITCH = 12.5
STRAP_OFFSET = 5.0

BEGIN = "# bump feed points, written by scripts/bump_sources.py"
END = "# end of bump feed points"


def strap_centres(net):
    first = STRAP_OFFSET
    if net == "VDD":
        first += STRAP_WIDTH + STRAP_SPACING
    centres = []
    x = first
    while x + STRAP_WIDTH / 2 <= DIE_WIDTH:
        centres.append(round(x, 3))
        x += STRAP_PITCH
    return centres


def bump_sites(net):
    shift = GROUND_SHIFT if net == "VSS" else 0.0
    for column in range(COLUMNS):
        for row in range(ROWS):
            x = FIRST_SUPPLY[0] + shift + column * BUMP_PITCH
            y = FIRST_SUPPLY[1] + row * BUMP_PITCH
            if not (PAD / 2 <= x <= DIE_WIDTH - PAD / 2 and 0 <= y <= DIE_HEIGHT):
                sys.exit(f"bump_sources: {net} bump at ({x}, {y}) is off the die")
            yield x, y


def feed_points(net):
    points = []
    for x, y in bump_sites(net):
        straps = [centre for centre in strap_centres(net) if abs(centre - x) <= PAD / 2]
        if not straps:
            sys.exit(f"bump_sources: no {net} strap under the bump at ({x}, {y})")
        steps = int(PAD / POINT_STEP)
        for strap in straps:
            for step in range(steps + 1):
                point_y = y - PAD / 2 + step * POINT_STEP
                if 0 < point_y < DIE_HEIGHT:
                    points.append((strap, round(point_y, 3)))
    return points


def block():
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x}, {y}]' for x, y in feed_points(net))
        lines.append(f"sources.{net} = [{entries}]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("toml")
    parser.add_argument("--check", action="store_true", help="fail if the table is out of date")
    args = parser.parse_args()
    text = open(args.toml).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"bump_sources: {args.toml} has no feed point block")
    updated = pattern.sub(lambda match: block(), text)
    if args.check:
        if updated != text:
            sys.exit(f"bump_sources: the feed points in {args.toml} are out of date")
        print("bump_sources: feed points up to date")
        return
    with open(args.toml, "w") as handle:
        handle.write(updated)


if __name__ == "__main__":
    main()
