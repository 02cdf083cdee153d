import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
SIDES = ("model", "flat")

# The model may be optimistic by a quarter of the 8 ps hold uncertainty, which is all
# the block leaves for the chip's clock jitter, and pessimistic by one 5% derate over
# the arc's window, the clock period or a reset's maximum delay if that is shorter.
OPTIMISM_PS = 2.0
PESSIMISM_SHARE = 0.05

NUMBER = r"-?\d+(?:\.\d+)?"
LINE = re.compile(rf"""
    clock\t(?P<clock>\S+)\t(?P<period>{NUMBER})
  | bound\t(?P<port>\S+)\t(?P<bound>{NUMBER})
  | arc\t(?P<pin>\S+)\t(?P<type>setup|hold|output_max|output_min|max_delay)\t
      (?:(?P<related>[^\s-]\S*)\t(?P<slack>{NUMBER})|-\tnone)
""", re.VERBOSE)


class CheckError(Exception):
    pass


class Misses:
    """Known misses: the mode, a port pattern (* alone is a wildcard), an arc type, the largest
    error in ps and the reason. A line without the mode is a func miss."""

    def __init__(self, path):
        self.path = path
        self.entries = []
        if path is None:
            return
        if not path.is_file():
            raise CheckError(f"{path}: missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) == 4:
                fields.insert(0, "func")
            if len(fields) != 5 or fields[0] not in MODES or not re.fullmatch(NUMBER, fields[3]) \
                    or not fields[4].strip():
                raise CheckError(f"{path}:{number}: expected the mode ({' or '.join(MODES)}, func if left out), "
                                 f"port, type, largest error in ps and reason, separated by tabs: '{line}'")
            self.entries.append({"mode": fields[0], "port": fields[1], "type": fields[2], "largest": float(fields[3]),
                                 "reason": fields[4].strip(), "used": 0})

    def take(self, mode, port, kind, difference):
        """True where a listed miss covers the error, which then counts as used."""
        for entry in self.entries:
            pattern = ".*".join(re.escape(part) for part in entry["port"].split("*"))
            if entry["mode"] == mode and entry["type"] == kind and re.fullmatch(pattern, port):
                if abs(difference) <= entry["largest"]:
                    entry["used"] += 1
                    return True
                return False
        return False


class Table:
    def __init__(self, path):
        self.path = path
        self.periods = {}
        self.bounds = {}
        self.arcs = {}
        if not path.is_file():
            raise CheckError(f"{path}: missing")
        lines = path.read_text().splitlines()
        if not lines:
            raise CheckError(f"{path}: empty")
        for number, line in enumerate(lines, 1):
            match = LINE.fullmatch(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
            if match["clock"]:
                self.periods[match["clock"]] = float(match["period"])
            elif match["port"]:
                self.bounds[match["port"]] = float(match["bound"])
            else:
                key = (match["pin"], match["type"])
                if key in self.arcs:
                    raise CheckError(f"{path}:{number}: {key[0]} {key[1]} given twice")
                self.arcs[key] = (match["related"], float(match["slack"])) if match["slack"] else None
        if not self.arcs:
            raise CheckError(f"{path}: no arc")


def compare(mode, corner, model, flat, misses):
    rows, problems, written = [], [], []
    view = f"{mode} {corner}"
    if model.periods != flat.periods:
        problems.append(f"{view}: clocks differ, {model.periods} in the model, {flat.periods} in flat timing")
    if model.bounds != flat.bounds:
        problems.append(f"{view}: reset bounds differ, {model.bounds} in the model, {flat.bounds} in flat timing")
    unconstrained = 0
    for key in sorted(model.arcs.keys() | flat.arcs.keys()):
        port, kind = key
        if key not in model.arcs or key not in flat.arcs:
            side = "model" if key not in model.arcs else "flat timing"
            problems.append(f"{view}: {port} {kind} missing in the {side} table")
            continue
        model_arc, flat_arc = model.arcs[key], flat.arcs[key]
        if model_arc is None and flat_arc is None:
            unconstrained += 1
            continue
        if model_arc is None or flat_arc is None:
            side = "model" if model_arc is None else "flat timing"
            problems.append(f"{view}: {port} {kind} constrained on one side only, not in {side}")
            continue
        # A reset port that feeds synchronizers in both clock domains has a model arc to
        # each, which carries the block's clock tree. With the latency ignored, the worst
        # of them can end in either domain on each side, so the clock of that unbounded row
        # is reported and not compared. Its bounded setup row, with the latency counted,
        # still must end on one clock on both sides.
        if kind == "max_delay":
            difference = model_arc[1] - flat_arc[1]
            if (port, "setup") not in model.arcs:
                problems.append(f"{view}: {port} has no setup arc with the latency counted")
            clocks = model_arc[0] if model_arc[0] == flat_arc[0] else f"{model_arc[0]} in the model, {flat_arc[0]} in flat timing"
            written.append((port, clocks, model_arc[1], flat_arc[1], difference))
            continue
        if model_arc[0] != flat_arc[0]:
            problems.append(f"{view}: {port} {kind} on {model_arc[0]} in the model, on {flat_arc[0]} in flat timing")
            continue
        clock = model_arc[0]
        difference = model_arc[1] - flat_arc[1]
        if clock not in model.periods:
            problems.append(f"{view}: {port} {kind} on clock {clock}, which has no period")
            continue
        window = min(model.periods[clock], model.bounds.get(port, model.periods[clock]))
        limit = -PESSIMISM_SHARE * window
        status = "ok"
        if difference > OPTIMISM_PS:
            status = "optimistic"
        elif difference < limit:
            status = "pessimistic"
        if status != "ok" and misses.take(mode, port, kind, difference):
            status = f"listed {status}"
        rows.append((mode, corner, port, kind, clock, window, model_arc[1], flat_arc[1], difference, limit, status))
        if status in ("optimistic", "pessimistic"):
            problems.append(f"{view}: {port} {kind} {status} by {abs(difference):.2f} ps "
                            f"(model {model_arc[1]:.2f}, flat {flat_arc[1]:.2f})")
    return rows, problems, written, unconstrained


def arc_text(row):
    mode, corner, port, kind, clock, window, model, flat, difference, limit, status = row
    return f"{port} {kind} on {clock}: model {model:.2f}, flat {flat:.2f}, difference {difference:+.2f} ps"


def main():
    parser = argparse.ArgumentParser(description="compares the model's arcs with flat timing, port bit by port bit")
    parser.add_argument("folder", type=Path,
                        help="folder with CORNER_model.tsv and CORNER_flat.tsv for func, MODE_CORNER_*.tsv for the others")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--misses", type=Path, help="known misses, each with its largest error and reason")
    args = parser.parse_args()
    label = f"model compare{' ' + args.label if args.label else ''}"

    rows, problems = [], []
    try:
        misses = Misses(args.misses)
    except CheckError as error:
        print(f"  {error}")
        print(f"FAIL {label}: the list of known misses cannot be read")
        return 1
    for mode in args.modes:
        prefix = "" if mode == "func" else f"{mode}_"
        for corner in args.corners:
            view = f"{mode} {corner}"
            try:
                model, flat = (Table(args.folder / f"{prefix}{corner}_{side}.tsv") for side in SIDES)
            except CheckError as error:
                problems.append(f"{view}: {error}")
                continue
            view_rows, view_problems, written, unconstrained = compare(mode, corner, model, flat, misses)
            rows += view_rows
            problems += view_problems
            if not view_rows:
                problems.append(f"{view}: no arc constrained on both sides")
            print(f"  {view}: {len(view_rows)} arcs compared, {unconstrained} unconstrained on both sides")
            if view_rows:
                optimistic = max(view_rows, key=lambda row: row[8])
                pessimistic = min(view_rows, key=lambda row: row[8])
                print(f"    most optimistic  {arc_text(optimistic)}")
                print(f"    most pessimistic {arc_text(pessimistic)}")
            for port, clocks, model_slack, flat_slack, difference in written:
                print(f"    {port} as written, latency ignored, on {clocks}: model {model_slack:.2f}, "
                      f"flat {flat_slack:.2f}, difference {difference:+.2f} ps, not bounded")

    args.table.parent.mkdir(parents=True, exist_ok=True)
    with args.table.open("w") as table:
        table.write("mode\tcorner\tport\ttype\tclock\twindow_ps\tmodel_ps\tflat_ps\tdifference_ps\t"
                    "pessimism_limit_ps\tstatus\n")
        for row in sorted(rows, key=lambda row: -row[8]):
            mode, corner, port, kind, clock, window, model, flat, difference, limit, status = row
            table.write(f"{mode}\t{corner}\t{port}\t{kind}\t{clock}\t{window:.1f}\t{model:.3f}\t{flat:.3f}\t"
                        f"{difference:+.3f}\t{limit:.1f}\t{status}\n")

    for entry in misses.entries:
        if entry["mode"] not in args.modes:
            print(f"  listed miss {entry['port']} {entry['type']} in {entry['mode']} mode: not checked, "
                  f"the mode was not compared")
        elif entry["used"]:
            print(f"  listed miss {entry['port']} {entry['type']} in {entry['mode']} mode: {entry['used']} arcs "
                  f"within {entry['largest']:g} ps, {entry['reason']}")
        else:
            problems.append(f"listed miss {entry['port']} {entry['type']} misses nowhere any more in "
                            f"{entry['mode']} mode: take it off {args.misses}")
    listed = sum(1 for row in rows if row[10].startswith("listed"))

    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  and {len(problems) - 40} more")
    if problems:
        print(f"FAIL {label}: {len(problems)} {'problem' if len(problems) == 1 else 'problems'}, table {args.table}")
        return 1
    print(f"PASS {label}: {len(rows) - listed} arcs of {' and '.join(args.modes)} mode within +{OPTIMISM_PS:g} ps and -{PESSIMISM_SHARE:.0%} of their "
          f"window, {listed} listed misses within their listed error, table {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
