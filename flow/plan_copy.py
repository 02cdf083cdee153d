#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S)
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def signal_pins(def_text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    start, end = def_text.find("\nPINS "), def_text.find("\nEND PINS")
    if not units or start < 0 or end < 0:
        sys.exit("plan_copy: no units or PINS section in the reference DEF")
    dbu = int(units.group(1))
    pins = []
    for match in PIN.finditer(def_text[start:end]):
        name, body = match.groups()
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", body):
            continue
        shape, place = SHAPE.search(body), PLACED.search(body)
        if not shape or not place:
            sys.exit(f"plan_copy: pin {name} has no single placed shape")
        layer, x0, y0, x1, y1 = shape.group(1), *map(int, shape.groups()[1:])
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in ("N", "S", "FN", "FS"):
            sys.exit(f"plan_copy: pin {name} is turned ({orient})")
        centre_x = (x + (x0 + x1) / 2) / dbu
        centre_y = (y + (y0 + y1) / 2) / dbu
        pins.append((name, layer, centre_x, centre_y, (x1 - x0) / dbu, (y1 - y0) / dbu))
    return pins


def replace_block(plan, name, lines):
    pattern = re.compile(r"^set " + name + r" \{\n.*?^\}\n", re.S | re.M)
    if not pattern.search(plan):
        sys.exit(f"plan_copy: the plan has no {name}")
    return pattern.sub(lambda _: "\n".join([f"set {name} {{", *lines, "}"]) + "\n", plan, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("reference_def")
    parser.add_argument("output")
    parser.add_argument("--region", nargs=6, action="append", default=[],
                        metavar=("NAME", "PATTERN", "X0", "Y0", "X1", "Y1"), help="a fence added to the plan's")
    parser.add_argument("--scan-quadrants", nargs=2, metavar=("X", "Y"),
                        help="centre of a cross of memories that the scan sweep goes round")
    args = parser.parse_args()

    pins = signal_pins(Path(args.reference_def).read_text())
    if not pins:
        sys.exit("plan_copy: the reference DEF has no signal pin")
    places = [f"  {{{{{name}}} {layer} {x:.4f} {y:.4f} {{{w:.4f} {h:.4f}}}}}" for name, layer, x, y, w, h in pins]
    plan = Path(args.plan).read_text()
    plan = replace_block(plan, "pin_groups", [])
    plan = replace_block(plan, "pin_places", places)
    if args.region:
        regions = re.search(r"^set regions \{\n(.*?)^\}\n", plan, re.S | re.M)
        if not regions:
            sys.exit("plan_copy: the plan has no regions")
        added = [f"  {{{name} {{{pattern}}} {{{' '.join(f'{float(v):.4f}' for v in box)}}}}}"
                 for name, pattern, *box in args.region]
        plan = replace_block(plan, "regions", regions.group(1).splitlines() + added)
    if args.scan_quadrants:
        plan += f"set scan_quadrants {{{' '.join(f'{float(v):.4f}' for v in args.scan_quadrants)}}}\n"
    Path(args.output).write_text(plan)
    print(f"plan_copy: {len(pins)} pins from {args.reference_def}")


if __name__ == "__main__":
    main()
