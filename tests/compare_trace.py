#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def read_trace(path):
    entries = []
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                fail(f"{path}:{number}: expected 'cycle east_valid east_data_hex', got {line.strip()!r}")
            try:
                entry = (int(fields[0]), int(fields[1]), int(fields[2], 16))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            entries.append((number, entry))
    return entries


def describe(entry):
    cycle, valid, data = entry
    return f"cycle {cycle} east_valid {valid} east_data {data:016x}"


def main():
    parser = argparse.ArgumentParser(description="Compare two east traces, value and cycle.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    reference = read_trace(args.reference)
    candidate = read_trace(args.candidate)

    for position, ((line_a, entry_a), (line_b, entry_b)) in enumerate(zip(reference, candidate), 1):
        if entry_a != entry_b:
            print(f"traces differ at entry {position}:")
            print(f"  {args.reference}:{line_a}: {describe(entry_a)}")
            print(f"  {args.candidate}:{line_b}: {describe(entry_b)}")
            return 1

    if len(reference) != len(candidate):
        shorter, longer = (args.reference, args.candidate) if len(reference) < len(candidate) else (args.candidate, args.reference)
        extra = (candidate if len(candidate) > len(reference) else reference)[min(len(reference), len(candidate))]
        print(f"traces differ in length: {len(reference)} and {len(candidate)} entries")
        print(f"  {shorter} ends, {longer}:{extra[0]}: {describe(extra[1])}")
        return 1

    print(f"traces match: {len(reference)} entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
