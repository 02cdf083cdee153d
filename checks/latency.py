#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^LATENCY columns (\d+) results (\d+) pending (\d+) errors (\d+) shortest (\d+) "
                     r"longest (\d+) lane (-?\d+) event (-?\d+)$")
BUCKET = re.compile(r"^LATENCY cycles (\d+) results (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--limit", type=int, default=9)
    parser.add_argument("--name", help="design and revision that every line names, as align_cluster_eco")
    args = parser.parse_args()
    label = f" {args.name}" if args.name else ""
    prefix = f"{args.name}  " if args.name else ""

    faults = []
    total = 0
    longest = None
    buckets = {}
    for path in args.logs:
        name = Path(path).stem
        if not Path(path).is_file():
            faults.append(f"{name}: no log {path}")
            continue
        lines = Path(path).read_text().splitlines()
        summaries = [SUMMARY.match(line) for line in lines if line.startswith("LATENCY columns")]
        if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            faults.append(f"{name}: the testbench did not pass, see {path}")
        if len(summaries) != 1 or summaries[0] is None:
            faults.append(f"{name}: no latency summary in {path}")
            continue
        columns, results, pending, errors, shortest, worst, lane, event = map(int, summaries[0].groups())
        for line in lines:
            match = BUCKET.match(line)
            if match:
                buckets[int(match.group(1))] = buckets.get(int(match.group(1)), 0) + int(match.group(2))
        print(f"     {prefix}{name:<22} {results:5d} results, {shortest} to {worst} cycles"
              + (f", longest on lane {lane} event {event}" if results else ""))
        if results == 0:
            faults.append(f"{name}: no result reached the east pins")
        if errors or pending or results != columns:
            faults.append(f"{name}: {columns} columns, {results} results, {pending} without a result, "
                          f"{errors} matching errors")
        total += results
        if results and (longest is None or worst > longest[0]):
            longest = (worst, name, lane, event)

    if buckets:
        print(f"     {prefix}" + ", ".join(f"{cycles} cycles: {count}" for cycles, count in sorted(buckets.items())))
    if longest and longest[0] > args.limit:
        faults.append(f"{longest[0]} cycles from the column to the east pins ({longest[1]}, lane {longest[2]}, "
                      f"event {longest[3]}), limit {args.limit}")
    for text in faults:
        print(f"FAIL latency{label}: {text}")
    if faults or longest is None:
        sys.exit(1)
    print(f"PASS latency{label}: at most {longest[0]} cycles over {total} results (limit {args.limit})")


if __name__ == "__main__":
    main()
