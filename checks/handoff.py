import argparse
import gzip
import re
import sys
from pathlib import Path

import netlist

TOP = "align_cluster"
PARTITIONS = ("align_lane", "align_frontend")
LEVELS = (TOP,) + PARTITIONS
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SUPPLIES = ("VDD", "VSS")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_propagated_clock", "set_clock_groups", "set_timing_derate", "set_case_analysis",
    "set_driving_cell", "set_load", "set_input_transition", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "current_design",
}
SDC_OBJECTS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
               "all_inputs", "all_outputs", "all_clocks", "list"}

# The first stage of each reset synchronizer, and of the core's synchronizer of
# ring_rst_n, takes its reset port under a maximum delay and a false hold path, so the
# timer counts its D pin as unconstrained.
DECLARED_UNCONSTRAINED = re.compile(r"(u_(core|ring)_reset_sync|u_registers\.u_ring_rst_n_sync)\.stage1\S*/D")


class CheckError(Exception):
    pass


def model_name(mode, corner):
    """The func models keep the names they had before the shift models."""
    return f"{TOP}_{corner}.lib" if mode == "func" else f"{TOP}_{mode}_{corner}.lib"


def view_files(folder):
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"]
    names += [f"{TOP}_{corner}.spef" for corner in CORNERS]
    names += [model_name(mode, corner) for mode in MODES for corner in CORNERS]
    names += [f"{TOP}_{mode}.sdc" for mode in MODES]
    return [folder / name for name in names] + netlist_files(folder)


def netlist_files(folder):
    names = [f"{level}.v" for level in PARTITIONS] + [f"{level}_pg.v" for level in LEVELS]
    names += [f"{level}_{corner}.spef" for level in PARTITIONS for corner in CORNERS]
    return [folder / name for name in names]


def netlist_ports(path):
    try:
        module = netlist.read(path).get(TOP)
    except netlist.NetlistError as error:
        raise CheckError(str(error))
    if module is None:
        raise CheckError(f"{path}: no module {TOP}")
    ports = {}
    for name in module.ports:
        direction = module.directions.get(name)
        if direction is None:
            raise CheckError(f"{path}: port {name} has no direction")
        for bit in module.bits(name):
            ports[bit] = direction
    return ports, module


# LEF

