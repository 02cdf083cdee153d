#!/usr/bin/env python3
import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

PARTITIONS = {"u_frontend": "align_frontend", "u_lane": "align_lane"}


def partition_power(signoff_dir, level):
    report = json.loads((signoff_dir / level / "report.json").read_text())
    return report["checks"]["power"]["figures"]["power_mw"]["value"] / 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration whose [power] sources feed the map")
    parser.add_argument("--signoff-dir", required=True, help="folder of the sign-off runs of the top and partitions")
    parser.add_argument("--top", default="align_cluster")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signoff_dir = Path(args.signoff_dir)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        sources = tomllib.loads(Path(args.config).read_text())["power"]["sources"]
        blocks = {prefix: partition_power(signoff_dir, level) for prefix, level in PARTITIONS.items()}
        with open(signoff_dir / args.top / "power" / "instances.tsv") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL ir map inputs: {error}")
        return 1

    # the partitions draw their own sign-off power, which the top's table leaves at zero
    lines = []
    for row in rows:
        watts = float(row["total_w"])
        for prefix, block_watts in blocks.items():
            if row["instance"].startswith(prefix):
                watts = block_watts
        if watts > 0:
            lines.append(f"{{{row['instance']}}} {watts:.6e}\n")
    (out / "power.txt").write_text("".join(lines))
    for rail in ("VDD", "VSS"):
        if rail not in sources:
            print(f"FAIL ir map inputs: {args.config} has no sources of {rail}")
            return 1
        (out / f"{rail}.src").write_text("".join(f"{layer} {x} {y}\n" for layer, x, y in sources[rail]))
    print(f"ir map inputs: {len(lines)} instances, "
          + ", ".join(f"{rail} {len(sources[rail])} sources" for rail in ("VDD", "VSS")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
