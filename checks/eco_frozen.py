#!/usr/bin/env python3
import argparse
import re
import sys

PLACEMENT = re.compile(r"^\s*- (\S+) (\S+)\b.*?\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


class FrozenError(Exception):
    pass


def sections(path):
    """The DEF's components and special nets, each as text lines."""
    found = {"COMPONENTS": [], "SPECIALNETS": []}
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in found:
                current = word
                continue
            if word == "END" and current and line.split()[1:2] == [current]:
                current = None
                continue
            if current:
                found[current].append(line.rstrip("\n"))
    for name, lines in found.items():
        if not lines:
            raise FrozenError(f"{path} has no {name} section")
    return found


def macros(lines, prefix):
    placed = {}
    for line in lines:
        match = PLACEMENT.match(line)
        if match and match.group(2).startswith(prefix):
            placed[match.group(1)] = (match.group(2),) + match.group(4, 5, 6)
    return placed


def supply_nets(lines):
    """Special nets by name, their routing statements joined in order."""
    nets = {}
    name = None
    for line in lines:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1)
            nets[name] = []
        elif name is not None:
            nets[name].append(" ".join(line.split()))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the database that the ECO started from")
    parser.add_argument("final", help="DEF of the ECO's layout")
    parser.add_argument("--macro-prefix", default="fakeram", help="masters that count as macros")
    parser.add_argument("--name", help="level and revision that every line names, as align_lane_eco")
    args = parser.parse_args()
    label = f" {args.name}" if args.name else ""

    try:
        start = sections(args.start)
        final = sections(args.final)
    except (FrozenError, OSError) as error:
        print(f"FAIL eco frozen{label}: {error}")
        sys.exit(1)
    faults = []

    before = macros(start["COMPONENTS"], args.macro_prefix)
    after = macros(final["COMPONENTS"], args.macro_prefix)
    if not before:
        faults.append(f"no {args.macro_prefix}* macro in {args.start}")
    for name in sorted(set(before) | set(after)):
        if before.get(name) != after.get(name):
            faults.append(f"macro {name}: {before.get(name)} became {after.get(name)}")

    nets_before = supply_nets(start["SPECIALNETS"])
    nets_after = supply_nets(final["SPECIALNETS"])
    for name in sorted(set(nets_before) | set(nets_after)):
        if name not in nets_before or name not in nets_after:
            faults.append(f"supply net {name} is in only one layout")
        elif nets_before[name] != nets_after[name]:
            changed = sum(1 for a, b in zip(nets_before[name], nets_after[name]) if a != b)
            changed += abs(len(nets_before[name]) - len(nets_after[name]))
            faults.append(f"supply net {name}: {changed} of {len(nets_before[name])} statements differ")

    for fault in faults:
        print(f"FAIL eco frozen{label}: {fault}")
    if faults:
        sys.exit(1)
    shapes = sum(len(lines) for lines in nets_after.values())
    print(f"PASS eco frozen{label}: {len(after)} macros in place, {len(nets_after)} supply nets "
          f"with {shapes} statements unchanged")


if __name__ == "__main__":
    main()
