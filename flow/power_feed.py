#!/usr/bin/env python3
"""Write sign-off's IR feed points for the top: both ends of every TopMetal2 strap at the outline."""

import argparse
import re
import sys

NETS = ("VDD", "VSS")
LAYER = "TopMetal2"

# A point 1 um inside the outline lies on the strap itself, where a feed on the edge line
# would only touch it.
INSET_UM = 1.0


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)

    straps = {}
    for block in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        net = block.split()[0]
        if net not in NETS:
            continue
        pattern = LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.setdefault(net, []).append((int(width), int(x0), int(y0), int(x1), int(y1)))
    return units, die, straps


def feed_points(units, die, straps):
    left, bottom, right, top = die
    inset = round(INSET_UM * units)
    points = {}
    for net in NETS:
        if not straps.get(net):
            sys.exit(f"power_feed: no {LAYER} straps of {net} in the DEF")
        for width, x0, y0, x1, y1 in sorted(straps[net], key=lambda strap: strap[2]):
            if y0 != y1:
                sys.exit(f"power_feed: {net} strap at x {x0 / units} runs north to south; the feed expects east to west")
            if min(x0, x1) != left or max(x0, x1) != right:
                sys.exit(f"power_feed: {net} strap at y {y0 / units} um stops short of the outline "
                         f"({min(x0, x1) / units} to {max(x0, x1) / units} um)")
            for x in (left + inset, right - inset):
                points.setdefault(net, []).append((x / units, y0 / units))
    return points


def power_table(points, source):
    lines = [
        "[power]",
        f"# Written by flow/power_feed.py from {source}: both ends of every {LAYER} strap at the",
        "# outline, where the chip's grid joins the block",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        west_east = zip(points[net][0::2], points[net][1::2])
        for (x0, y0), (x1, y1) in west_east:
            lines.append(f'  ["{LAYER}", {x0:.3f}, {y0:.3f}], ["{LAYER}", {x1:.3f}, {y1:.3f}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--update", metavar="TOML", help="replace the [power] table at the end of this file")
    args = parser.parse_args()

    units, die, straps = read_def(args.def_file)
    table = power_table(feed_points(units, die, straps), args.def_file)
    if not args.update:
        sys.stdout.write(table)
        return

    config = open(args.update).read()
    head, _, old_table = config.partition("\n[power]\n")
    if re.search(r"^\[", old_table, re.M):
        sys.exit(f"power_feed: [power] must be the last table of {args.update}")
    open(args.update, "w").write(head.rstrip("\n") + "\n\n" + table)


if __name__ == "__main__":
    main()
