import argparse
import re
import sys
from pathlib import Path

import netlist

TOP = "align_cluster"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_propagated_clock", "set_clock_groups", "set_timing_derate", "set_case_analysis",
    "set_driving_cell", "set_load", "set_input_transition", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "current_design",
}
SDC_OBJECTS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
               "all_inputs", "all_outputs", "all_clocks", "list"}

# The first stage of each reset synchronizer takes its reset port under a maximum delay
# and a false hold path, so the timer counts its D pin as unconstrained.
DECLARED_UNCONSTRAINED = re.compile(r"u_(core|ring)_reset_sync\.stage1\S*/D")


class CheckError(Exception):
    pass


def view_files(folder):
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"]
    names += [f"{TOP}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{TOP}_{mode}.sdc" for mode in MODES]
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


def check_views(folder):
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

    # models
    clocks = output_clocks(folder / f"{TOP}_func.sdc", ports)
    for corner in CORNERS:
        name = f"{TOP}_{corner}.lib"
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
                problems.append(f"{name}: output {pin} has no output delay in {TOP}_func.sdc")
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
    return problems, notes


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


def main():
    parser = argparse.ArgumentParser(description="reads the hand-off views back")
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views")
    views.add_argument("folder", type=Path)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("original")
    sdc.add_argument("handoff")
    args = parser.parse_args()

    try:
        if args.command == "views":
            problems, notes = check_views(args.folder)
            label = f"handoff views {args.folder}"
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
