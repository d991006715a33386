#!/usr/bin/env python3
"""Power of both levels on sign-off's workload, by kind, unit, register group and SRAM access."""

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.01
EPOCH_CYCLES = 115_000
PASSES_PER_EPOCH = 20
SAMPLE_RATE = 10.23e6
SAMPLES_PER_RING_WORD = 8

# Gating candidates: clocked in nearly every cycle, loading in few
CLOCKED_DUTY = 0.9
QUIET_CHANGES = 0.1

# Accesses that one epoch of the function needs, all 160 slots enabled
#   context SRAM of a lane: a primary's pass reads its 3 words, a secondary's pass reads its own
#   3 and its primary's 3; every pass writes 3 back; every slot gets PHASE_ADD (read and write)
#   and two WRITEs, a primary also AMP_SMOOTH (read and write)
#   loop banks per slot: result words 0-3 and 6-9 and the reads of the word and both scratch
#   words in bank 0; words 4 and 5, the reads of the word, the primary's word and the integral,
#   and the two writes of processing in bank 1
#   ring: each pass replays the epoch's 1,279 words (1,280 when it starts at sample 6)
CONTEXT_READS = 2 * 3 + 18 * 6 + 20 * 1 + 2 * 1
CONTEXT_WRITES = 20 * 3 + 20 * 3 + 2 * 1
LOOP_BANK0 = 160 * (8 + 3)
LOOP_BANK1 = 160 * (2 + 3 + 2)
RING_READS = PASSES_PER_EPOCH * 1_279

