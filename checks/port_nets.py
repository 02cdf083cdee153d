#!/usr/bin/env python3
"""Port nets of a top: the routed length and the extracted capacitance of the net from
each port's pin to its first cells, for inputs and outputs, judged against the bounds
derived in the floorplan document (Top, Port nets)."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
# port groups, as the floorplan places them, first match wins
GROUPS = (("west", r"west_"), ("east", r"east_"), ("ring", r"ring_"), ("scan", r"scan_"),
          ("clock and reset", r"(clk|rst_n)$"))


class PortNetError(Exception):
    pass


def statements(lines, start, end):
    """The statements of a DEF section, each joined into one string."""
    text = []
    for number, line in enumerate(lines[start + 1:end], start + 2):
        if text and line.strip().startswith("- "):
            raise PortNetError(f"unfinished statement before line {number}: {text[0][:60]}")
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise PortNetError(f"unfinished statement in the section at line {start + 1}: {text[0][:60]}")


def section(lines, name, path):
    begin = [index for index, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)]
    finish = [index for index, line in enumerate(lines) if re.match(rf"^END {name}\b", line)]
    if len(begin) != 1 or len(finish) != 1 or finish[0] < begin[0]:
        raise PortNetError(f"{path}: no {name} section")
    return begin[0], finish[0]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not Path(path).is_file():
        raise PortNetError(f"{path}: no such DEF")
    lines = Path(path).read_text().splitlines()
    units = [line for line in lines if line.startswith("UNITS DISTANCE MICRONS")]
    if len(units) != 1:
        raise PortNetError(f"{path}: no UNITS line")
    dbu = int(units[0].split()[3])
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", "\n".join(lines), re.M)
    if not die:
        raise PortNetError(f"{path}: no DIEAREA")

    pins = {}
    for text in statements(lines, *section(lines, "PINS", path)):
        match = re.match(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if not match:
            raise PortNetError(f"{path}: cannot read the pin statement '{text[:60]}'")
        name, net = unescape(match.group(1)), unescape(match.group(2))
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not direction or not place:
            raise PortNetError(f"{path}: pin {name} has no direction or place")
        pins[name] = {"net": net, "direction": direction.group(1), "at": (int(place.group(1)), int(place.group(2)))}

    places = {}
    for text in statements(lines, *section(lines, "COMPONENTS", path)):
        match = re.match(r"^-\s+(\S+)\s+(\S+)", text)
        if not match:
            raise PortNetError(f"{path}: cannot read the component statement '{text[:60]}'")
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        places[unescape(match.group(1))] = (match.group(2), (int(place.group(1)), int(place.group(2))) if place else None)

    wanted = {pin["net"] for pin in pins.values()}
    nets = {}
    for text in statements(lines, *section(lines, "NETS", path)):
        match = re.match(r"^-\s+(\S+)", text)
        if not match:
            raise PortNetError(f"{path}: cannot read the net statement '{text[:60]}'")
        name = unescape(match.group(1))
        if name not in wanted:
            continue
        head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", text, maxsplit=1)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        cells = sorted({unescape(inst) for inst, _ in connections if inst != "PIN"})
        length = 0
        routed = len(head) > 1
        if routed:
            for part in re.split(r"\bNEW\b|\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", head[1]):
                # RECT patches and vias add no length; a path is the points before them
                path_text = re.split(r"\bRECT\b|\bVIRTUAL\b", part)[0]
                previous = None
                for x_text, y_text in POINT.findall(path_text):
                    x = previous[0] if x_text == "*" else int(x_text)
                    y = previous[1] if y_text == "*" else int(y_text)
                    if previous is not None:
                        length += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
        nets[name] = {"cells": cells, "length": length, "routed": routed}
    return {"dbu": dbu, "die": tuple(int(value) for value in die.groups()), "pins": pins, "places": places,
            "nets": nets}


def read_spef(path, wanted):
    """Total capacitance in fF of the wanted nets."""
    if not Path(path).is_file():
        raise PortNetError(f"{path}: no such SPEF")
    names = {}
    scale = None
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                factor = {"PF": 1e3, "FF": 1.0}.get(words[2].upper())
                if factor is None:
                    raise PortNetError(f"{path}: unknown capacitance unit {words[2]}")
                scale = float(words[1]) * factor
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = unescape(words[1])
                elif words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    raise PortNetError(f"{path}: cannot read '{line.strip()}'")
                name = names.get(words[1], unescape(words[1]))
                if name in wanted:
                    caps[name] = float(words[2])
    if scale is None:
        raise PortNetError(f"{path}: no *C_UNIT line")
    return {name: value * scale for name, value in caps.items()}


def group_of(port):
    for group, pattern in GROUPS:
        if re.match(pattern, port):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--max-length", type=float, required=True, help="um of routed wire on a port net")
    parser.add_argument("--max-cap", type=float, required=True, help="fF of wire capacitance on a port net")
    parser.add_argument("--name", default="align_cluster", help="level and revision that every line names")
    parser.add_argument("--list", action="store_true", help="print every port")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        wanted = {pin["net"] for pin in design["pins"].values()}
        caps = read_spef(args.spef_file, wanted)
    except (PortNetError, OSError, ValueError) as error:
        print(f"FAIL port nets {args.name}: {error}")
        sys.exit(1)
    if not design["pins"]:
        print(f"FAIL port nets {args.name}: the DEF has no signal pins")
        sys.exit(1)

    dbu = design["dbu"]
    faults = []
    worst = defaultdict(lambda: {"length": (0.0, ""), "cap": (0.0, ""), "count": 0})
    for port, pin in sorted(design["pins"].items()):
        net = design["nets"].get(pin["net"])
        if net is None:
            faults.append(f"{port}: net {pin['net']} is not in the DEF's NETS")
            continue
        if not net["routed"]:
            faults.append(f"{port}: net {pin['net']} has no routing")
            continue
        if not net["cells"]:
            faults.append(f"{port}: net {pin['net']} reaches no cell")
            continue
        if pin["net"] not in caps:
            faults.append(f"{port}: net {pin['net']} is not in the SPEF")
            continue
        length = net["length"] / dbu
        cap = caps[pin["net"]]
        # the nearest first cell, for the listing
        reach = [abs(where[0] - pin["at"][0]) + abs(where[1] - pin["at"][1])
                 for cell in net["cells"] for where in [design["places"].get(cell, (None, None))[1]] if where]
        group = worst[(group_of(port), pin["direction"].lower())]
        group["count"] += 1
        if length > group["length"][0]:
            group["length"] = (length, port)
        if cap > group["cap"][0]:
            group["cap"] = (cap, port)
        if args.list:
            print(f"  {port} {pin['direction'].lower()} {length:.2f} um {cap:.2f} fF "
                  f"first cell {min(reach) / dbu if reach else float('nan'):.2f} um away ({' '.join(net['cells'][:3])})")
        if length > args.max_length or cap > args.max_cap:
            faults.append(f"{port}: {length:.2f} um, {cap:.2f} fF (bounds {args.max_length:g} um, {args.max_cap:g} fF)")

    for (group, direction), figures in sorted(worst.items()):
        print(f"port nets {args.name}: {group} {direction}s ({figures['count']}): longest {figures['length'][0]:.2f} um "
              f"({figures['length'][1]}), largest {figures['cap'][0]:.2f} fF ({figures['cap'][1]})")
    for fault in faults:
        print(f"  {fault}")
    ports = len(design["pins"])
    if faults:
        print(f"FAIL port nets {args.name}: {len(faults)} of {ports} ports beyond the bounds or unread")
        sys.exit(1)
    print(f"PASS port nets {args.name}: {ports} ports within {args.max_length:g} um and {args.max_cap:g} fF")


if __name__ == "__main__":
    main()