def lef_pins(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO {TOP}\s*$(.*?)^END {TOP}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no macro {TOP}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"{path}: {TOP} has no size")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, block = match.groups()
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        layers = sorted(set(re.findall(r"LAYER (\w+)", block)))
        if not direction or not layers:
            raise CheckError(f"{path}: pin {name} has no direction or no shape")
        pins[name] = (direction.group(1).lower(), use.group(1) if use else "SIGNAL", layers)
    return pins, (float(size.group(1)), float(size.group(2)))


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[^\s(){}:;,"]+)
  | (?P<symbol>[(){}:;,])
""", re.VERBOSE | re.DOTALL)


def liberty_tokens(text, path):
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}: cannot read Liberty at offset {position}")
        if match.lastgroup not in ("space", "comment"):
            value = match.group()
            yield value[1:-1] if match.lastgroup == "string" else value
        position = match.end()


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty(path):
    stream = list(liberty_tokens(path.read_text(), path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise CheckError(f"{path}: Liberty ends inside a group")
        value = stream[index]
        if expected is not None and value != expected:
            raise CheckError(f"{path}: expected '{expected}', found '{value}'")
        index += 1
        return value

    def body(group):
        while index < len(stream) and stream[index] != "}":
            name = take()
            if stream[index] == ":":
                take(":")
                value = take()
                take(";")
                group.attributes[name] = value
                continue
            take("(")
            arguments = []
            while stream[index] != ")":
                token = take()
                if token != ",":
                    arguments.append(token)
            take(")")
            if index < len(stream) and stream[index] == "{":
                take("{")
                child = Group(name, arguments)
                body(child)
                take("}")
                group.groups.append(child)
            elif index < len(stream) and stream[index] == ";":
                take(";")
                group.attributes[name] = arguments
            else:
                group.attributes[name] = arguments
        if index >= len(stream):
            raise CheckError(f"{path}: Liberty ends inside {group.kind}({', '.join(group.arguments)})")

    try:
        kind = take()
        take("(")
        name = take()
        take(")")
        take("{")
        library = Group(kind, [name])
        body(library)
        take("}")
    except IndexError:
        raise CheckError(f"{path}: Liberty ends early")
    if library.kind != "library":
        raise CheckError(f"{path}: no library group")
    return library


def liberty_pins(path):
    library = liberty(path)
    cells = [cell for cell in library.children("cell") if cell.arguments == [TOP]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {TOP}")
    pins = {}
    for group in cells[0].groups:
        members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.arguments[0]] = pin
    return pins


# SPEF

def spef_ports(path):
    design = None
    names = {}
    ports = {}
    section = None
    nets = 0
    with path.open() as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*PORTS":
                section = "ports"
            elif words[0] == "*D_NET":
                nets += 1
                break
            elif section == "names" and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif section == "ports" and len(words) >= 2:
                ports[names.get(words[0], words[0]).replace("\\", "")] = words[1]
            elif words[0].startswith("*"):
                section = None
    if design is None:
        raise CheckError(f"{path}: no *DESIGN")
    if not nets:
        raise CheckError(f"{path}: no *D_NET")
    return design, ports


# cell libraries

LIBERTY_GROUP = re.compile(r"""^\s*(?:(cell|pin|bus|type)\s*\(\s*"?([^")\s]*)"?\s*\)
                              |(bus_type|bit_from|bit_to)\s*:\s*"?([^";\s]*))""", re.M | re.X)


def library_cells(paths):
    """Pins of every cell in the Liberty files, a bus as its bit names from bit_from to bit_to."""
    if not paths:
        raise CheckError("no Liberty library given, so no cell can be resolved")
    cells = {}
    for path in map(Path, paths):
        if not path.is_file():
            raise CheckError(f"{path}: no such library")
        with (gzip.open if path.suffix == ".gz" else open)(path, "rt") as file:
            text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S)
        types = {}
        kind = cell = bus = None
        found = 0
        for match in LIBERTY_GROUP.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "type":
                kind = types.setdefault(name, {})
            elif attribute in ("bit_from", "bit_to") and kind is not None:
                kind[attribute] = int(value)
            elif group == "cell":
                cell = cells.setdefault(name, {})
                kind = bus = None
                found += 1
            elif group == "bus" and cell is not None:
                bus = name
                cell[bus] = None
            elif attribute == "bus_type" and bus is not None:
                bits = types.get(value, {})
                if len(bits) != 2:
                    raise CheckError(f"{path}: bus {bus} is of type {value}, which has no bit range")
                step = 1 if bits["bit_to"] >= bits["bit_from"] else -1
                cell[bus] = [f"{bus}[{index}]" for index in range(bits["bit_from"], bits["bit_to"] + step, step)]
            elif group == "pin" and cell is not None and "[" not in name:
                cell[name] = [name]
        if not found:
            raise CheckError(f"{path}: no cell")
    for name, pins in cells.items():
        for pin, bits in pins.items():
            if bits is None:
                raise CheckError(f"library cell {name}: bus {pin} has no bus_type")
    return cells


# netlists of the levels

def read_netlist(path):
    try:
        return netlist.read(path)
    except netlist.NetlistError as error:
        raise CheckError(str(error))


def master_pins(master, modules, cells):
    """Bit names of each pin of a module or library cell, None where neither defines it."""
    if master in modules:
        module = modules[master]
        return {port: module.bits(port) for port in module.ports}
    return cells.get(master)


def check_resolved(netlists, cells):
    """Each file defines its level alone, and every instance resolves to a module or a library cell with its pins."""
    problems = []
    modules = {}
    for level, (path, defined) in netlists.items():
        if list(defined) != [level]:
            problems.append(f"{path.name}: defines {', '.join(defined)}, expected {level} alone")
        for name, module in defined.items():
            if name in modules or name in cells:
                problems.append(f"{path.name}: module {name} is defined twice or is a library cell")
            modules[name] = module
    counts = {}
    for level, (path, defined) in netlists.items():
        for module in defined.values():
            for master, name, pins in module.instances:
                counts[master] = counts.get(master, 0) + 1
                ports = master_pins(master, modules, cells)
                if ports is None:
                    problems.append(f"{path.name}: {name} is of {master}, which neither the netlists nor the libraries define")
                    continue
                for pin, bits in pins.items():
                    if pin not in ports:
                        problems.append(f"{path.name}: {name} connects {pin}, which {master} has not")
                    elif bits and len(bits) != len(ports[pin]):
                        problems.append(f"{path.name}: {name} connects {len(bits)} bits to {pin}, which has {len(ports[pin])}")
    for level in PARTITIONS:
        if not counts.get(level):
            problems.append(f"{TOP}.v: no instance of {level}")
    return problems, modules, counts


def check_signed_off(level, handoff, path):
    """A partition's hand-off netlist against the routed netlist that it was signed off with."""
    name = f"{level}.v"
    routed = read_netlist(path)
    problems = []
    if sorted(handoff) != sorted(routed):
        problems.append(f"{name}: modules {', '.join(sorted(handoff))}, {path} has {', '.join(sorted(routed))}")
    for module in sorted(set(handoff) & set(routed)):
        ours, theirs = handoff[module], routed[module]
        if (ours.ports, ours.directions, ours.ranges) != (theirs.ports, theirs.directions, theirs.ranges):
            problems.append(f"{name}: the ports of {module} differ from {path}")
        after = {instance: (master, pins) for master, instance, pins in ours.instances}
        before = {instance: (master, pins) for master, instance, pins in theirs.instances}
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        changed = sorted(instance for instance in set(after) & set(before) if after[instance] != before[instance])
        if added or removed or changed:
            first = (added + removed + changed)[0]
            problems.append(f"{name}: {len(added)} added, {len(removed)} removed and {len(changed)} changed "
                            f"instances against {path}, first {first}")
        if sorted(ours.assigns) != sorted(theirs.assigns):
            problems.append(f"{name}: the assigns of {module} differ from {path}")
    return problems


