#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import signal
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

RAILS = ("VDD", "VSS")
LAYER = "M9"
FRONT_END = ("u_frontend", "align_frontend")

# lengths in nm from here on
PITCH = 50000
OFFSET = {"VDD": 0, "VSS": 25000}
X_STEP = 50
Y_STEP = 2500
EDGE = 800

KINDS = {"grid": "grid", "far_vdd": "farthest-VDD", "far_vss": "farthest-VSS"}


class PlanError(Exception):
    pass


def um(value):
    return f"{value / 1000:.3f}"


# layout

def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    nets = re.search(r"^\s*SPECIALNETS \d+ ;(.*?)^\s*END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not nets:
        raise PlanError(f"{path}: no UNITS, DIEAREA or SPECIALNETS")
    scale = int(units.group(1))

    def nm(value):
        return round(int(value) * 1000 / scale)

    layout = {"die": tuple(nm(value) for value in die.groups()), "straps": {rail: {} for rail in RAILS}}

    # vertical M9 stripes, with their width and the spans they cover
    route = re.compile(
        rf"(?:ROUTED|NEW)\s+{LAYER}\s+(\d+)((?:\s+\+\s+[A-Z]+\s+\w+)*)"
        r"\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)")
    for net in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        if name not in RAILS:
            continue
        for width, options, x1, y1, x2, y2 in route.findall(net):
            if "SHAPE STRIPE" not in " ".join(options.split()):
                continue
            if x2 not in ("*", x1) or y2 in ("*", y1):
                continue
            strap = layout["straps"][name].setdefault(nm(x1), {"width": 0, "spans": []})
            strap["width"] = max(strap["width"], nm(width))
            strap["spans"].append(tuple(sorted((nm(y1), nm(y2)))))
    for rail in RAILS:
        if not layout["straps"][rail]:
            raise PlanError(f"{path}: no vertical {LAYER} stripe on {rail}")

    instance, cell = FRONT_END
    components = re.search(r"^\s*COMPONENTS \d+ ;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    entry = components and re.search(rf"^\s*-\s+{re.escape(instance)}\s+(\S+)(.*?);", components.group(1), re.M | re.S)
    if not entry:
        raise PlanError(f"{path}: no component {instance}")
    place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\b", entry.group(2))
    if entry.group(1) != cell or not place:
        raise PlanError(f"{path}: {instance} is not a placed {cell}")
    layout["front_end"] = (nm(place.group(1)), nm(place.group(2)), place.group(3))
    return layout


def read_size(path, cell):
    text = Path(path).read_text()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(cell)}\s*$(.*?)^\s*END\s+{re.escape(cell)}\s*$", text, re.M | re.S)
    size = macro and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        raise PlanError(f"{path}: no SIZE of macro {cell}")
    return round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)


def supply_node(layout, size):
    x, y, orientation = layout["front_end"]
    width, height = size if orientation in ("N", "S", "FN", "FS") else size[::-1]
    return x + width / 2, y + height / 2


# bumps

def bump_lines(low, high, start):
    first = low + (start - low) % PITCH
    return list(range(first, high + 1, PITCH))


def landing(straps, x):
    return min(straps, key=lambda centre: (abs(x - centre), centre))


def columns(layout, rail, px):
    x0, _, x1, _ = layout["die"]
    return bump_lines(x0, x1, x0 + px + OFFSET[rail])


def rows(layout, rail, py):
    _, y0, _, y1 = layout["die"]
    return bump_lines(y0, y1, y0 + py + OFFSET[rail])


def assignment(layout, px):
    return tuple(
        tuple(sorted({landing(layout["straps"][rail], x) for x in columns(layout, rail, px)}))
        for rail in RAILS)