SRAM_KINDS = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "ring",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "loop",
    "RM_IHPSG13_1P_256x64_c2_bm_bist": "context",
}
FLOP = re.compile(r"sg13g2_(s?df\w*|dl[lh]\w*)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)\w*_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tie)\w*$")
LOGIC = re.compile(r"sg13g2_(a\d+oi|a\d+o|o\d+ai|o\d+a|and\d|or\d|nand\d+b?|nor\d+b?|xn?or\d|buf|inv|"
                   r"dlygate4sd\d|mux\d|ebufn|einvn)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "clk"}
KINDS = ["clock network", "clock gates", "flops", "combinational", "physical and ties", "SRAMs", "partitions"]


class Refused(Exception):
    pass


def read_text(path):
    if not Path(path).is_file():
        raise Refused(f"missing file {path}")
    return Path(path).read_text()


def read_report(folder):
    figures = json.loads(read_text(Path(folder) / "report.json")).get("figures", {})
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise Refused(f"{folder}/report.json lacks {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = Path(folder) / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise Refused(f"{path}: header is not {' '.join(header)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Refused(f"{path}:{number}: unparsed line: {line[:120]}")
        instances[fields[0]] = (fields[1], *values)
    return instances


# Activity lines are Tcl: set "::so::activity(INST.PIN)" {toggles_per_second duty}, with [ ] $ escaped.
# The block that applies them to the design follows the last one.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = Path(folder) / "activity" / "activity.tcl"
    activity = {}
    lines = read_text(path).splitlines()
    number = 0
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY_LINE.match(line)
        try:
            if not match:
                raise ValueError
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Refused(f"{path}:{number}: unparsed activity line: {line[:120]}")
    tail = "\n".join(lines[number - 1:])
    if not tail.startswith("foreach {objects setter}") or tail.count("{") != tail.count("}"):
        raise Refused(f"{path}: the block after the activity lines is missing or cut short")
    return activity


def read_netlist(path):
    """Cells of the top module with their pin-to-net connections."""
    text = read_text(path)
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", match.group(3)):
            pins[pin] = net.strip().lstrip("\\")
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        raise Refused(f"{path}: no cells found")
    return cells


def clock_drivers(cells):
    """Cells that drive a clock net: the logic between a clock sink pin and a port or a flop output."""
    driver_of = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver_of[net] = name
    pending = [net for cell, pins in cells.values() for pin, net in pins.items()
               if pin in CLOCK_PINS and (FLOP.match(cell) or CLOCK_GATE.match(cell) or cell in SRAM_KINDS
                                         or cell == "vpt_part")]
    seen_nets = set()
    drivers = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        name = driver_of.get(net)
        if name is None or name in drivers:
            continue
        cell, pins = cells[name]
        if FLOP.match(cell):
            continue
        drivers.add(name)
        if CLOCK_GATE.match(cell):
            pending.append(pins["CLK"])
        else:
            pending.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return drivers


def classify(name, cell, drivers):
    if cell in SRAM_KINDS:
        return "SRAMs"
    if cell == "vpt_part":
        return "partitions"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flops"
    if PHYSICAL.match(cell):
        return "physical and ties"
    if LOGIC.match(cell):
        return "clock network" if name in drivers else "combinational"
    raise Refused(f"cannot classify instance {name} of cell {cell}")


def unit_of(name, kind):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1 and kind in ("partitions", "SRAMs"):
        return name
    if len(parts) == 1:
        return {"flops": "(registers at the level's top)", "clock network": "(clock tree)",
                "physical and ties": "(physical and ties)"}.get(kind, "(flat logic)")
    depth = 2 if parts[0].startswith("g_") and len(parts) > 2 else 1
    return ".".join(parts[:depth])


def register_group(name):
    base = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


def folded(group):
    return re.sub(r"\[\d+\](?=\.)", "[*]", group)


def check(label, ours, theirs, problems, lines):
    difference = ours - theirs
    relative = abs(difference) / theirs if theirs else (0.0 if abs(difference) < 1e-9 else 1.0)
    verdict = "ok" if relative <= TOLERANCE else "OFF"
    lines.append(f"  {label:<28} {ours:10.4f} {theirs:10.4f} {difference:+10.4f} {100 * relative:7.3f}%  {verdict}")
    if verdict != "ok":
        problems.append(f"{label}: {ours:.4f} mW against sign-off's {theirs:.4f} mW")


def table(header, rows, formats):
    widths = [max([len(header[i])] + [len(format_cell(row[i], formats[i])) for row in rows]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)), rule]
    for row in rows:
        out.append("  ".join(format_cell(value, fmt).ljust(width) for value, fmt, width in zip(row, formats, widths)))
    out.append(rule)
    return out


def format_cell(value, fmt):
    return fmt.format(value) if fmt else str(value)


def analyse(level, folder, netlist, partition_mw, out):
    figures = read_report(folder)
    instances = read_instances(folder)
    activity = read_activity(folder)
    cells = read_netlist(netlist)
    drivers = clock_drivers(cells)

    clock_port = "clk" if "clk" in activity else "core_clk"
    if clock_port not in activity:
        raise Refused(f"{folder}: no activity on the core clock port")
    clock_toggles = activity[clock_port][0]
    cycles_per_second = clock_toggles / 2
    run_cycles = figures["workload_ns"] * 1e-9 * cycles_per_second

    missing = [name for name in instances if name not in cells]
    if missing:
        raise Refused(f"{netlist}: {len(missing)} instances of the power table are not in the netlist, "
                      f"for example {missing[0]}")

    # Power by kind
    by_kind = defaultdict(float)
    count_by_kind = defaultdict(int)
    by_unit = defaultdict(lambda: defaultdict(float))
    components = defaultdict(float)
    flops = []
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = classify(name, cell, drivers)
        power_mw = partition_mw if kind == "partitions" else total * 1e3
        if kind != "partitions":
            components["internal"] += internal * 1e3
            components["switching"] += switching * 1e3
            components["leakage"] += leakage * 1e3
        by_kind[kind] += power_mw
        count_by_kind[kind] += 1
        by_unit[unit_of(name, kind)][kind] += power_mw
        if kind == "flops":
            for pin in ("CLK", "Q"):
                if f"{name}.{pin}" not in activity:
                    raise Refused(f"{folder}: no activity on {name}.{pin}")
            flops.append((name, total * 1e3, activity[f"{name}.Q"][0] / 2 / cycles_per_second,
                          activity[f"{name}.CLK"][0] / clock_toggles))

    total_mw = sum(by_kind.values())
    out.append(f"{level}")
    out.append("-" * len(level))
    out.append("")
    out.append(f"Sign-off folder {folder}, netlist {netlist}.")
    out.append(f"Workload {figures['workload_ns'] / 1e6:.4f} ms, {run_cycles:,.0f} core cycles.")
    out.append("")
    rows = [(kind, count_by_kind[kind], by_kind[kind], 100 * by_kind[kind] / total_mw) for kind in KINDS
            if count_by_kind[kind]]
    rows.append(("total", sum(count_by_kind.values()), total_mw, 100.0))
    out.extend(table(["kind", "cells", "mW", "share %"], rows, [None, "{:,}", "{:.3f}", "{:.1f}"]))
    out.append("")

    # Reconciliation with sign-off
    problems = []
    out.append("Against report.json (mW): ours, sign-off's, difference, relative")
    macro = by_kind["SRAMs"] + by_kind["partitions"]
    check("total", total_mw, figures["power_mw"], problems, out)
    check("clock network and gates", by_kind["clock network"] + by_kind["clock gates"], figures["clock_power_mw"],
          problems, out)
    check("flops", by_kind["flops"], figures["sequential_power_mw"], problems, out)
    check("combinational, ties, fill", by_kind["combinational"] + by_kind["physical and ties"],
          figures["combinational_power_mw"], problems, out)
    check("SRAMs and partitions", macro, figures["macro_power_mw"], problems, out)
    for component in ("internal", "switching", "leakage"):
        check(f"{component}, own cells", components[component], figures[f"{component}_power_mw"], problems, out)
    out.append("")

    # Power by unit
    unit_rows = []
    for unit, kinds in by_unit.items():
        unit_total = sum(kinds.values())
        unit_rows.append((unit, kinds["clock network"] + kinds["clock gates"], kinds["flops"],
                          kinds["combinational"] + kinds["physical and ties"], kinds["SRAMs"] + kinds["partitions"],
                          unit_total))
    unit_rows.sort(key=lambda row: -row[5])
    out.append("Power by unit (mW)")
    out.append("")
    out.extend(table(["unit", "clock", "flops", "logic", "macro", "total"], unit_rows,
                     [None, "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}"]))
    out.append("")

    # Register groups
    idle = [power for name, power, changes, duty in flops if changes < 0.001 and duty > 0.99]
    idle_uw = 1e3 * statistics.median(idle) if idle else 0.0
    gate_powers = [instances[name][4] * 1e6 for name in instances if CLOCK_GATE.match(instances[name][0])]
    gate_uw = statistics.mean(gate_powers) if gate_powers else 4.0
    out.append(f"Flops clocked in every cycle that never change draw {idle_uw:.2f} uW each (median of {len(idle)}).")
    out.append(f"A clock gate draws {gate_uw:.2f} uW on this workload.")
    quiet = sum(1 for flop in flops if flop[2] < QUIET_CHANGES)
    out.append(f"{quiet} of {len(flops)} flops change in fewer than one cycle in ten.")
    out.append("")
    for title, key in (("Register groups", register_group), ("Register groups, indexes folded",
                                                             lambda name: folded(register_group(name)))):
        groups = defaultdict(list)
        for flop in flops:
            groups[key(flop[0])].append(flop)
        rows = []
        for group, members in groups.items():
            power = sum(member[1] for member in members)
            changes = statistics.mean(member[2] for member in members)
            duty = statistics.mean(member[3] for member in members)
            loads = max(member[2] for member in members)
            candidate = duty > CLOCKED_DUTY and changes < QUIET_CHANGES
            # A gate opened in the cycles where any bit changes keeps that share of the clocking
            saving = power * (1 - loads / duty) - gate_uw / 1e3 if candidate else 0.0
            rows.append((group, len(members), power, 1e3 * power / len(members), changes, duty,
                         "yes" if candidate else "", max(saving, 0.0)))
        rows.sort(key=lambda row: -row[2])
        out.append(f"{title} (changes per core cycle, clock duty against the core clock, saving estimated)")
        out.append("")
        out.extend(table(["group", "flops", "mW", "uW/flop", "changes", "clock", "gate?", "save mW"], rows,
                         [None, "{:,}", "{:.3f}", "{:.2f}", "{:.4f}", "{:.3f}", None, "{:.3f}"]))
        candidates = [row for row in rows if row[6]]
        out.append(f"Candidates: {len(candidates)} groups, {sum(row[1] for row in candidates):,} flops, "
                   f"{sum(row[2] for row in candidates):.3f} mW, estimated saving {sum(row[7] for row in candidates):.3f} mW")
        out.append("")

    # SRAM accesses
    passes = None
    if "pass_start" in activity:
        passes = activity["pass_start"][1] * run_cycles
    elif "g_partition[0].u_launch.pass_start_q$_DFF_PN0_.Q" in activity:
        passes = activity["g_partition[0].u_launch.pass_start_q$_DFF_PN0_.Q"][1] * run_cycles
    if "irq_epoch" in activity:
        epochs = activity["irq_epoch"][0] * figures["workload_ns"] * 1e-9 / 2
    elif passes is not None:
        epochs = passes / PASSES_PER_EPOCH
    else:
        raise Refused(f"{folder}: neither pass_start nor irq_epoch has activity, so the epochs are unknown")
    epochs = round(epochs)
    if epochs < 1:
        raise Refused(f"{folder}: the workload processed no epoch")
    out.append(f"SRAM accesses over the run ({epochs} epochs processed; an access is a cycle with the port's "
               "memory enable high)")
    out.append("")
    sram_rows = []
    for name, (cell, *_power) in sorted(instances.items()):
        if cell not in SRAM_KINDS:
            continue
        kind = SRAM_KINDS[cell]
        for port in ("A", "B") if kind == "ring" else ("A",):
            pins = {pin: activity.get(f"{name}.{port}_{pin}") for pin in ("MEN", "WEN", "REN")}
            if None in pins.values():
                raise Refused(f"{folder}: no activity on the enables of {name} port {port}")
            accesses = pins["MEN"][1] * run_cycles
            reads = pins["REN"][1] * run_cycles
            writes = pins["WEN"][1] * run_cycles
            if kind == "context":
                need = (CONTEXT_READS + CONTEXT_WRITES) * epochs
            elif kind == "loop":
                need = (LOOP_BANK0 if "bank0" in name else LOOP_BANK1) * epochs
            else:
                need = None
            sram_rows.append((f"{name} {port}", kind, accesses, reads, writes, accesses / epochs,
                              "" if need is None else f"{need / epochs:,.0f}", 1e6 * instances[name][4]))
    out.extend(table(["SRAM port", "kind", "accesses", "REN high", "WEN high", "per epoch", "needed", "uW"],
                     sram_rows, [None, None, "{:,.0f}", "{:,.0f}", "{:,.0f}", "{:,.0f}", None, "{:.1f}"]))
    ring_writes = sum(row[2] for row in sram_rows if row[1] == "ring" and row[0].endswith(" A"))
    ring_reads = sum(row[2] for row in sram_rows if row[1] == "ring" and row[0].endswith(" B"))
    if any(row[1] == "ring" for row in sram_rows):
        stream = figures["workload_ns"] * 1e-9 * SAMPLE_RATE / SAMPLES_PER_RING_WORD
        out.append(f"Ring writes over the run {ring_writes:,.0f}, the stream's words {stream:,.0f}.")
        out.append(f"Ring reads over the run {ring_reads:,.0f}, {ring_reads / epochs:,.0f} an epoch, "
                   f"needed {RING_READS:,} an epoch.")
    out.append("")
    return problems, total_mw


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-signoff", default="build/signoff/vpt_part")
    parser.add_argument("--part-netlist", default="build/vpt_part/final.v")
    parser.add_argument("--top-signoff", default="build/signoff/vpt_top")
    parser.add_argument("--top-netlist", default="build/vpt_top/final.v")
    parser.add_argument("--output", help="file for the breakdown (default standard output)")
    arguments = parser.parse_args()

    out = []
    try:
        part_problems, _ = analyse("vpt_part", arguments.part_signoff, arguments.part_netlist, 0.0, out)
        partition_mw = read_report(arguments.part_signoff)["power_mw"]
        top_problems, _ = analyse("vpt_top", arguments.top_signoff, arguments.top_netlist, partition_mw, out)
    except Refused as error:
        print("\n".join(out))
        print(f"FAIL power breakdown: {error}")
        return 1

    problems = part_problems + top_problems
    out.extend(f"FAIL {problem}" for problem in problems)
    out.append("FAIL power breakdown" if problems else "PASS power breakdown: every sum within 1% of sign-off")
    text = "\n".join(out) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