def pin_nets(module, modules, cells):
    """Net bit of each connected instance pin bit, keyed by instance and pin bit."""
    nets = {}
    for master, name, pins in module.instances:
        ports = master_pins(master, modules, cells) or {}
        for pin, bits in pins.items():
            names = ports.get(pin, [])
            if len(names) == len(bits):
                nets.update(((name, bit), net) for bit, net in zip(names, bits))
    return nets


def net_bits(module, pins):
    bits = set(pins.values())
    for name in module.ports + list(module.ranges):
        bits.update(module.bits(name))
    for target, source in module.assigns:
        bits.update((target, source))
    return bits


def aliases(module):
    """Representative of each net bit, where assigns join nets."""
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for target, source in module.assigns:
        parent[find(target)] = find(source)
    return find


# parasitics against the netlists

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def check_parasitics(path, level, module, pins, nets, find):
    """Every net, port and instance pin that a SPEF names must be in its level's netlist, on the same net."""
    ports = {bit for port in module.ports for bit in module.bits(port)}
    problems = []
    failed = set()
    names = {}
    delimiter = ":"
    design = None
    section = None
    net = None
    count = 0

    def report(text):
        if text not in failed and len(failed) < 10:
            problems.append(f"{path.name}: {text}")
        failed.add(text)

    def resolve(token):
        if token.startswith("*"):
            if token not in names:
                report(f"{token} is not in the name map")
            return names.get(token)
        return unescape(token)

    def split(token):
        if "\\" in token:
            match = re.fullmatch(rf"((?:\\.|[^\\{re.escape(delimiter)}])*)(?:{re.escape(delimiter)}(.*))?", token)
            return match.group(1), match.group(2)
        head, found, tail = token.partition(delimiter)
        return head, tail if found else None

    def node(token):
        head, tail = split(token)
        name = resolve(head)
        if name is None:
            return
        if tail is None:
            if name not in ports and name not in nets:
                report(f"node {name} is no port or net of {level}")
        elif tail.isdigit():
            if name not in nets:
                report(f"net {name} is not in {level}.v")
        elif (name, unescape(tail)) not in pins:
            report(f"pin {name}{delimiter}{unescape(tail)} is not in {level}.v")

    with path.open() as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section in ("cap", "res") and not key.startswith("*"):
                for token in words[1:-1]:
                    node(token)
            elif section == "names" and key[1:].isdigit():
                names[key] = unescape(words[1])
            elif section == "ports" and (key[1:].isdigit() or not key.startswith("*")):
                port = resolve(key)
                if port is not None and port not in ports:
                    report(f"port {port} is no port of {level}.v")
            elif key == "*D_NET":
                count += 1
                net = resolve(words[1])
                if net is not None and net not in nets:
                    report(f"net {net} is not in {level}.v")
                    net = None
                section = "net"
            elif key in ("*P", "*I") and section == "conn":
                if key == "*P":
                    port = resolve(words[1])
                    if port is not None and port not in ports:
                        report(f"port {port} is no port of {level}.v")
                    elif port is not None and net is not None and find(port) != find(net):
                        report(f"port {port} is on net {net}, the netlist joins it to {find(port)}")
                    continue
                head, tail = split(words[1])
                instance = resolve(head)
                pin = unescape(tail or "")
                if instance is None:
                    continue
                if (instance, pin) not in pins:
                    report(f"pin {instance}{delimiter}{pin} is not in {level}.v")
                elif net is not None and find(pins[(instance, pin)]) != find(net):
                    report(f"pin {instance}{delimiter}{pin} is on net {net}, the netlist has {pins[(instance, pin)]}")
            elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = {"*CONN": "conn", "*CAP": "cap"}.get(key, "res")
            elif key == "*END":
                section = net = None
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*DESIGN":
                design = unescape(line.split(None, 1)[1].strip().strip('"'))
            elif key == "*DELIMITER":
                delimiter = words[1]
            elif key == "*BUS_DELIMITER" and words[1:] != ["[]"]:
                report(f"bus delimiter {' '.join(words[1:])}, only [] is read")
            elif key in ("*R_NET", "*D_PNET", "*R_PNET"):
                report(f"{key} is not read")
                section = net = None
            else:
                section = None
    if design != level:
        report(f"design {design}, expected {level}")
    if not count:
        report("no *D_NET")
    if len(failed) > len(problems):
        problems.append(f"{path.name}: and {len(failed) - len(problems)} more")
    return problems, count


