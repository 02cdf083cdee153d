#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

from settings import ROOT, platform_dir, read_lef, read_settings
from floorplan import block_grid, logic_area

# targets
UTILIZATION_TOLERANCE = 2.0
MAX_CHANNEL = 12.0
ASPECT_TOLERANCE = 0.02
# a memory counts as flush while it stands less than one M4 pitch off the edge,
# the most it is moved to put its pins on tracks
FLUSH = 0.048 + 1e-6
CHAIN_PACKAGE = {"align_lane": "LANE_CHAINS", "align_frontend": "FRONTEND_CHAINS",
                 "align_cluster": "TOP_CHAINS"}
ROUTING_LAYER = {"align_lane": "M5", "align_frontend": "M5", "align_cluster": "M7"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components, pins, nets and supply layers of a DEF file."""
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "dbu": 1000}
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += words
            if words[-1] == ";":
                parse_statement(design, section, statement)
                statement = []
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        master = words[2]
        where = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                where = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
        design["components"][name] = (master, where)
    elif section == "PINS":
        layer = box = where = None
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                layers.add(layer)
                box = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]),
                       int(words[index + 8])]
            elif word in ("PLACED", "FIXED"):
                where = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["pins"][name] = (layer, box, where)
        design.setdefault("pin_layers", {})[name] = layers
    elif section == "NETS":
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = members
    elif section == "SPECIALNETS":
        # wires only: a via stack shows as a segment of width 0 and its fill patches as DRCFILL
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and words[index + 2] != "0" \
                    and words[index + 5:index + 6] != ["DRCFILL"]:
                design["special_layers"].add(words[index + 1])


class Check:
    def __init__(self, level):
        self.level = level
        self.faults = []
        self.passed = []

    def expect(self, condition, topic, text):
        (self.passed if condition else self.faults).append(f"{topic}: {text}")


def pin_edge(box, die, dbu):
    x0, y0, x1, y1 = box
    return min((abs(x0 - die[0]), "west"), (abs(die[2] - x1), "east"),
               (abs(y0 - die[1]), "south"), (abs(die[3] - y1), "north"))


def placed_pin_box(pin):
    layer, box, where = pin
    x, y, _ = where
    return (x + box[0], y + box[1], x + box[2], y + box[3])


def macro_box(where, macro, dbu):
    x, y, orient, _ = where
    width = round(macro["width"] * dbu)
    height = round(macro["height"] * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def memory_pin_side(orient):
    # memory pins lie on the west edge of the macro as drawn
    return "west" if orient in ("N", "FS") else "east"


def check_macros(check, design, lefs, settings, plan_text, legal):
    dbu = design["dbu"]
    die = design["die"]
    halo = round(float(settings["MACRO_PLACE_HALO"].split()[0]) * dbu)
    slot_block = re.search(r"^set macro_slots \{\n(.*?)^\}", plan_text, re.M | re.S).group(1)
    slots = re.findall(r"^  \{(\S+) ([\d.]+) ([\d.]+) (\S+)\}$", slot_block, re.M)
    orient_names = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
    macros = {name: (master, where) for name, (master, where) in design["components"].items()
              if lefs.get(master, {}).get("class") == "BLOCK"}
    check.expect(len(macros) == len(slots), "macros", f"{len(macros)} placed for {len(slots)} slots")

    for master, x, y, orient in slots:
        found = [name for name, (m, where) in macros.items()
                 if m == master and where and abs(where[0] - float(x) * dbu) <= 1
                 and abs(where[1] - float(y) * dbu) <= 1]
        check.expect(len(found) == 1, "macros", f"{master} at {x} {y}")
        if found:
            where = macros[found[0]][1]
            check.expect(where[2] == orient_names[orient], "orientation",
                         f"{found[0]} is {where[2]}, planned {orient}")

    boxes = {name: macro_box(where, lefs[master], dbu) for name, (master, where) in macros.items()}
    core = re.search(r"set core_area \{([\d. ]+)\}", plan_text).group(1).split()
    core = [round(float(value) * dbu) for value in core]
    for name, box in boxes.items():
        master, where = macros[name]
        check.expect(where[3] in ("FIXED", "FIRM"), "macros", f"{name} is {where[3]}")
        # partitions stand on the block grid, up to one step short of an edge
        limit = (FLUSH if master.startswith("fakeram") else block_grid()) * dbu
        flush = [side for side, gap in (("west", box[0] - core[0]), ("east", core[2] - box[2]),
                                         ("south", box[1] - core[1]), ("north", core[3] - box[3]))
                 if 0 <= gap < limit]
        check.expect(bool(flush), "macros", f"{name} flush with the {'/'.join(flush) or 'no'} edge")
        if master.startswith("fakeram"):
            side = memory_pin_side(where[2])
            check.expect(side not in flush, "orientation", f"{name} pins face {side}, flush {'/'.join(flush)}")

    # no cell inside a halo, once the cells are legal
    if not legal:
        return boxes
    intruders = defaultdict(int)
    for name, (master, where) in design["components"].items():
        if name in macros or where is None or master not in lefs:
            continue
        cell = lefs[master]
        x0, y0 = where[0], where[1]
        x1, y1 = x0 + round(cell["width"] * dbu), y0 + round(cell["height"] * dbu)
        for macro, box in boxes.items():
            if x0 < box[2] + halo and box[0] - halo < x1 and y0 < box[3] + halo and box[1] - halo < y1:
                intruders[macro] += 1
    for macro in boxes:
        check.expect(intruders[macro] == 0, "keep-outs", f"{intruders[macro]} cells within the halo of {macro}")
    for box in keepouts(plan_text, dbu):
        inside = sum(1 for master, where in design["components"].values()
                     if where and master in lefs and lefs[master]["class"] != "BLOCK"
                     and box[0] <= where[0] < box[2] and box[1] <= where[1] < box[3])
        check.expect(inside == 0, "keep-outs", f"{inside} cells in the pocket at {box[0] / dbu:.1f} {box[1] / dbu:.1f}")
    return boxes


def keepouts(plan_text, dbu):
    block = re.search(r"^set keepouts \{\n(.*?)^\}", plan_text, re.M | re.S)
    boxes = re.findall(r"\{([\d. ]+)\}", block.group(1)) if block else []
    return [[round(float(value) * dbu) for value in box.split()] for box in boxes]


def check_pins(check, design, plan_text):
    dbu = design["dbu"]
    die = design["die"]
    unplaced = [name for name, pin in design["pins"].items() if pin[2] is None and not name.startswith("VDD")
                and not name.startswith("VSS")]
    check.expect(not unplaced, "pin sides", f"{len(unplaced)} pins unplaced")
    groups = re.findall(r"^  \{(west|east|north|south) ([\d.]+) ([\d.]+) \{([^}]*)\}\}$", plan_text, re.M)
    for edge, start, end, patterns in groups:
        names = [name for name in design["pins"]
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split())]
        wrong = []
        for name in names:
            box = placed_pin_box(design["pins"][name])
            _, side = pin_edge(box, die, dbu)
            along = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
            if side != edge or not float(start) * dbu - 1 <= along <= float(end) * dbu + 1:
                wrong.append(name)
        check.expect(names and not wrong, "pin sides",
                     f"{len(names)} pins of {patterns.split()[0]}... on the {edge} edge"
                     + (f", off: {' '.join(wrong[:4])}" if wrong else ""))
    for port, layer, x, y in re.findall(r"^  \{\{(\S+)\} (\S+) ([\d.]+) ([\d.]+)\}$", plan_text, re.M):
        box = placed_pin_box(design["pins"][port])
        centre = (box[1] + box[3]) / 2
        check.expect(abs(centre - float(y) * dbu) <= 0.1 * dbu, "pin sides", f"{port} in line with its partition pin")


def trace_chains(check, design, settings, expected):
    components = design["components"]
    pins_of = {}
    loads = defaultdict(list)
    port_net = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                port_net[pin] = net
            else:
                pins_of[(inst, pin)] = net
                loads[net].append((inst, pin))
    flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}

    def forward(net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst in flops and pin == "SI":
                    found.append(("flop", inst))
                elif PASS_THROUGH.match(components.get(inst, ("",))[0]):
                    out = pins_of.get((inst, "Y"))
                    if out:
                        queue.append(out)
            for port, port_side_net in port_net.items():
                if port_side_net == current and port.startswith(settings["SCAN_OUT_PORT"] + "["):
                    found.append(("port", port))
        return found

    first_bit = int(settings["SCAN_FIRST_BIT"])
    lengths = []
    covered = set()
    sync = settings["SYNC_FIRST_STAGE"]
    for chain in range(int(settings["SCAN_CHAINS"])):
        bit = first_bit + chain
        port_in = f"{settings['SCAN_IN_PORT']}[{bit}]"
        port_out = f"{settings['SCAN_OUT_PORT']}[{bit}]"
        net = port_net.get(port_in)
        length = 0
        last = None
        ended = None
        while net is not None:
            reached = forward(net)
            nexts = [name for kind, name in reached if kind == "flop"]
            ports = [name for kind, name in reached if kind == "port"]
            if ports:
                ended = ports[0]
            if len(nexts) != 1:
                break
            last = nexts[0]
            if last in covered:
                break
            covered.add(last)
            length += 1
            net = pins_of.get((last, "QN"))
        check.expect(ended == port_out, "chains", f"{port_in} reaches {ended} through {length} flops")
        check.expect(last is None or not fnmatch.fnmatchcase(last, sync), "chains",
                     f"chain {bit} ends on {last}")
        lengths.append(length)
    check.expect(len(lengths) == expected, "chains", f"{len(lengths)} chains, {expected} in the RTL")
    check.expect(covered == flops, "chains", f"{len(covered)} of {len(flops)} scan flops on a chain")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths)), "chains",
                     f"lengths {min(lengths)} to {max(lengths)}")

    # every scan enable on the scan_en port, through its buffers
    enable = settings["SCAN_ENABLE_PORT"]
    reached = set()
    queue = [port_net.get(enable)]
    while queue:
        net = queue.pop()
        if net is None or net in reached:
            continue
        reached.add(net)
        for inst, pin in loads[net]:
            if PASS_THROUGH.match(components.get(inst, ("",))[0]) and pins_of.get((inst, "Y")):
                queue.append(pins_of[(inst, "Y")])
    enables = [(inst, pin) for (inst, pin) in pins_of
               if pin == "SE" and components[inst][0].startswith(("SDFH", "ICG"))]
    loose = [inst for inst, pin in enables if pins_of[(inst, pin)] not in reached]
    check.expect(not loose, "chains",
                 f"{len(enables) - len(loose)} of {len(enables)} scan and gate enables on {enable}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--stage", default="place")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()

    settings = read_settings(args.level)
    folder = Path(args.def_file).parent
    plan_text = (folder / "floorplan_plan.tcl").read_text()
    platform = platform_dir()
    lef_files = [platform / "lef" / name for name in settings["SC_LEF"].split()]
    lef_files += sorted((platform / "lef").glob("fakeram*.lef"))
    for block in settings.get("BLOCKS", "").split():
        lef_files.append(ROOT / "build" / block / "views" / f"{block}.lef")
    lefs = read_lef(lef_files)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    check = Check(args.level)

    # settings
    check.expect(settings["CORE_UTILIZATION"] == "52", "utilization",
                 f"starting utilization set to {settings['CORE_UTILIZATION']}%")
    check.expect(settings["MAX_ROUTING_LAYER"] == ROUTING_LAYER[args.level], "routing layers",
                 f"signals up to {settings['MAX_ROUTING_LAYER']}")
    package = (ROOT / "rtl" / "common" / "align_pkg.sv").read_text()
    chains = int(re.search(CHAIN_PACKAGE[args.level] + r"\s*=\s*(\d+)", package).group(1))
    check.expect(int(settings["SCAN_CHAINS"]) == chains, "chains", f"{settings['SCAN_CHAINS']} chains set")

    boxes = check_macros(check, design, lefs, settings, plan_text, args.stage == "place")
    check_pins(check, design, plan_text)
    trace_chains(check, design, settings, chains)

    check_fences(check, design, folder / "reports" / "1_floorplan_fences.rpt")

    # layers: signal pins within the routing layers, supply only on the grid's layers
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
    top = order.index(settings["MAX_ROUTING_LAYER"])
    high = [name for name, (layer, _, _) in design["pins"].items()
            if layer in order and order.index(layer) > top and name not in ("VDD", "VSS")]
    check.expect(not high, "routing layers", f"{len(high)} signal pins above {settings['MAX_ROUTING_LAYER']}")
    supply = {layer for layer in design["special_layers"] if layer in order}
    if args.level == "align_cluster":
        check.expect({"M8", "M9"} <= supply, "routing layers", f"supply on {' '.join(sorted(supply))}")
        for block in settings["BLOCKS"].split():
            blocked = lefs[block]["obstructions"] & set(order)
            check.expect(blocked == set(order[:5]), "routing layers",
                         f"{block} blocks {' '.join(sorted(blocked))}, leaving M6 and M7 to the top")
        supply_pins = set().union(*(design["pin_layers"][name] for name in design["pins"]
                                    if name.startswith(("VDD", "VSS"))))
        check.expect(supply_pins == {"M9"}, "routing layers", f"supply pins on {' '.join(sorted(supply_pins))}")
    else:
        check.expect(supply <= {"M1", "M2", "M5"}, "routing layers", f"supply on {' '.join(sorted(supply))}")
        supply_pins = set().union(*(design["pin_layers"][name] for name in design["pins"]
                                    if name.startswith(("VDD", "VSS"))))
        check.expect(supply_pins == {"M5"}, "routing layers", f"supply pins on {' '.join(sorted(supply_pins))}")

    # utilization and outline
    die = design["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    if args.level == "align_cluster":
        check.expect(abs(width / height - 2) <= 2 * ASPECT_TOLERANCE, "utilization",
                     f"outline {width:.1f} x {height:.1f} um, 2:1 within {ASPECT_TOLERANCE:.0%}")
        check_channels(check, boxes, design, dbu, settings, plan_text)
    else:
        halo = float(settings["MACRO_PLACE_HALO"].split()[0])
        area, _, _ = logic_area(ROOT / "build" / args.level / "synth" / "synth.v", settings["DESIGN_NAME"], lefs)
        macro_area = 0.0
        for name, box in boxes.items():
            macro_area += ((box[2] - box[0]) / dbu + halo) * ((box[3] - box[1]) / dbu + halo)
        for box in keepouts(plan_text, dbu):
            macro_area += (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu
        margin = 2 * 0.54
        free = (width - margin) * (height - margin) - macro_area
        utilization = 100 * area / free
        check.expect(abs(utilization - 52) <= UTILIZATION_TOLERANCE, "utilization",
                     f"synthesized cells take {utilization:.1f}% of the free core")

    for line in check.passed if args.verbose else []:
        print(f"ok   {args.level}: {line}")
    for line in check.faults:
        print(f"FAIL {args.level}: {line}")
    if check.faults:
        sys.exit(1)
    print(f"PASS {args.level}: {len(check.passed)} floorplan and scan checks ({args.stage})")


def check_fences(check, design, report):
    """The cells of each fence, taken by name, centre inside its box after placement."""
    if not report.exists():
        return
    dbu = design["dbu"]
    for line in report.read_text().splitlines():
        words = line.split()
        name, pattern = words[1], words[2].replace("\\", "").replace("[", "[[]")
        box = [float(value) * dbu for value in words[3:7]]
        places = [where for cell, (master, where) in design["components"].items()
                  if where and fnmatch.fnmatchcase(cell, pattern)]
        if not places:
            check.expect(False, "fences", f"no cell of {name} found")
            continue
        x = sum(where[0] for where in places) / len(places)
        y = sum(where[1] for where in places) / len(places)
        check.expect(box[0] <= x <= box[2] and box[1] <= y <= box[3], "fences",
                     f"{name}: {len(places)} cells centred at {x / dbu:.1f} {y / dbu:.1f}")


def check_channels(check, boxes, design, dbu, settings, plan_text):
    names = sorted(boxes)
    die = design["die"]

    def between(a, b, axis):
        low, high = (2, 0) if a[axis] < b[axis] else (0, 2)
        for box in boxes.values():
            if box in (a, b):
                continue
            if axis == 0 and min(a[3], box[3]) > max(a[1], box[1]) and a[2] <= box[0] < b[0]:
                return True
            if axis == 1 and min(a[2], box[2]) > max(a[0], box[0]) and a[3] <= box[1] < b[1]:
                return True
        return False

    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = sorted((boxes[first], boxes[second]))
            if min(a[3], b[3]) > max(a[1], b[1]) and not between(a, b, 0):
                gap = b[0] - a[2]
            elif min(a[2], b[2]) > max(a[0], b[0]):
                a, b = sorted((a, b), key=lambda box: box[1])
                if between(a, b, 1):
                    continue
                gap = b[1] - a[3]
            else:
                continue
            check.expect(gap / dbu <= MAX_CHANNEL, "keep-outs",
                         f"channel between {first} and {second} is {gap / dbu:.2f} um")
    # the front end takes the west side at full height, one west strip of rows from
    # the core's west edge: the strip holds the west ports' buffers beside their pins
    frontend = [box for name, box in boxes.items() if "frontend" in name]
    if frontend:
        box = frontend[0]
        core = [round(float(value) * dbu) for value in
                re.search(r"set core_area \{([\d. ]+)\}", plan_text).group(1).split()]
        strip = round(float(settings["WEST_STRIP"]) * dbu)
        halo = round(float(settings["MACRO_PLACE_HALO"].split()[0]) * dbu)
        check.expect(abs(box[0] - core[0] - strip) <= 1 and strip > halo
                     and box[3] - box[1] >= 0.95 * (die[3] - die[1]), "keep-outs",
                     f"front end {(box[0] - core[0]) / dbu:.2f} um east of the core's west edge "
                     f"(west strip {strip / dbu:.2f} um, halo {halo / dbu:.2f} um), full height")


if __name__ == "__main__":
    main()
