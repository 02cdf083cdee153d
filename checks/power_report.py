#!/usr/bin/env python3
"""Power tables for a run record, from two sign-off output folders (before, after).

Reads each level's report.json, power/instances.tsv and activity/activity.tcl and
prints reStructuredText: power by level and class, each memory's enable duty, clock
edges a cycle and Liberty power, and, after the change, each partition's power by
module with its flip-flops on the ungated clock (traced in layout/final.v through
clock buffers to a clock gate or the clock port). Fails on a missing file or figure.
"""
import argparse
import json
import re
import sys
from pathlib import Path

PARTITIONS = ["align_lane", "align_frontend", "align_lane_eco"]
TOPS = ["align_cluster", "align_cluster_eco"]
CLOCK_HZ = 1e9 / 1.176
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"FAIL power report: {message}", file=sys.stderr)
    sys.exit(1)


def read_level(folder, level):
    base = Path(folder) / level
    for name in ("report.json", "power/instances.tsv", "activity/activity.tcl"):
        if not (base / name).is_file():
            fail(f"no {base / name}")
    figures = json.loads((base / "report.json").read_text())["figures"]
    memories = {}
    for line in (base / "power/instances.tsv").read_text().splitlines()[1:]:
        instance, cell, internal, switching, leakage, total = line.split("\t")
        if cell.startswith("fakeram"):
            memories[instance] = {"cell": cell, "internal": float(internal) * 1e3,
                                  "switching": float(switching) * 1e3,
                                  "leakage": float(leakage) * 1e3, "total": float(total) * 1e3}
    activity = {}
    for line in (base / "activity/activity.tcl").read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    for instance, memory in memories.items():
        for pin in ("ce_in", "clk"):
            key = f"{instance}.{pin}"
            if key not in activity:
                fail(f"no activity for {key} in {level}")
        memory["duty"] = activity[f"{instance}.ce_in"][1]
        memory["edges"] = activity[f"{instance}.clk"][0] / 2 / CLOCK_HZ
    return figures, memories


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    """Cells and their pin nets from a flat structural netlist."""
    if not Path(path).is_file():
        fail(f"no {path}")
    cells = {}
    body = Path(path).read_text()
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        cells[name.lstrip("\\").strip()] = (cell, {pin: net.strip() for pin, net in PIN.findall(pins)})
    return cells


def clock_sources(cells):
    """For each flip-flop, whether a clock gate stands between it and the clock port."""
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    gated = {}
    for name, (cell, pins) in cells.items():
        if not cell.startswith(("SDF", "DFF")):
            continue
        net = pins.get("CLK")
        found = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            kind, driver_pins = cells[driver]
            if kind.startswith("ICG"):
                found = True
                break
            net = driver_pins.get("A")
        gated[name] = found
    return gated


def figure(figures, name, level):
    if name not in figures:
        fail(f"no figure {name} for {level}")
    return figures[name]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    runs = {}
    for tag, folder in (("before", args.before), ("after", args.after)):
        runs[tag] = {level: read_level(folder, level) for level in PARTITIONS + TOPS}

    # power by level and class, mW
    rows = []
    for level in PARTITIONS + TOPS:
        for tag in ("before", "after"):
            figures, memories = runs[tag][level]
            total = figure(figures, "power_mw", level)
            macro = figure(figures, "macro_power_mw", level)
            if level in PARTITIONS:
                liberty = sum(m["internal"] + m["switching"] for m in memories.values())
                memory_leakage = sum(m["leakage"] for m in memories.values())
                fixed = macro - liberty - memory_leakage
                blocks = "-"
            else:
                liberty = memory_leakage = fixed = None
                blocks = f"{macro:.2f}"
            rows.append([level if tag == "before" else "", tag, f"{total:.2f}",
                         "-" if liberty is None else f"{liberty:.2f}",
                         "-" if fixed is None else f"{fixed:.2f}", blocks,
                         f"{figure(figures, 'sequential_power_mw', level):.2f}",
                         f"{figure(figures, 'clock_power_mw', level):.2f}",
                         f"{figure(figures, 'combinational_power_mw', level):.2f}",
                         f"{figure(figures, 'leakage_power_mw', level):.2f}"])
    print(table(["Level", "Run", "Total", "Memories, Liberty", "Memories, fixed", "Partitions",
                 "Flip-flops", "Clock tree", "Logic", "Leakage (in the others)"], rows))
    print()

    # each memory
    rows = []
    for level in ["align_lane", "align_frontend"]:
        after = runs["after"][level][1]
        before = runs["before"][level][1]
        for instance in sorted(after):
            if instance not in before:
                fail(f"{instance} of {level} is missing before")
            rows.append([level, instance.replace(".u_macro", ""), f"{after[instance]['duty']:.3f}",
                         f"{before[instance]['edges']:.3f}", f"{after[instance]['edges']:.3f}",
                         f"{before[instance]['internal'] + before[instance]['switching']:.3f}",
                         f"{after[instance]['internal'] + after[instance]['switching']:.3f}"])
    print(table(["Level", "Memory", "Enable duty", "Clock edges a cycle, before", "after",
                 "Liberty power before (mW)", "after (mW)"], rows))
    print()

    # each partition by module, after the change
    rows = []
    for level in ["align_lane", "align_frontend"]:
        base = Path(args.after) / level
        cells = read_netlist(base / "layout/final.v")
        gated = clock_sources(cells)
        modules = {}
        for line in (base / "power/instances.tsv").read_text().splitlines()[1:]:
            instance, cell, internal, switching, leakage, total = line.split("\t")
            if cell.startswith("fakeram"):
                continue
            module = instance.split(".")[0] if "." in instance else "(top level)"
            if cell.startswith(("BUF", "INV")) and instance.startswith("clkbuf"):
                module = "(clock tree)"
            entry = modules.setdefault(module, {"flops": 0, "ungated": 0, "flop_mw": 0.0,
                                                "ungated_mw": 0.0, "other_mw": 0.0})
            power = float(total) * 1e3
            if cell.startswith(("SDF", "DFF")):
                entry["flops"] += 1
                entry["flop_mw"] += power
                if not gated.get(instance.replace("\\", ""), False):
                    entry["ungated"] += 1
                    entry["ungated_mw"] += power
            else:
                entry["other_mw"] += power
        for module, entry in sorted(modules.items(), key=lambda item: -(item[1]["flop_mw"] + item[1]["other_mw"])):
            if entry["flop_mw"] + entry["other_mw"] < 0.1:
                continue
            rows.append([level, module, str(entry["flops"]), str(entry["ungated"]), f"{entry['flop_mw']:.2f}",
                         f"{entry['ungated_mw']:.2f}", f"{entry['other_mw']:.2f}"])
    print(table(["Level", "Module", "Flip-flops", "On the ungated clock", "Flip-flop power (mW)",
                 "Of those ungated (mW)", "Other cells (mW)"], rows))


if __name__ == "__main__":
    main()