# physical netlists against the logical ones

def check_physical(level, logical, physical):
    """Supplies on the module and on every instance, physical cells kept, the logical instances alone besides."""
    name = f"{level}_pg.v"
    problems = []
    extra = [port for port in physical.ports if port not in logical.ports]
    missing = [port for port in logical.ports if port not in physical.ports]
    if missing:
        problems.append(f"{name}: lacks the ports {', '.join(missing)}")
    if sorted(extra) != sorted(SUPPLIES):
        problems.append(f"{name}: ports {', '.join(extra) or 'none'} beside the logical ones, expected {', '.join(SUPPLIES)}")
    cells = {instance: (master, pins) for master, instance, pins in logical.instances}
    kinds = {"TAPCELL": 0, "FILLER": 0, "DECAP": 0}
    kept = set()
    unsupplied = []
    differing = []
    for master, instance, pins in physical.instances:
        if any(pins.get(supply) != [supply] for supply in SUPPLIES):
            unsupplied.append(instance)
        kind = PHYSICAL.match(master)
        if kind:
            kinds[kind.group(1)] += 1
            continue
        kept.add(instance)
        signals = {pin: bits for pin, bits in pins.items() if pin not in SUPPLIES}
        if cells.get(instance) != (master, signals):
            differing.append(instance)
    absent = sorted(set(cells) - kept)
    if unsupplied:
        problems.append(f"{name}: {len(unsupplied)} of {len(physical.instances)} instances lack "
                        f"{' or '.join(SUPPLIES)} on the net of that name, first {unsupplied[0]}")
    for kind, count in kinds.items():
        if not count:
            problems.append(f"{name}: no {kind} cell")
    if differing or absent:
        problems.append(f"{name}: {len(differing)} instances not in {level}.v or connected otherwise, "
                        f"{len(absent)} of its instances missing, first {(differing + absent)[0]}")
    if sorted(physical.assigns) != sorted(logical.assigns):
        problems.append(f"{name}: the assigns differ from {level}.v")
    note = (f"{name}: {len(physical.instances)} instances, {len(kept)} of {len(cells)} logical, "
            + ", ".join(f"{count} {kind}" for kind, count in kinds.items())
            + f", {len(physical.instances) - len(unsupplied)} with both supplies")
    return problems, note


