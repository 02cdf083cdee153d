#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RAILS = ("VDD", "VSS")


class PlanError(Exception):
    pass


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        raise PlanError(f"{path}: no UNITS, DIEAREA or SPECIALNETS")
    scale = int(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale

    # vertical M9 stripes of each supply net
    straps = {rail: set() for rail in RAILS}
    for net in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        if name not in straps:
            continue
        for x1, y1, x2, y2 in re.findall(
                r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", net):
            if x2 in ("*", x1) and y2 not in ("*", y1):
                straps[name].add(int(x1) / scale)
    for rail in RAILS:
        if not straps[rail]:
            raise PlanError(f"{path}: no vertical M9 stripe on {rail}")
    return width, height, {rail: sorted(straps[rail]) for rail in RAILS}


def bump_rows(height, first, pitch, edge):
    rows = []
    y = first
    while y <= height + 1e-6:
        rows.append(min(max(y, edge), height - edge))
        y += pitch
    return rows


def sources(width, height, straps, pitch, phase, pad, step, edge):
    """Feed points of each rail: bumps on a square grid of the pitch, the two rails'
    grids offset by half a pitch in x and y, each bump on its rail's strap."""
    half = pitch / 2
    first_row = {"VDD": half if phase == "A" else 0.0, "VSS": pitch if phase == "A" else half}
    points = {}
    for column, rail in enumerate(RAILS):
        strap_pitch = straps[rail][1] - straps[rail][0] if len(straps[rail]) > 1 else pitch
        every = max(1, round(pitch / strap_pitch))
        columns = straps[rail][column % every::every] or straps[rail][:1]
        spots = []
        for x in columns:
            for y in bump_rows(height, first_row[rail], pitch, edge):
                if pad:
                    count = int(pad / 2 / step)
                    for index in range(-count, count + 1):
                        spots.append((x, min(max(y + index * step, edge), height - edge)))
                else:
                    spots.append((x, y))
        points[rail] = sorted(set((round(x, 3), round(y, 3)) for x, y in spots))
    return points


def configuration(text, points):
    lines = "".join(
        f"sources.{rail} = [" + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[rail]) + "]\n"
        for rail in RAILS)
    if re.search(r"^\[power\]\n", text, re.M):
        return re.sub(r"^\[power\]\n", lambda match: match.group(0) + lines, text, count=1, flags=re.M)
    return text.rstrip("\n") + "\n\n[power]\n" + lines


def drops(report):
    data = json.loads(Path(report).read_text())
    check = data.get("checks", {}).get("ir")
    if not check:
        raise PlanError(f"{report}: no ir check")
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        figure = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", item.get("text", ""))
        if match and figure:
            found[match.group(1)] = (float(figure.group(1)), float(figure.group(2)), figure.group(4))
    if set(found) != set(RAILS):
        raise PlanError(f"{report}: drop of {', '.join(sorted(set(RAILS) - set(found)))} not read")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", help="configuration to add the sources to (default: signoff/LEVEL.toml)")
    parser.add_argument("--def", dest="def_file", help="layout to take the straps from (default: the configuration's)")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--edge", type=float, default=0.8)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--plan-only", action="store_true")
    parser.add_argument("--read-only", action="store_true", help="read the reports of an earlier run")
    args = parser.parse_args()

    out = Path(args.out)
    config = Path(args.config or f"signoff/{args.level}.toml")
    try:
        text = config.read_text()
        def_file = args.def_file or tomllib.loads(text)["files"]["def"]
        width, height, straps = read_def(def_file)
    except (OSError, KeyError, tomllib.TOMLDecodeError, PlanError) as error:
        print(f"FAIL ir bumps {args.level}: {error}")
        return 1

    variants = []
    for model, pad in (("point", 0.0), ("pad", args.pad)):
        for phase in ("A", "B"):
            name = f"{model}_{phase}"
            points = sources(width, height, straps, args.pitch, phase, pad, args.step, args.edge)
            variants.append((name, points))
            print(f"{args.level} {name}: " + ", ".join(f"{rail} {len(points[rail])} points" for rail in RAILS))
    if args.plan_only:
        return 0

    def run(variant):
        name, points = variant
        out.mkdir(parents=True, exist_ok=True)
        path = out / f"{args.level}_{name}.toml"
        path.write_text(configuration(text, points))
        log = out / f"{args.level}_{name}.log"
        with open(log, "w") as stream:
            subprocess.run(["signoff", "run", str(path), "--only", "ir", "--out", str(out / f"{args.level}_{name}")],
                           stdout=stream, stderr=subprocess.STDOUT)
        return name, out / f"{args.level}_{name}" / "report.json"

    status = 0
    if args.read_only:
        results = [(name, out / f"{args.level}_{name}" / "report.json") for name, _ in variants]
    else:
        with ThreadPoolExecutor(args.jobs) as pool:
            results = list(pool.map(run, variants))
    for name, report in results:
        try:
            found = drops(report)
        except (OSError, ValueError, PlanError) as error:
            print(f"FAIL ir bumps {args.level} {name}: {error}")
            status = 1
            continue
        over = [rail for rail in RAILS if found[rail][0] > found[rail][1]]
        verdict = "FAIL" if over else "PASS"
        status |= 1 if over else 0
        print(f"{verdict} ir bumps {args.level} {name}: " + ", ".join(
            f"{rail} {found[rail][0]:.2f}% at {found[rail][2]}" for rail in RAILS) + f" (at most {found[RAILS[0]][1]}%)")
    return status


if __name__ == "__main__":
    sys.exit(main())
