#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
# cells of the layout alone, with no function, are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], help="partition module, not counted")
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--name", help="level and revision that every line names, as align_lane_eco")
    args = parser.parse_args()
    label = args.name or args.level

    try:
        modules = netlist.read(args.netlist)
    except netlist.NetlistError as error:
        print(f"FAIL slvt {label}: {error}")
        sys.exit(1)
    if args.level not in modules:
        print(f"FAIL slvt {label}: {args.netlist} has no module {args.level}")
        sys.exit(1)

    counts = {"R": 0, "L": 0, "SL": 0}
    left_out = 0
    for master, name, _ in modules[args.level].instances:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(2)] += 1
        elif match or MACRO.match(master) or master in args.block:
            left_out += 1
        else:
            print(f"FAIL slvt {label}: cannot place {master} ({name}) in a threshold voltage")
            sys.exit(1)

    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL slvt {label}: no standard cell in {args.netlist}")
        sys.exit(1)
    share = 100 * counts["SL"] / cells
    print(f"     {label}: {cells} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, "
          f"{left_out} physical cells, memories and partitions left out")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt {label}: {share:.1f}% SLVT (limit {args.limit:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