def check_netlists(folder, routed, libraries):
    files = [folder / f"{TOP}.v"] + [folder / f"{TOP}_{corner}.spef" for corner in CORNERS] + netlist_files(folder)
    problems = [f"{path}: missing or empty" for path in files if not path.is_file() or path.stat().st_size == 0]
    if problems:
        return problems, []
    notes = []
    cells = library_cells(libraries)
    netlists = {level: (folder / f"{level}.v", read_netlist(folder / f"{level}.v")) for level in LEVELS}

    # elaboration
    found, modules, counts = check_resolved(netlists, cells)
    problems += found
    cell_instances = sum(count for master, count in counts.items() if master in cells)
    notes.append(f"netlists: {len(modules)} modules, {cell_instances} instances of library cells "
                 f"({len(cells)} cells read), "
                 + ", ".join(f"{counts.get(level, 0)} of {level}" for level in PARTITIONS)
                 + (", every instance resolved" if not found else ""))

    # partitions as signed off
    for level in PARTITIONS:
        if level not in routed:
            problems.append(f"no routed netlist of {level} given")
            continue
        found = check_signed_off(level, netlists[level][1], routed[level])
        problems += found
        notes.append(f"{level}.v: " + ("the module of " if not found else "differs from ") + str(routed[level]))

    # parasitics
    for level in LEVELS:
        module = modules.get(level)
        if module is None:
            problems.append(f"{level}.v: no module {level}, so its parasitics were not read")
            continue
        pins = pin_nets(module, modules, cells)
        nets = net_bits(module, pins)
        find = aliases(module)
        for corner in CORNERS:
            found, count = check_parasitics(folder / f"{level}_{corner}.spef", level, module, pins, nets, find)
            problems += found
            notes.append(f"{level}_{corner}.spef: {count} nets" + (", every name in the netlist" if not found else ""))

    # physical netlists
    for level in LEVELS:
        physical = read_netlist(folder / f"{level}_pg.v")
        if list(physical) != [level] or level not in modules:
            problems.append(f"{level}_pg.v: defines {', '.join(physical)}, expected {level} alone")
            continue
        found, note = check_physical(level, modules[level], physical[level])
        problems += found
        notes.append(note)
    return problems, notes


# SDC

def sdc_commands(path):
    """Commands of an SDC file with continuations joined, comments left out."""
    commands = []
    pending = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            continue
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        commands.append((number, pending + stripped))
        pending = ""
    if pending:
        raise CheckError(f"{path}: ends inside a command")
    return commands


def words(text):
    """Top-level words of a command; a bracketed or braced word stays whole."""
    result = []
    depth = 0
    current = ""
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                result.append(current)
            current = ""
            continue
        current += character
    if depth != 0:
        raise CheckError(f"unbalanced brackets in '{text}'")
    if current:
        result.append(current)
    return result


def check_standalone(path):
    problems = []
    for number, command in sdc_commands(path):
        if "$" in command:
            problems.append(f"{path}:{number}: a variable is left: {command[:80]}")
        first = command.split()[0]
        if first not in SDC_COMMANDS:
            problems.append(f"{path}:{number}: '{first}' is no SDC command")
        for inner in queries(command):
            if inner not in SDC_OBJECTS:
                problems.append(f"{path}:{number}: '[{inner}' is no object query")
    return problems


