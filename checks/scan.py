#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

import netlist

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_(R|L|SL)$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_(R|L|SL)$")
# cycles past the longest chain, all of which must match the pattern
MARGIN = 512

# Liberty gives the clock gate no function, so it gets this model
ICG_MODEL = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
"""


# +clocks=clk,ring_clk pulses the clocks named and holds the others low
PULSE_CHOICE = """
    pulse = '1;
    if ($value$plusargs("clocks=%s", pulsed)) begin
      pulse = '0;
      start = 0;
      for (position = 0; position <= pulsed.len(); position = position + 1) begin
        if (position == pulsed.len() || pulsed.getc(position) == ",") begin
          clock = pulsed.substr(start, position - 1);
{choices}
          else $fatal(1, "no clock '%s' to pulse", clock);
          start = position + 1;
        end
      end
    end
    pulsed = "";
{names}
    $display("SHIFT CLOCKS%s", pulsed);
"""


class ScanError(Exception):
    pass


def fail(text):
    raise ScanError(text)


# cell models from Liberty
def write_cells(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not args.liberty or not args.macro:
        fail("no Liberty files given")
    missing = [path for path in args.liberty + args.macro if not Path(path).is_file()]
    if missing:
        fail(f"no Liberty file {missing[0]}")
    script = out / "cells.ys"
    script.write_text(
        "".join(f"read_liberty -ignore_miss_func {path}\n" for path in args.liberty)
        + f"write_verilog -noattr {out / 'cells.v.new'}\n"
        + "design -reset\n"
        + "".join(f"read_liberty -lib {path}\n" for path in args.macro)
        + f"write_verilog -noattr -blackboxes {out / 'macros.v.new'}\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    (out / "yosys.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"yosys could not read the Liberty files, see {out / 'yosys.log'}")
    for name in ("cells.v", "macros.v"):
        (out / f"{name}.new").replace(out / name)
    print(f"scan: cell models in {out}" + (f" for {args.name}" if args.name else ""))


def defined_modules(path):
    return set(re.findall(r"^module\s+(\S+?)\s*\(", Path(path).read_text(), re.M))


def scan_flops(module):
    return sum(1 for master, _, _ in module.instances if SCAN_FLOP.match(master))


# where each scan_in bit leads, through buffers and inverters, and the lengths its chain may have
def chain_map(top, modules, scan_in):
    loads = {}
    pins_of = {}
    for master, name, pins in top.instances:
        for pin, bits in pins.items():
            pins_of[(name, pin)] = bits
            for index, bit in enumerate(bits):
                loads.setdefault(bit, []).append((master, name, pin, len(bits) - 1 - index))
    for target, source in top.assigns:
        loads.setdefault(source, []).append(("assign", target, None, None))

    def reach(bit):
        seen = set()
        queue = [bit]
        found = []
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for master, name, pin, index in loads.get(current, []):
                if master == "assign":
                    queue.append(name)
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append((top.name, None))
                elif master in modules and pin == scan_in:
                    found.append((name, index))
                elif PASS_THROUGH.match(master) and pin == "A":
                    queue += pins_of.get((name, "Y"), [])
        return found

    masters = {name: master for master, name, _ in top.instances}
    chains = []
    groups = {}
    for bit in top.bits(scan_in):
        found = reach(bit)
        if len(found) != 1:
            fail(f"{bit} reaches {len(found)} chain starts")
        group, index = found[0]
        module = top if group == top.name else modules[masters[group]]
        groups.setdefault(group, {"flops": scan_flops(module), "chains": 0})["chains"] += 1
        chains.append({"port": bit, "group": group, "index": index})
    for chain in chains:
        group = groups[chain["group"]]
        chain["shortest"] = group["flops"] // group["chains"]
        chain["longest"] = -(-group["flops"] // group["chains"])
    return chains, groups


def harness(top, clocks, scan_enable, scan_in, scan_out, cycles):
    lines = ["module scan_harness;", ""]
    for port in top.ports:
        msb, lsb = top.ranges.get(port, (None, None))
        width = "" if msb is None else f"[{msb}:{lsb}] "
        kind = "reg" if top.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {width}\\{port} ;")
    lines += ["  integer cycle;", f"  reg [{len(clocks) - 1}:0] pulse;", "  string pulsed;", "  string clock;",
              "  integer position;", "  integer start;", "", f"  {top.name} dut ("]
    lines.append(",\n".join(f"    .\\{port} (\\{port} )" for port in top.ports))
    lines += ["  );", "", "  initial begin"]
    for clock in clocks:
        lines.append(f"    \\{clock}  = 1'b0;")
    lines.append(f"    \\{scan_enable}  = 1'b1;")
    choices = "\n".join(f'          {"else " if index else ""}if (clock == "{clock}") pulse[{index}] = 1\'b1;'
                        for index, clock in enumerate(clocks))
    names = "\n".join(f'    if (pulse[{index}]) pulsed = {{pulsed, " {clock}"}};'
                      for index, clock in enumerate(clocks))
    lines.append(PULSE_CHOICE.format(choices=choices, names=names))
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    # every other input changes at random, since the shift may depend on none of them
    for port in top.ports:
        if top.directions[port] != "input" or port in clocks or port == scan_enable:
            continue
        words = -(-top.width(port) // 32)
        value = ", ".join(["$urandom"] * words)
        lines.append(f"      \\{port}  = {{{value}}};")
    lines.append("      #5;")
    for index, clock in enumerate(clocks):
        lines.append(f"      if (pulse[{index}]) \\{clock}  = 1'b1;")
    lines += ["      #4;", f'      $display("SHIFT %0d %b %b", cycle, \\{scan_in} , \\{scan_out} );', "      #1;"]
    for clock in clocks:
        lines.append(f"      \\{clock}  = 1'b0;")
    lines += ["    end", '    $display("SHIFT END");', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def write_if_changed(path, text):
    path = Path(path)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = Path(args.cells)
    try:
        modules = netlist.read(args.netlist)
        for block in args.block:
            modules.update(netlist.read(block))
    except netlist.NetlistError as error:
        fail(str(error))
    if args.top not in modules:
        fail(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]
    if not args.clock:
        fail("no clock given")
    for port in args.clock + [args.scan_enable, args.scan_in, args.scan_out]:
        if port not in top.directions:
            fail(f"{args.top} has no port {port}")
    if top.ranges.get(args.scan_in) != top.ranges.get(args.scan_out):
        fail(f"{args.scan_in} and {args.scan_out} have different ranges")

    # a model for every master: Liberty cells, own clock gates, empty physical cells
    library = defined_modules(cells / "cells.v")
    macros = defined_modules(cells / "macros.v")
    used = {}
    for module in modules.values():
        for master, name, pins in module.instances:
            connected = any(pins.values())
            used[master] = used.get(master, False) or connected
    models = []
    for master in sorted(used):
        if master in modules or master in library or master in macros:
            continue
        if CLOCK_GATE.match(master):
            models.append(ICG_MODEL.format(name=master))
        elif not used[master]:
            models.append(f"module {master} ();\nendmodule\n")
        else:
            fail(f"no model for {master}")
    write_if_changed(out / "models.v", "\n".join(models))

    chains, groups = chain_map(top, modules, args.scan_in)
    longest = max(chain["longest"] for chain in chains)
    cycles = longest + MARGIN
    plan = {"top": args.top, "clocks": args.clock, "cycles": cycles, "scan_in": args.scan_in,
            "scan_out": args.scan_out, "order": top.bits(args.scan_in), "chains": chains, "groups": groups}
    write_if_changed(out / "chains.json", json.dumps(plan, indent=1) + "\n")
    write_if_changed(out / "scan_harness.sv",
                     harness(top, args.clock, args.scan_enable, args.scan_in, args.scan_out, cycles))
    files = [cells / "cells.v", cells / "macros.v", out / "models.v"] + [Path(block) for block in args.block]
    files += [Path(args.netlist), out / "scan_harness.sv"]
    write_if_changed(out / "files.f", "".join(f"{path.resolve()}\n" for path in files))
    print(f"scan: {args.name or args.top}, {len(chains)} chains, {cycles} shift cycles")


def read_shift(log, plan):
    if not Path(log).is_file():
        fail(f"no shift log {log}")
    pulsed = None
    inputs = []
    outputs = []
    ended = False
    for line in Path(log).read_text(errors="replace").splitlines():
        words = line.split()
        if not words or words[0] != "SHIFT":
            continue
        if ended:
            fail(f"line after the end of {log}: {line}")
        if words[1:] == ["END"]:
            ended = True
            continue
        if words[1:2] == ["CLOCKS"]:
            names = words[2:]
            if pulsed is not None or inputs or not names or len(set(names)) != len(names) \
                    or not set(names) <= set(plan["clocks"]):
                fail(f"unreadable line in {log}: {line}")
            pulsed = names
            continue
        if pulsed is None:
            fail(f"{log} names no clocks before its first cycle")
        if len(words) != 4 or words[1] != str(len(inputs)) or not re.fullmatch(r"[01]+", words[2] + words[3]):
            fail(f"unreadable line in {log}: {line}")
        inputs.append(words[2])
        outputs.append(words[3])
    if not ended or len(inputs) != plan["cycles"]:
        fail(f"{log} holds {len(inputs)} of {plan['cycles']} cycles")
    if any(len(value) != len(plan["order"]) for value in inputs + outputs):
        fail(f"{log} does not hold {len(plan['order'])} scan bits a cycle")
    return pulsed, inputs, outputs


# after n flops the bit pushed at edge t shows at edge t + n - 1, inverted n times
def chain_shift(pushed, seen):
    invert = str.maketrans("01", "10")
    cycles = len(pushed)
    lengths = []
    for length in range(1, cycles - MARGIN // 2):
        window = pushed[:cycles - length + 1]
        if seen[length - 1:] == window:
            lengths.append((length, False))
        elif seen[length - 1:] == window.translate(invert):
            lengths.append((length, True))
    return lengths[0] if len(lengths) == 1 else None


def judge(args):
    out = Path(args.out)
    try:
        plan = json.loads((out / "chains.json").read_text())
        clocks = plan["clocks"]
    except (OSError, ValueError, KeyError, TypeError):
        fail(f"no readable chain plan {out / 'chains.json'}")
    several = len(clocks) > 1

    # one run with every clock, and one with each clock alone where there are several
    runs = {}
    for log in args.log:
        pulsed, inputs, outputs = read_shift(log, plan)
        key = frozenset(pulsed)
        if key in runs:
            fail(f"{log} and {runs[key][0]} both pulse {' and '.join(pulsed)}")
        if len(pulsed) not in (1, len(clocks)):
            fail(f"{log} pulses {' and '.join(pulsed)}, neither every clock nor one alone")
        runs[key] = (log, inputs, outputs)
    if frozenset(clocks) not in runs:
        fail(f"no shift log with {' and '.join(clocks)}")
    for clock in clocks if several else []:
        if frozenset([clock]) not in runs:
            fail(f"no shift log with {clock} alone")

    order = plan["order"]

    def shift(pulsed, chain):
        _, inputs, outputs = runs[frozenset(pulsed)]
        column = order.index(chain["port"])
        return chain_shift("".join(value[column] for value in inputs), "".join(value[column] for value in outputs))

    results = []
    for chain in reversed(plan["chains"]):
        every = shift(clocks, chain)
        alone = {clock: shift([clock], chain) for clock in clocks} if several and every else {clocks[0]: every}
        shifting = [clock for clock in clocks if alone.get(clock)]
        results.append((chain, every, alone, shifting))

    # a group on one clock is cut equally as a whole, a group on several clocks clock by clock
    group_clocks = {}
    shares = {}
    for chain, every, _, shifting in results:
        if every:
            clock = shifting[0] if len(shifting) == 1 else None
            group_clocks.setdefault(chain["group"], set()).add(clock)
            if clock:
                shares.setdefault((chain["group"], clock), []).append(every[0])

    label = args.name or plan["top"]
    prefix = f"{args.name}  " if args.name else ""
    faults = []
    totals = {}
    for chain, every, alone, shifting in results:
        group = chain["group"]
        place = group if chain["index"] is None else f"{group} chain {chain['index']}"
        if not every:
            output = plan["scan_out"] + chain["port"][len(plan["scan_in"]):]
            faults.append(f"{chain['port']} ({place}): the pattern does not reach {output}")
            print(f"     {prefix}{chain['port']:>14}  {place:<24} broken")
            continue
        length, inverted = every
        totals[group] = totals.get(group, 0) + length
        figures = f"{length:5d} flops, {'inverted' if inverted else 'as pushed'}"
        if several and len(shifting) == 1:
            figures += f", {shifting[0]}"
        elif several and shifting:
            figures += f", {' and '.join(shifting)} alone"
        elif several:
            figures += ", no clock alone"
        print(f"     {prefix}{chain['port']:>14}  {place:<24} {figures}")
        if inverted != bool(length % 2):
            faults.append(f"{chain['port']} ({place}) {'inverts' if inverted else 'does not invert'} "
                          f"over {length} flops")

        if not shifting:
            faults.append(f"{chain['port']} ({place}) crosses between clocks, as it shifts with "
                          f"{' and '.join(clocks)} together but with no clock alone")
            continue
        if len(shifting) > 1:
            faults.append(f"{chain['port']} ({place}) shifts with each of {' and '.join(shifting)} alone, "
                          f"so these clocks are joined or a run did not hold the other clocks still")
            continue
        clock = shifting[0]
        if alone[clock] != every:
            how = {False: "as pushed", True: "inverted"}
            faults.append(f"{chain['port']} ({place}) shifts {alone[clock][0]} flops {how[alone[clock][1]]} with "
                          f"{clock} alone but {length} flops {how[inverted]} with every clock")

        if group_clocks[group] == {clock}:
            shortest, longest = chain["shortest"], chain["longest"]
            expected = f"expected {shortest} to {longest}"
        else:
            lengths = shares[(group, clock)]
            shortest, longest = sum(lengths) // len(lengths), -(-sum(lengths) // len(lengths))
            expected = (f"expected {shortest} to {longest} from the {sum(lengths)} flops of its "
                        f"{len(lengths)} chains on {clock}")
        if not shortest <= length <= longest:
            faults.append(f"{chain['port']} ({place}) is {length} flops long, {expected}")
    for group, figures in plan["groups"].items():
        if group in totals and totals[group] != figures["flops"]:
            faults.append(f"{group}: chains hold {totals[group]} of {figures['flops']} scan flops")
    crossing = any(every and not shifting for _, every, _, shifting in results)
    for clock in clocks if several and not crossing else []:
        if not any(clock in shifting for _, _, _, shifting in results):
            faults.append(f"no chain shifts with {clock} alone, so {clock} drives no scan flip-flop")

    for text in faults:
        print(f"FAIL scan {label}: {text}")
    if faults:
        sys.exit(1)
    print(f"PASS scan {label}: {len(plan['chains'])} chains shift, "
          f"{sum(totals.values())} scan flops, {plan['cycles']} cycles")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--out", required=True)
    cells.add_argument("--liberty", action="append", default=[])
    cells.add_argument("--macro", action="append", default=[])
    cells.add_argument("--name", help="revision that every line names")
    prepared = commands.add_parser("prepare")
    prepared.add_argument("--top", required=True)
    prepared.add_argument("--netlist", required=True)
    prepared.add_argument("--block", action="append", default=[])
    prepared.add_argument("--cells", required=True)
    prepared.add_argument("--out", required=True)
    prepared.add_argument("--clock", action="append", default=[])
    prepared.add_argument("--scan-enable", default="scan_en")
    prepared.add_argument("--scan-in", default="scan_in")
    prepared.add_argument("--scan-out", default="scan_out")
    prepared.add_argument("--name", help="level and revision that every line names, as align_lane_eco")
    judged = commands.add_parser("judge")
    judged.add_argument("--out", required=True)
    judged.add_argument("log", nargs="+", help="shift logs, one with every clock and one with each clock alone")
    judged.add_argument("--name", help="level and revision that every line names, as align_lane_eco")
    args = parser.parse_args()
    try:
        {"cells": write_cells, "prepare": prepare, "judge": judge}[args.command](args)
    except ScanError as error:
        print(f"FAIL scan{' ' + args.name if args.name else ''}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