def x_phases(layout):
    # runs of equal landing over the scan; the last run joins the first across px = 0
    runs = []
    for px in range(0, PITCH, X_STEP):
        key = assignment(layout, px)
        if runs and runs[-1][0] == key:
            runs[-1][2] = px
        else:
            runs.append([key, px, px])
    if len(runs) > 1 and runs[0][0] == runs[-1][0]:
        key, start, _ = runs.pop()
        runs[0][1] = start - PITCH

    # one phase a distinct landing, at the scan point nearest the middle of its longest run
    best = {}
    for key, start, end in runs:
        if key not in best or end - start > best[key][1] - best[key][0]:
            best[key] = (start, end)
    return sorted((start + (end - start) // (2 * X_STEP) * X_STEP) % PITCH for start, end in best.values())


def sources(layout, px, py):
    _, y0, _, y1 = layout["die"]
    points, bumps = {}, {}
    for rail in RAILS:
        straps = layout["straps"][rail]
        spots = set()
        bumps[rail] = 0
        for x in columns(layout, rail, px):
            centre = landing(straps, x)
            for y in rows(layout, rail, py):
                spot = min(max(y, y0 + EDGE), y1 - EDGE)
                if not any(low <= spot <= high for low, high in straps[centre]["spans"]):
                    raise PlanError(f"{rail} bump at ({um(x)}, {um(y)}) lands off the strap at x = {um(centre)}")
                spots.add((centre, spot))
                bumps[rail] += 1
        points[rail] = sorted(spots)
    return points, bumps


def plan(level, layout, size):
    node_x, node_y = supply_node(layout, size)
    phases = [("grid", px, py) for px in x_phases(layout) for py in range(0, PITCH, Y_STEP)]
    for rail in RAILS:
        # the node at the centre of a bump cell of the rail
        centre = OFFSET[rail] + PITCH // 2
        phases.append((f"far_{rail.lower()}", round(node_x - centre) % PITCH, round(node_y - centre) % PITCH))

    planned = []
    for kind, px, py in phases:
        points, bumps = sources(layout, px, py)
        planned.append({"level": level, "kind": kind, "px": px, "py": py, "points": points, "bumps": bumps,
                        "name": f"{level}_{kind}_x{px:05d}_y{py:05d}"})
    return planned, (node_x, node_y)


# configuration

def value_end(lines, start):
    for end in range(start + 1, len(lines) + 1):
        try:
            tomllib.loads("".join(lines[start:end]))
            return end
        except tomllib.TOMLDecodeError:
            continue
    raise PlanError(f"line {start + 1}: value not closed")


def own_sources(data):
    power = data.get("power")
    found = power.get("sources") if isinstance(power, dict) else None
    return [rail for rail in RAILS if isinstance(found, dict) and rail in found]


def without_sources(data):
    data = json.loads(json.dumps(data, default=str))
    power = data.get("power", {})
    for rail in RAILS:
        power.get("sources", {}).pop(rail, None)
    if power.get("sources") == {}:
        power.pop("sources")
    if data.get("power") == {}:
        data.pop("power")
    return data


def check_includes(data, seen=()):
    names = data.get("include", [])
    for name in [names] if isinstance(names, str) else names:
        if name in seen:
            continue
        try:
            included = tomllib.loads(Path(name).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise PlanError(f"include {name}: {error}")
        if own_sources(included):
            raise PlanError(f"include {name} gives sources of {', '.join(own_sources(included))}, which can't be replaced")
        check_includes(included, (*seen, name))


def configuration(text, points):
    try:
        original = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise PlanError(f"configuration can't be read: {error}")
    check_includes(original)

    # drop the own sources of both rails from the [power] table, keep every other line
    lines = text.splitlines(keepends=True)
    if lines and not lines[-1].endswith("\n"):
        lines[-1] += "\n"
    header = next((index for index, line in enumerate(lines)
                   if re.match(r"\s*\[\s*power\s*\]\s*(#.*)?$", line)), None)
    kept = lines
    if header is not None:
        kept = lines[:header + 1]
        index = header + 1
        while index < len(lines):
            line = lines[index]
            if re.match(r"\s*\[", line):
                kept += lines[index:]
                break
            if re.match(r"\s*[\w.\"' -]+=", line):
                end = value_end(lines, index)
                if not re.match(r"\s*sources\s*\.\s*(VDD|VSS)\s*=", line):
                    kept += lines[index:end]
                index = end
                continue
            kept.append(line)
            index += 1
    try:
        left = tomllib.loads("".join(kept))
    except tomllib.TOMLDecodeError as error:
        raise PlanError(f"configuration without its own sources can't be read: {error}")
    if own_sources(left):
        raise PlanError(f"sources of {', '.join(own_sources(left))} given in a form that can't be replaced")
    if header is None and "power" in original:
        raise PlanError("power given in a form that can't be replaced (no [power] table)")

    generated = "".join(
        f"sources.{rail} = [" + ", ".join(f'["{LAYER}", {um(x)}, {um(y)}]' for x, y in points[rail]) + "]\n"
        for rail in RAILS)
    if header is None:
        return "".join(kept).rstrip("\n") + "\n\n[power]\n" + generated
    return "".join(kept[:header + 1]) + generated + "".join(kept[header + 1:])


def verify(text, points, original):
    try:
        data = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise PlanError(f"written configuration can't be read: {error}")
    for rail in RAILS:
        expected = [[LAYER, x / 1000, y / 1000] for x, y in points[rail]]
        if data.get("power", {}).get("sources", {}).get(rail) != expected:
            raise PlanError(f"written configuration does not hold exactly the {len(expected)} points of {rail}")
    if without_sources(data) != without_sources(tomllib.loads(original)):
        raise PlanError("written configuration changes more than the sources")


# runs

def run_phase(job):
    config, folder, log, timeout, keep = job
    with open(log, "w") as stream:
        process = subprocess.Popen(["signoff", "run", config, "--only", "ir", "--out", folder],
                                   stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        # the run has its own session, so stop its whole group on a time-out or an interrupt
        try:
            code = process.wait(timeout=timeout)
            # a run folder holds about 140 MB, so only its report stays
            if not keep:
                for entry in Path(folder).iterdir():
                    if entry.name != "report.json":
                        shutil.rmtree(entry) if entry.is_dir() else entry.unlink()
            return code
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"timed out after {timeout} s"
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise


def drops(report, phase):
    if not report.is_file():
        raise PlanError(f"no report {report}")
    data = json.loads(report.read_text())
    check = data.get("checks", {}).get("ir")
    if not check:
        raise PlanError(f"{report}: no ir check")
    found = {}
    for item in check.get("items", []):
        name = re.match(r"drop/(\w+)$", item.get("name", ""))
        figure = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", item.get("text", ""))
        if name and figure:
            found[name.group(1)] = (float(figure.group(1)), float(figure.group(2)), figure.group(4))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise PlanError(f"{report}: drop of {', '.join(missing)} not read")

    # the run must have fed each rail at exactly the planned points
    used = dict(re.findall(r"(\w+) at the (\d+) points of power\.sources", " ".join(check.get("notes", []))))
    for rail in RAILS:
        if used.get(rail) != str(len(phase["points"][rail])):
            raise PlanError(f"{report}: {rail} source points in the run {used.get(rail, 'not given')}, "
                            f"planned {len(phase['points'][rail])}")
    return found, check.get("status")


def label(phase):
    return f"{phase['level']} x{um(phase['px'])} y{um(phase['py'])} {KINDS[phase['kind']]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", help="configuration of a single level (default: signoff/LEVEL.toml)")
    parser.add_argument("--def", dest="def_file", help="layout of a single level (default: the configuration's)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a run may take")
    parser.add_argument("--limit", type=int, help="run or read only the first N phases")
    parser.add_argument("--plan-only", action="store_true", help="print the phases and write the configurations")
    parser.add_argument("--read-only", action="store_true", help="read the reports of an earlier run")
    parser.add_argument("--keep-runs", action="store_true", help="keep each run's whole folder, not only its report")
    parser.add_argument("--resume", action="store_true", help="run only the phases without a readable report")
    args = parser.parse_args()
    if (args.config or args.def_file) and len(args.levels) > 1:
        parser.error("--config and --def take a single level")
    out = Path(args.out)
    started = time.monotonic()

    # plan every level before running any
    phases, texts, failed = [], {}, False
    for level in args.levels:
        config = Path(args.config or f"signoff/{level}.toml")
        try:
            text = config.read_text()
            data = tomllib.loads(text)
            layout = read_def(args.def_file or data["files"]["def"])
            macro = next((entry for entry in data.get("macro", []) if entry.get("name") == FRONT_END[1]), None)
            if not macro or "lef" not in macro:
                raise PlanError(f"{config}: no [[macro]] {FRONT_END[1]} with a lef")
            planned, node = plan(level, layout, read_size(macro["lef"], FRONT_END[1]))
            for phase in planned:
                phase["config"] = configuration(text, phase["points"])
                verify(phase["config"], phase["points"], text)
        except (OSError, KeyError, tomllib.TOMLDecodeError, PlanError) as error:
            print(f"FAIL ir bumps {level}: {error}")
            failed = True
            continue
        texts[level] = text

        x0, y0, x1, y1 = layout["die"]
        straps = {rail: ", ".join(f"{um(centre)} ({um(strap['width'])})"
                                  for centre, strap in sorted(layout["straps"][rail].items())) for rail in RAILS}
        grid = sum(phase["kind"] == "grid" for phase in planned)
        print(f"{level}: die {um(x1 - x0)} x {um(y1 - y0)} um, {LAYER} straps (centre and width in um) "
              f"VDD {straps['VDD']}; VSS {straps['VSS']}; front end's supply node at ({um(node[0])}, {um(node[1])})")
        print(f"{level}: {len(planned)} phases ({grid // (PITCH // Y_STEP)} x phases by {PITCH // Y_STEP} y phases, "
              f"and {len(planned) - grid} farthest from the bumps)")
        phases += planned
    if failed:
        return 1

    total = len(phases)
    if args.limit is not None:
        phases = phases[:args.limit]
        print(f"only the first {len(phases)} of {total} phases (--limit)")

    if args.plan_only or not args.read_only:
        out.mkdir(parents=True, exist_ok=True)
        for phase in phases:
            path = out / f"{phase['name']}.toml"
            path.write_text(phase["config"])
            try:
                verify(path.read_text(), phase["points"], texts[phase["level"]])
            except PlanError as error:
                print(f"FAIL ir bumps {label(phase)}: {path}: {error}")
                return 1
    if args.plan_only:
        for phase in phases:
            print(f"{label(phase)}: " + ", ".join(
                f"{rail} {phase['bumps'][rail]} bumps on {len({x for x, _ in phase['points'][rail]})} straps, "
                f"{len(phase['points'][rail])} points" for rail in RAILS))
        print(f"plan of {len(phases)} phases written to {out}, nothing run")
        return 0

    # one pool over the phases of every level
    codes = [None] * len(phases)
    if not args.read_only:
        print(f"running {len(phases)} phases, {args.jobs} at a time")
        jobs = [(str(out / f"{phase['name']}.toml"), str(out / phase["name"]), str(out / f"{phase['name']}.log"),
                 args.timeout, args.keep_runs) for phase in phases]
        # an interrupted sweep goes on from the phases whose report can be read
        todo = list(range(len(phases)))
        if args.resume:
            for index, phase in enumerate(phases):
                try:
                    drops(out / phase["name"] / "report.json", phase)
                    codes[index] = 0
                except (OSError, ValueError, PlanError):
                    continue
            todo = [index for index in todo if codes[index] is None]
            print(f"{len(phases) - len(todo)} phases read from an earlier run")
        with ProcessPoolExecutor(args.jobs) as pool:
            for index, code in zip(todo, pool.map(run_phase, [jobs[index] for index in todo])):
                codes[index] = code

    rows, status, over, unread = [], 0, 0, 0
    worst = {}
    for phase, code in zip(phases, codes):
        row = {"level": phase["level"], "px": um(phase["px"]), "py": um(phase["py"]), "kind": KINDS[phase["kind"]],
               "vdd_pct": "", "vss_pct": "", "worst_node": "", "verdict": "error"}
        rows.append(row)
        try:
            if code not in (None, 0, 1):
                raise PlanError(f"sign-off {code if isinstance(code, str) else f'exit {code}'}, "
                                f"see {out / phase['name']}.log")
            found, check_status = drops(out / phase["name"] / "report.json", phase)
        except (OSError, ValueError, PlanError) as error:
            print(f"FAIL ir bumps {label(phase)}: {error}")
            status, unread = 1, unread + 1
            continue

        rail = max(RAILS, key=lambda name: found[name][0])
        row.update(vdd_pct=f"{found['VDD'][0]:.2f}", vss_pct=f"{found['VSS'][0]:.2f}",
                   worst_node=f"{rail} at {found[rail][2]}")
        high = [name for name in RAILS if found[name][0] > found[name][1]]
        verdict = "FAIL" if high or check_status != "pass" else "PASS"
        row["verdict"] = verdict.lower()
        note = "" if high or check_status == "pass" else f", ir check {check_status}"
        print(f"{verdict} ir bumps {label(phase)}: " + ", ".join(
            f"{name} {found[name][0]:.2f}% at {found[name][2]}" for name in RAILS)
            + f" (at most {found['VDD'][1]}%){note}")
        if verdict == "FAIL":
            status, over = 1, over + (1 if high else 0)
            unread += 0 if high else 1
        if phase["level"] not in worst or found[rail][0] > worst[phase["level"]][0]:
            worst[phase["level"]] = (found[rail][0], phase, found)

    out.mkdir(parents=True, exist_ok=True)
    with open(out / "ir_bumps.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]) if rows else ["level"])
        writer.writeheader()
        writer.writerows(rows)

    for level in args.levels:
        if level not in worst:
            print(f"worst {level}: no phase read")
            continue
        _, phase, found = worst[level]
        print(f"worst {level}: x{um(phase['px'])} y{um(phase['py'])} {KINDS[phase['kind']]}, " + ", ".join(
            f"{name} {found[name][0]:.2f}% at {found[name][2]}" for name in RAILS))
    seconds = round(time.monotonic() - started)
    print(f"wall time {seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d} "
          f"({'read' if args.read_only else 'run'} of {len(phases)} phases), table {out / 'ir_bumps.csv'}")

    if status:
        print(f"FAIL ir bumps: {over} of {len(phases)} phases over the limit, {unread} failed or not read")
    elif len(phases) < total:
        print(f"PARTIAL ir bumps: {len(phases)} of {total} phases within the limit, the rest not run")
    else:
        print(f"PASS ir bumps: {len(phases)} phases of {', '.join(args.levels)} within the limit")
    return status


if __name__ == "__main__":
    sys.exit(main())