def queries(command):
    """First word of every bracketed command outside braces."""
    found = []
    depth = 0
    for index, character in enumerate(command):
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "[" and depth == 0:
            found.append(command[index + 1:].split(maxsplit=1)[0].rstrip("]"))
    return found


def port_names(query, ports):
    """Port bits named by a [get_ports ...] or [all_outputs] word."""
    if query == "[all_outputs]":
        return [name for name, direction in ports.items() if direction == "output"]
    if query == "[all_inputs]":
        return [name for name, direction in ports.items() if direction == "input"]
    if not (query.startswith("[get_ports ") and query.endswith("]")):
        return []
    names = []
    for pattern in query[len("[get_ports "):-1].strip("{}").split():
        bits = [bit for bit in ports if bit == pattern or re.sub(r"\[\d+\]$", "", bit) == pattern]
        names += bits
    return names


def output_clocks(path, ports):
    clocks = {}
    for number, command in sdc_commands(path):
        parts = words(command)
        if parts[0] != "set_output_delay" or "-clock" not in parts:
            continue
        clock = parts[parts.index("-clock") + 1].strip("{}")
        clock = re.sub(r"^\[get_clocks \{?(\S+?)\}?\]$", r"\1", clock)
        for name in port_names(parts[-1], ports):
            clocks.setdefault(name, set()).add(clock)
    return clocks


