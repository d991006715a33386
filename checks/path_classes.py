#!/usr/bin/env python3
"""Class the paths of a full_clock_expanded setup report by start and end unit, with their logic, repeater
and clock figures. Usage: path_classes.py REPORT"""
import re
import sys
from collections import defaultdict

REPEATER = re.compile(r"^(rebuffer|max_length|split|wire|buffer|repeater|load_slew|max_cap|hold|input|output)")


def unit(pin):
    name = pin.split("/")[0]
    parts = re.split(r"\.(?![^\[]*\])", name)
    if parts[0].startswith("u_part"):
        return parts[0] + (".inside" if len(parts) > 1 else "")
    if parts[0].startswith("g_") and len(parts) > 1:
        return re.sub(r"\[\d+\]", "[n]", parts[0]) + "." + parts[1]
    return parts[0]


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(r"(-?\d+\.\d+)\s+slack", block).group(1))
        rows = re.findall(r"^\s+(?:\d+\s+-?\d+\.\d+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+) \((\S+)\)", block, re.M)
        clock_pins = [i for i, row in enumerate(rows) if row[2].endswith("/CLK") or row[2].endswith("/CLK_A")
                      or row[2].endswith("/A_CLK") or row[2].endswith("/B_CLK")]
        if len(clock_pins) < 2:
            raise SystemExit(f"unparsed path {start} to {end}")
        launch_index, capture_index = clock_pins[0], clock_pins[-1]
        launch = float(rows[launch_index][1])
        capture_start = next(i for i in range(launch_index + 1, len(rows)) if rows[i][2] == rows[0][2])
        data = rows[launch_index + 1:capture_start]
        capture = float(rows[capture_index][1])
        edges = re.findall(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((?:rise|fall) edge\)", block, re.M)
        if len(edges) != 2:
            raise SystemExit(f"no capture edge in the path {start} to {end}")
        capture -= float(edges[1][1]) - float(edges[0][1])
        clock_to_q = float(data[0][0])
        repeater = sum(float(r[0]) for r in data[1:] if REPEATER.match(r[2]))
        logic = sum(float(r[0]) for r in data[1:] if not REPEATER.match(r[2]))
        cells = sum(1 for r in data[1:] if not REPEATER.match(r[2]) and not r[2].endswith("/D"))
        paths.append(dict(start=start, end=end, slack=slack, launch=launch, capture=capture,
                          clock_to_q=clock_to_q, repeater=repeater, logic=logic, cells=cells))
    return paths


def main():
    paths = parse(open(sys.argv[1]).read())
    if not paths:
        raise SystemExit("no path in the report")
    groups = defaultdict(list)
    for path in paths:
        groups[(unit(path["start"]), unit(path["end"]))].append(path)
    print(f"{len(paths)} end points, {sum(p['slack'] < 0 for p in paths)} failing")
    print("start unit | end unit | end points | failing | worst slack | logic cells | logic ns | repeater ns |"
          " launch - capture clock ns")
    for (start, end), members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        print(f"{start} | {end} | {len(members)} | {sum(p['slack'] < 0 for p in members)} | {worst['slack']:.3f} | "
              f"{worst['cells']} | {worst['logic']:.2f} | {worst['repeater']:.2f} | "
              f"{worst['launch'] - worst['capture']:+.3f}")


if __name__ == "__main__":
    main()
