#!/usr/bin/env python3
import argparse
import sys

import layout


def overlap(first, second, axis):
    low, high = (0, 2) if axis == "x" else (1, 3)
    return min(first[high], second[high]) - max(first[low], second[low])


def channels(boxes):
    """Facing pairs of blocks with nothing between them, and the width of the channel."""
    found = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            for axis, across in (("y", "x"), ("x", "y")):
                # blocks side by side share a span of y and face each other across x
                if overlap(a, b, axis) <= 0:
                    continue
                low, high = (0, 2) if across == "x" else (1, 3)
                near, far = (a, b) if a[low] <= b[low] else (b, a)
                gap = far[low] - near[high]
                blocked = any(other not in (a, b) and overlap(other, a, axis) > 0 and overlap(other, b, axis) > 0
                              and near[high] <= other[low] and other[high] <= far[low] for other in boxes.values())
                if not blocked:
                    found.append((first, second, across, gap))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[], help="partition name and its DEF, as NAME=FILE")
    parser.add_argument("--widest", type=float, default=12.0)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--aspect-tolerance", type=float, default=0.01)
    parser.add_argument("--name", help="top and revision that every line names, as align_cluster_eco")
    args = parser.parse_args()
    label = f" {args.name}" if args.name else ""
    prefix = f"{args.name}  " if args.name else ""

    try:
        design = layout.read_def(args.def_file)
        sizes = {}
        for entry in args.block:
            name, path = entry.split("=", 1)
            block = layout.read_def(path)
            die = block["die"]
            sizes[name] = ((die[2] - die[0]) / block["dbu"], (die[3] - die[1]) / block["dbu"])
    except layout.LayoutError as error:
        print(f"FAIL channels{label}: {error}")
        sys.exit(1)
    dbu = design["dbu"]
    faults = []

    boxes = {}
    for name, (master, where) in design["components"].items():
        if master not in sizes:
            continue
        if where is None:
            faults.append(f"partition {name} is not placed")
            continue
        boxes[name] = layout.box(where, sizes[master], dbu)
    if len(boxes) < 2:
        faults.append(f"{len(boxes)} partitions placed, no channel to measure")

    for first, second, across, gap in channels(boxes):
        width = gap / dbu
        ok = 0 <= width <= args.widest
        text = f"{first} to {second} along {across}: {width:.3f} um"
        print(f"     {prefix}{text}")
        if not ok:
            faults.append(f"channel {text}" + (", the blocks overlap" if width < 0 else ""))

    die = design["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    ratio = width / height
    print(f"     {prefix}outline {width:.3f} x {height:.3f} um, {ratio:.4f}:1")
    if abs(ratio / args.aspect - 1) > args.aspect_tolerance:
        faults.append(f"outline {width:.3f} x {height:.3f} um is {ratio:.3f}:1, not {args.aspect:g}:1 "
                      f"within {args.aspect_tolerance:.0%}")

    for text in faults:
        print(f"FAIL channels{label}: {text}")
    if faults:
        sys.exit(1)
    print(f"PASS channels{label}: {len(boxes)} partitions, widest channel "
          f"{max(gap for *_, gap in channels(boxes)) / dbu:.3f} um (limit {args.widest:g} um), "
          f"outline {ratio:.3f}:1")


if __name__ == "__main__":
    main()