def check_views(folder, routed, libraries):
    problems = []
    files = view_files(folder)
    for path in files:
        if not path.is_file():
            problems.append(f"{path}: missing")
        elif path.stat().st_size == 0:
            problems.append(f"{path}: empty")
    if problems:
        return problems, []
    notes = []

    ports, _ = netlist_ports(folder / f"{TOP}.v")
    inputs = sum(1 for direction in ports.values() if direction == "input")
    notes.append(f"netlist: {len(ports)} port bits, {inputs} in, {len(ports) - inputs} out")

    # abstract
    pins, size = lef_pins(folder / f"{TOP}.lef")
    signal = {name: pin for name, pin in pins.items() if pin[1] == "SIGNAL"}
    supply = {name: pin for name, pin in pins.items() if pin[1] in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        problems.append(f"{TOP}.lef: no pin {name}")
    for name in sorted(set(signal) - set(ports)):
        problems.append(f"{TOP}.lef: pin {name} is no port of the netlist")
    for name in sorted(set(ports) & set(signal)):
        if signal[name][0] != ports[name]:
            problems.append(f"{TOP}.lef: {name} is {signal[name][0]}, the netlist has {ports[name]}")
    uses = {pin[1] for pin in supply.values()}
    if uses != {"POWER", "GROUND"}:
        problems.append(f"{TOP}.lef: supply pins {sorted(supply)} lack a power or a ground pin")
    notes.append(f"abstract: {size[0]} x {size[1]} um, {len(signal)} signal pins, supplies "
                 + ", ".join(f"{name} on {'/'.join(pin[2])}" for name, pin in sorted(supply.items())))

    # layout
    try:
        import klayout.db
    except ImportError:
        problems.append("the KLayout Python module is missing, so the GDS was not read")
    else:
        layout = klayout.db.Layout()
        layout.read(str(folder / f"{TOP}.gds"))
        tops = layout.top_cells()
        if [cell.name for cell in tops] != [TOP]:
            problems.append(f"{TOP}.gds: top cells {[cell.name for cell in tops]}, expected {TOP} alone")
        else:
            box = tops[0].dbbox()
            if abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
                problems.append(f"{TOP}.gds: {box.width()} x {box.height()} um, the abstract has {size[0]} x {size[1]}")

    # models, each against its mode's output delays
    for mode in MODES:
        clocks = output_clocks(folder / f"{TOP}_{mode}.sdc", ports)
        for corner in CORNERS:
            name = model_name(mode, corner)
            try:
                lib = liberty_pins(folder / name)
            except CheckError as error:
                problems.append(str(error))
                continue
            for pin in sorted(set(ports) - set(lib)):
                problems.append(f"{name}: no pin {pin}")
            for pin in sorted(set(lib) - set(ports)):
                problems.append(f"{name}: pin {pin} is no port of the netlist")
            arcs = 0
            for pin, group in sorted(lib.items()):
                if pin not in ports:
                    continue
                if group.attributes.get("direction") != ports[pin]:
                    problems.append(f"{name}: {pin} is {group.attributes.get('direction')}, the netlist has {ports[pin]}")
                if ports[pin] != "output":
                    continue
                related = {timing.attributes.get("related_pin") for timing in group.children("timing")
                           if timing.attributes.get("timing_type") in ("rising_edge", "falling_edge")}
                expected = clocks.get(pin)
                if not expected:
                    problems.append(f"{name}: output {pin} has no output delay in {TOP}_{mode}.sdc")
                elif not expected <= related:
                    problems.append(f"{name}: output {pin} has no arc from {', '.join(sorted(expected - related))}")
                else:
                    arcs += 1
            notes.append(f"{name}: {len(lib)} pins, {arcs} outputs with an arc from their clock")

    # parasitics
    for corner in CORNERS:
        name = f"{TOP}_{corner}.spef"
        try:
            design, spef = spef_ports(folder / name)
        except CheckError as error:
            problems.append(str(error))
            continue
        if design != TOP:
            problems.append(f"{name}: design {design}, expected {TOP}")
        for port in sorted(set(ports) - set(spef)):
            problems.append(f"{name}: no port {port}")
        for port in sorted(set(spef) - set(ports)):
            problems.append(f"{name}: port {port} is no port of the netlist")
        for port in sorted(set(ports) & set(spef)):
            if spef[port] != {"input": "I", "output": "O"}[ports[port]]:
                problems.append(f"{name}: {port} is {spef[port]}, the netlist has {ports[port]}")
        notes.append(f"{name}: design {design}, {len(spef)} ports")

    # constraints
    for mode in MODES:
        path = folder / f"{TOP}_{mode}.sdc"
        found = check_standalone(path)
        problems += found
        notes.append(f"{path.name}: {len(sdc_commands(path))} commands, "
                     + ("stands alone" if not found else f"{len(found)} problems"))

    # netlists and the partitions' parasitics
    found, more = check_netlists(folder, routed, libraries)
    return problems + found, notes + more


# a hand-off SDC against the original, both as OpenSTA wrote them back

def delay_key(parts):
    """Port delay as (command, port, clock and flags) and its value."""
    value = None
    flags = []
    skip = False
    for index, part in enumerate(parts[1:], 1):
        if skip:
            skip = False
            continue
        if part == "-reference_pin":
            skip = True
            continue
        if part == "-clock":
            flags.append(f"-clock {parts[index + 1]}")
            skip = True
        elif part.startswith("-"):
            flags.append(part)
        elif index == len(parts) - 1:
            continue
        else:
            value = float(part)
    return (parts[0], parts[-1], " ".join(sorted(flags))), value


def written_back(prefix):
    path = Path(f"{prefix}.sdc")
    if not path.is_file():
        raise CheckError(f"{path}: missing, the timer did not write the constraints back")
    delays = {}
    others = []
    for _, command in sdc_commands(path):
        parts = words(command)
        if parts[0] in ("set_input_delay", "set_output_delay"):
            key, value = delay_key(parts)
            if key in delays:
                raise CheckError(f"{path}: {key} twice")
            delays[key] = value
        else:
            others.append(" ".join(parts))
    return delays, others


def unconstrained(prefix):
    path = Path(f"{prefix}.unconstrained")
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    text = path.read_text()
    endpoints = [line.strip() for line in text.splitlines() if line.startswith("  ")]
    announced = re.search(r"There are (\d+) unconstrained", text)
    count = int(announced.group(1)) if announced else 0
    if count != len(endpoints):
        raise CheckError(f"{path}: {count} unconstrained endpoints announced, {len(endpoints)} listed")
    return endpoints


def messages(prefix):
    path = Path(f"{prefix}.messages")
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    return [line for line in path.read_text().splitlines() if line.strip()]


def check_sdc(original, handoff):
    problems = []
    notes = []
    for prefix in (original, handoff):
        for line in messages(prefix):
            problems.append(f"{Path(prefix).name}: {line}")

    before, before_other = written_back(original)
    after, after_other = written_back(handoff)
    for key in sorted(set(before) | set(after)):
        if key not in after:
            problems.append(f"port delay missing from the hand-off: {' '.join(key)} {before[key]}")
        elif key not in before:
            problems.append(f"port delay not in the original: {' '.join(key)} {after[key]}")
        elif abs(before[key] - after[key]) > 1e-6:
            problems.append(f"port delay differs: {' '.join(key)} {before[key]} against {after[key]}")
    notes.append(f"port delays: {len(after)} in the hand-off, {len(before)} in the original")

    clocks = {re.search(r"-name (\S+)", line).group(1) for line in before_other if line.startswith("create_clock")}
    latency = [line for line in after_other if line.startswith("set_clock_latency")]
    for clock in sorted(clocks):
        for side in ("-min", "-max"):
            if not any(side in line and f"{{{clock}}}" in line for line in latency):
                problems.append(f"the hand-off gives {clock} no latency {side}")
    before_rest = sorted(line for line in before_other if not line.startswith("set_propagated_clock"))
    after_rest = sorted(line for line in after_other if not line.startswith("set_clock_latency"))
    for line in sorted(set(before_rest) - set(after_rest)):
        problems.append(f"only in the original: {line[:160]}")
    for line in sorted(set(after_rest) - set(before_rest)):
        problems.append(f"only in the hand-off: {line[:160]}")
    notes.append(f"other constraints: {len(after_rest)} in the hand-off, {len(before_rest)} in the original, "
                 f"{len(latency)} latencies for {', '.join(sorted(clocks))}")

    before_open = unconstrained(original)
    after_open = unconstrained(handoff)
    if before_open != after_open:
        problems.append(f"unconstrained endpoints differ: {len(before_open)} in the original, {len(after_open)} in the hand-off")
    for endpoint in after_open:
        if not DECLARED_UNCONSTRAINED.fullmatch(endpoint):
            problems.append(f"unconstrained endpoint {endpoint}")
    notes.append(f"unconstrained endpoints: {', '.join(after_open) or 'none'}")
    return problems, notes


def routed_netlist(text):
    level, separator, path = text.partition("=")
    if not separator or level not in PARTITIONS:
        raise argparse.ArgumentTypeError(f"'{text}' is no LEVEL=FILE with a level of {', '.join(PARTITIONS)}")
    return level, Path(path)


def main():
    parser = argparse.ArgumentParser(description="reads the hand-off views back")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("views", "netlists"):
        level = commands.add_parser(name)
        level.add_argument("folder", type=Path)
        level.add_argument("--routed", action="append", default=[], type=routed_netlist,
                           help="LEVEL=FILE, the routed netlist that a partition was signed off with")
        level.add_argument("--liberty", action="append", default=[])
    sdc = commands.add_parser("sdc")
    sdc.add_argument("original")
    sdc.add_argument("handoff")
    args = parser.parse_args()

    try:
        if args.command == "views":
            problems, notes = check_views(args.folder, dict(args.routed), args.liberty)
            label = f"handoff views {args.folder}"
        elif args.command == "netlists":
            problems, notes = check_netlists(args.folder, dict(args.routed), args.liberty)
            label = f"handoff netlists {args.folder}"
        else:
            problems, notes = check_sdc(args.original, args.handoff)
            label = f"handoff sdc {Path(args.handoff).name}"
    except CheckError as error:
        problems, notes = [str(error)], []
        label = f"handoff {args.command}"
    for note in notes:
        print(f"  {note}")
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  and {len(problems) - 40} more")
    if problems:
        print(f"FAIL {label}: {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
        return 1
    print(f"PASS {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
