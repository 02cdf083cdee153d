#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

# a sha256sum line, text or binary mode
ENTRY = re.compile(r"([0-9a-fA-F]{64}) [ *](\S+)\s*$")


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_entry(root, expected, name):
    path = root / name
    if not path.is_file():
        return f"FAIL layout sums {name}: no such file under {root}"
    found = file_sum(path)
    if found != expected.lower():
        return f"FAIL layout sums {name}: sha256 {found}, the list has {expected.lower()}"
    return f"PASS layout sums {name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list", help="lines of SHA256  PATH")
    parser.add_argument("--root", default=str(Path(__file__).resolve().parent.parent),
                        help="folder that the paths are relative to")
    args = parser.parse_args()

    try:
        lines = Path(args.list).read_text().splitlines()
    except OSError as error:
        print(f"FAIL layout sums: {error}")
        sys.exit(1)

    root = Path(args.root)
    entries = failures = 0
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        entries += 1
        match = ENTRY.match(line)
        if match:
            result = check_entry(root, *match.groups())
        else:
            result = f"FAIL layout sums {args.list}:{number}: unparsed line '{line.strip()}'"
        failures += result.startswith("FAIL")
        print(result)

    if not entries:
        print(f"FAIL layout sums: {args.list} lists no file")
        sys.exit(1)
    if failures:
        print(f"FAIL layout sums: {failures} of {entries} entries in {args.list} differ or are unread")
        sys.exit(1)
    print(f"PASS layout sums: {entries} files equal to {args.list}")


if __name__ == "__main__":
    main()
