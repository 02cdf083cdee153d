#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing)")
ERROR = re.compile(r"\[ERROR [A-Z]+-\d+\]")


def check_logs(folder, logs, faults):
    for name in logs:
        path = folder / name
        if not path.exists():
            faults.append(f"{name}: missing, so its messages cannot be read")
            continue
        for line in path.read_text(errors="replace").splitlines():
            if UNMATCHED.search(line):
                faults.append(f"{name}: a constraint matches nothing: {line.strip()}")
            elif ERROR.search(line):
                faults.append(f"{name}: {line.strip()}")


def read_report(folder, name, faults):
    path = folder / "reports" / name
    if not path.exists():
        faults.append(f"{name}: missing, so the check did not run")
        return None
    return path.read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder")
    parser.add_argument("--modes", default="func shift")
    args = parser.parse_args()
    folder = Path(args.folder)
    faults = []
    modes = args.modes.split()

    logs = ["1_floorplan.log", "2_pdn.log", "3_1_global.log"]
    logs += [f"3_1_check_{mode}.log" for mode in modes if mode != "func"]
    check_logs(folder, logs, faults)

    # unconstrained endpoints in every mode
    for mode in modes:
        name = "3_1_setup.rpt" if mode == "func" else f"3_1_setup_{mode}.rpt"
        text = read_report(folder, name, faults)
        if text is None:
            continue
        match = re.search(r"^unconstrained endpoints: (\d+)$", text, re.M)
        if not match:
            faults.append(f"{name}: no count of unconstrained endpoints")
        elif int(match.group(1)):
            pins = list(dict.fromkeys(re.findall(r"^unconstrained (?:input|output|endpoint) (\S+)$", text, re.M)))
            faults.append(f"{name}: {match.group(1)} unconstrained endpoints in {mode}, "
                          f"first {' '.join(pins[:5])}")

    # macros placed legally
    text = read_report(folder, "3_1_macros.rpt", faults)
    if text is not None:
        plan = (folder / "floorplan_plan.tcl").read_text()
        expected = len(re.findall(r"^  \{\S+ [\d.]+ [\d.]+ \S+\}$", plan, re.M))
        lines = [line for line in text.splitlines() if line.startswith("macro ")]
        if len(lines) != expected:
            faults.append(f"3_1_macros.rpt: {len(lines)} macros found, the floorplan has {expected} slots")
        faults += [f"3_1_macros.rpt: {line}" for line in lines if not line.endswith(" legal")]

    # every supply pin connected, each grid whole
    text = read_report(folder, "3_1_supply.rpt", faults)
    if text is not None:
        match = re.search(r"^unconnected supply pins: (\d+)$", text, re.M)
        if not match:
            faults.append("3_1_supply.rpt: no count of unconnected supply pins")
        elif int(match.group(1)):
            faults.append(f"3_1_supply.rpt: {match.group(1)} supply pins unconnected")
        for net in ("VDD", "VSS"):
            if f"grid {net}: connected" not in text:
                faults.append(f"3_1_supply.rpt: the {net} grid is not one connected net")

    for fault in faults:
        print(f"FAIL {args.level}: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {args.level}: constraints, macros and supplies after global placement")


if __name__ == "__main__":
    main()
