#!/usr/bin/env python3
"""Two GDS files compared record by record, with the time stamps of the library and
structure headers (BGNLIB, BGNSTR) set to zero."""
import argparse
import hashlib
import sys
from pathlib import Path

STAMPED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


class GdsError(Exception):
    pass


def records(path):
    data = Path(path).read_bytes()
    position = 0
    found = []
    while position < len(data):
        if position + 4 > len(data):
            raise GdsError(f"{path}: record header cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise GdsError(f"{path}: record of {length} bytes at byte {position} runs past the end")
        body = data[position + 4:position + length]
        if kind in STAMPED:
            if len(body) != 24:
                raise GdsError(f"{path}: {STAMPED[kind]} at byte {position} holds {len(body)} bytes, not 24")
            body = bytes(24)
        found.append((position, data[position:position + 4] + body))
        position += length
        if kind == 0x04:
            break
    if not found or found[-1][1][2] != 0x04:
        raise GdsError(f"{path}: no ENDLIB record")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--name", default="gds")
    args = parser.parse_args()
    try:
        first, second = records(args.first), records(args.second)
    except (GdsError, OSError) as error:
        print(f"FAIL {args.name}: {error}")
        sys.exit(1)

    digests = []
    for side in (first, second):
        digest = hashlib.sha256()
        for _, record in side:
            digest.update(record)
        digests.append(digest.hexdigest())
    for index, ((position, one), (_, other)) in enumerate(zip(first, second)):
        if one != other:
            print(f"FAIL {args.name}: record {index} (byte {position} of {args.first}) differs")
            sys.exit(1)
    if len(first) != len(second):
        print(f"FAIL {args.name}: {len(first)} records against {len(second)}")
        sys.exit(1)
    stamps = sum(1 for _, record in first if record[2] in STAMPED)
    print(f"PASS {args.name}: {len(first)} records equal, {stamps} time stamps set aside, "
          f"sha256 without time stamps {digests[0][:16]}")


if __name__ == "__main__":
    main()
