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
    lines += ["  integer cycle;", "", f"  {top.name} dut ("]
    lines.append(",\n".join(f"    .\\{port} (\\{port} )" for port in top.ports))
    lines += ["  );", "", "  initial begin"]
    for clock in clocks:
        lines.append(f"    \\{clock}  = 1'b0;")
    lines.append(f"    \\{scan_enable}  = 1'b1;")
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    # every other input changes at random, since the shift may depend on none of them
    for port in top.ports:
        if top.directions[port] != "input" or port in clocks or port == scan_enable:
            continue
        words = -(-top.width(port) // 32)
        value = ", ".join(["$urandom"] * words)
        lines.append(f"      \\{port}  = {{{value}}};")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      \\{clock}  = 1'b1;")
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
    plan = {"top": args.top, "cycles": cycles, "scan_in": args.scan_in, "scan_out": args.scan_out,
            "order": top.bits(args.scan_in), "chains": chains, "groups": groups}
    write_if_changed(out / "chains.json", json.dumps(plan, indent=1) + "\n")
    write_if_changed(out / "scan_harness.sv",
                     harness(top, args.clock, args.scan_enable, args.scan_in, args.scan_out, cycles))
    files = [cells / "cells.v", cells / "macros.v", out / "models.v"] + [Path(block) for block in args.block]
    files += [Path(args.netlist), out / "scan_harness.sv"]
    write_if_changed(out / "files.f", "".join(f"{path.resolve()}\n" for path in files))
    print(f"scan: {args.name or args.top}, {len(chains)} chains, {cycles} shift cycles")


def judge(args):
    out = Path(args.out)
    plan = json.loads((out / "chains.json").read_text())
    inputs = []
    outputs = []
    ended = False
    for line in Path(args.log).read_text().splitlines():
        words = line.split()
        if not words or words[0] != "SHIFT":
            continue
        if words[1:] == ["END"]:
            ended = True
            continue
        if len(words) != 4 or int(words[1]) != len(inputs) or not re.fullmatch(r"[01]+", words[2] + words[3]):
            fail(f"unreadable line in {args.log}: {line}")
        inputs.append(words[2])
        outputs.append(words[3])
    if not ended or len(inputs) != plan["cycles"]:
        fail(f"{args.log} holds {len(inputs)} of {plan['cycles']} cycles")

    order = plan["order"]
    if any(len(value) != len(order) for value in inputs + outputs):
        fail(f"{args.log} does not hold {len(order)} scan bits a cycle")
    label = args.name or plan["top"]
    prefix = f"{args.name}  " if args.name else ""
    faults = []
    totals = {}
    invert = str.maketrans("01", "10")
    for chain in reversed(plan["chains"]):
        column = order.index(chain["port"])
        pushed = "".join(value[column] for value in inputs)
        seen = "".join(value[column] for value in outputs)
        cycles = len(pushed)
        # after n flops the bit pushed at edge t shows at edge t + n - 1, inverted n times
        lengths = []
        for length in range(1, cycles - MARGIN // 2):
            window = pushed[:cycles - length + 1]
            if seen[length - 1:] == window:
                lengths.append((length, False))
            elif seen[length - 1:] == window.translate(invert):
                lengths.append((length, True))
        group = chain["group"]
        place = group if chain["index"] is None else f"{group} chain {chain['index']}"
        if len(lengths) != 1:
            output = plan["scan_out"] + chain["port"][len(plan["scan_in"]):]
            faults.append(f"{chain['port']} ({place}): the pattern does not reach {output}")
            print(f"     {prefix}{chain['port']:>14}  {place:<24} broken")
            continue
        length, inverted = lengths[0]
        totals[group] = totals.get(group, 0) + length
        print(f"     {prefix}{chain['port']:>14}  {place:<24} {length:5d} flops, "
              f"{'inverted' if inverted else 'as pushed'}")
        if inverted != bool(length % 2):
            faults.append(f"{chain['port']} ({place}) {'inverts' if inverted else 'does not invert'} "
                          f"over {length} flops")
        if not chain["shortest"] <= length <= chain["longest"]:
            faults.append(f"{chain['port']} ({place}) is {length} flops long, "
                          f"expected {chain['shortest']} to {chain['longest']}")
    for group, figures in plan["groups"].items():
        if group in totals and totals[group] != figures["flops"]:
            faults.append(f"{group}: chains hold {totals[group]} of {figures['flops']} scan flops")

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
    judged.add_argument("log")
    judged.add_argument("--name", help="level and revision that every line names, as align_lane_eco")
    args = parser.parse_args()
    try:
        {"cells": write_cells, "prepare": prepare, "judge": judge}[args.command](args)
    except ScanError as error:
        print(f"FAIL scan{' ' + args.name if args.name else ''}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
