#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^XPROP (PASS|FAIL) unknown (\d+) errors (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    args = parser.parse_args()
    path = Path(args.log)
    if not path.is_file():
        print(f"FAIL xprop: no log {path}")
        sys.exit(1)
    lines = [line for line in path.read_text().splitlines() if line.startswith("XPROP ")]
    verdicts = [VERDICT.match(line) for line in lines if VERDICT.match(line)]
    for line in lines:
        if not VERDICT.match(line):
            print(f"     {line[6:]}")
    faults = []
    if args.status:
        faults.append(f"the simulation exited with {args.status}, see {path}")
    if len(verdicts) != 1:
        faults.append(f"the testbench gave no verdict, see {path}")
    else:
        verdict, unknown, errors = verdicts[0].groups()
        if verdict != "PASS" or int(unknown) or int(errors):
            faults.append(f"{unknown} unknown control outputs, {errors} other errors")
    for text in faults:
        print(f"FAIL xprop: {text}")
    if faults:
        sys.exit(1)
    print("PASS xprop: no unknown control output after the resets")


if __name__ == "__main__":
    main()
