#!/usr/bin/env python3
import argparse
import re
import sys

import layout
import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("synth_netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--highest", type=float, default=52.0)
    parser.add_argument("--lowest", type=float, default=50.0)
    parser.add_argument("--plan", help="floorplan plan whose keep-outs leave the free core")
    parser.add_argument("--name", help="level and revision that every line names, as align_lane_eco")
    args = parser.parse_args()
    label = args.name or args.level

    try:
        lefs = layout.read_lef(args.lef)
        design = layout.read_def(args.def_file)
        modules = netlist.read(args.synth_netlist)
        left, bottom, right, top = layout.core(design)
    except (layout.LayoutError, netlist.NetlistError) as error:
        print(f"FAIL utilization {label}: {error}")
        sys.exit(1)
    if args.level not in modules:
        print(f"FAIL utilization {label}: {args.synth_netlist} has no module {args.level}")
        sys.exit(1)
    dbu = design["dbu"]

    # synthesized standard cells, memories left out
    cell_area = 0.0
    cells = 0
    for master, name, _ in modules[args.level].instances:
        cell = lefs.get(master)
        if cell is None:
            print(f"FAIL utilization {label}: no LEF for {master} ({name})")
            sys.exit(1)
        if cell["class"] == "CORE":
            cell_area += cell["size"][0] * cell["size"][1]
            cells += 1

    # memories with one halo in each direction
    memory_area = 0.0
    memories = 0
    for name, (master, where) in design["components"].items():
        cell = lefs.get(master)
        if cell is None:
            print(f"FAIL utilization {label}: no LEF for {master} ({name})")
            sys.exit(1)
        if cell["class"] == "BLOCK":
            if where is None:
                print(f"FAIL utilization {label}: memory {name} is not placed")
                sys.exit(1)
            width, height = cell["size"]
            memory_area += (width + args.halo) * (height + args.halo)
            memories += 1

    # keep-outs: core areas without rows that serve routing alone
    keepout_area = 0.0
    if args.plan:
        try:
            text = open(args.plan).read()
        except OSError as error:
            print(f"FAIL utilization {label}: {error}")
            sys.exit(1)
        block = re.search(r"^set keepouts \{\n(.*?)^\}", text, re.M | re.S)
        if block is None:
            print(f"FAIL utilization {label}: {args.plan} has no keep-out list")
            sys.exit(1)
        for box in re.findall(r"\{([\d. ]+)\}", block.group(1)):
            x0, y0, x1, y1 = (float(value) for value in box.split())
            keepout_area += (x1 - x0) * (y1 - y0)

    core_area = (right - left) * (top - bottom) / dbu ** 2
    free = core_area - memory_area - keepout_area
    utilization = 100 * cell_area / free
    print(f"     {label}: {cells} cells of {cell_area:.1f} um2, core {(right - left) / dbu:.3f} x "
          f"{(top - bottom) / dbu:.3f} um, {memories} memories with halos {memory_area:.1f} um2, "
          f"keep-outs {keepout_area:.1f} um2")
    verdict = "PASS" if args.lowest <= utilization <= args.highest else "FAIL"
    print(f"{verdict} utilization {label}: {utilization:.1f}% of the free core "
          f"({free:.1f} um2), limits {args.lowest:g}% to {args.highest:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
