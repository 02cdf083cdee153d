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


# log posterior of each east half
VALUE_BITS = 0x0000FFFF0000FFFF


def without_values(entries):
    return [(line, (cycle, valid, data & ~VALUE_BITS)) for line, (cycle, valid, data) in entries]


def compare(reference_path, reference, candidate_path, candidate, what):
    for position, ((line_a, entry_a), (line_b, entry_b)) in enumerate(zip(reference, candidate), 1):
        if entry_a != entry_b:
            print(f"traces differ{what} at entry {position}:")
            print(f"  {reference_path}:{line_a}: {describe(entry_a)}")
            print(f"  {candidate_path}:{line_b}: {describe(entry_b)}")
            return False

    if len(reference) != len(candidate):
        shorter, longer = (reference_path, candidate_path) if len(reference) < len(candidate) else (candidate_path, reference_path)
        extra = (candidate if len(candidate) > len(reference) else reference)[min(len(reference), len(candidate))]
        print(f"traces differ{what} in length: {len(reference)} and {len(candidate)} entries")
        print(f"  {shorter} ends, {longer}:{extra[0]}: {describe(extra[1])}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Compare two east traces, value and cycle.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--base", metavar="TRACE",
                        help="also compare with this trace in everything but the log posteriors")
    args = parser.parse_args()

    reference = read_trace(args.reference)
    candidate = read_trace(args.candidate)

    if args.base is not None:
        base = read_trace(args.base)
        if not compare(args.base, without_values(base), args.candidate, without_values(candidate),
                       " outside the log posteriors"):
            return 1
        print(f"cycles, lanes, events and positions match {args.base}: {len(base)} entries")

    if not compare(args.reference, reference, args.candidate, candidate, ""):
        return 1

    print(f"traces match: {len(reference)} entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
