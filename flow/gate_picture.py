"""Picture of a memory's clock gate beside the memory's clock pin, from the routed DEF.

Cells are drawn as outlines, the gate filled, and only the wires of the gate's two
clock nets (tree to gate, gate to memory). Run with KLayout's Python module:
  python gate_picture.py DEF MEMORY GATE X0 Y0 X1 Y1 OUT.png LEF...
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, wanted_nets):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    wires = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        if name not in wanted_nets:
            continue
        segments = []
        for routed in re.finditer(r"(?:ROUTED|NEW) (\S+) ((?:\( [^)]*\) ?)+)", block):
            layer = routed.group(1)
            points = []
            for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", routed.group(2)):
                px, py = point.groups()
                last = points[-1] if points else (0, 0)
                points.append((last[0] if px == "*" else int(px) / units,
                               last[1] if py == "*" else int(py) / units))
            segments.append((layer, points))
        wires[name] = segments
    return components, wires


def main():
    def_path, memory, gate, x0, y0, x1, y1, out = sys.argv[1:9]
    lefs = sys.argv[9:]
    x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
    sizes = read_sizes(lefs)

    # the gate's two clock nets, by the pins in the DEF's net list
    text = open(def_path).read()
    escaped = re.escape(gate.replace("[", "\\[").replace("]", "\\]"))
    kinds = {}
    for pin, kind in (("CLK", "tree"), ("GCLK", "gated")):
        match = re.search(r"\n    - (\S+) [^;]*?\( " + escaped + " " + pin + r" \)", text)
        if not match:
            sys.exit(f"gate picture: no net on {gate}/{pin} in {def_path}")
        kinds[match.group(1).replace("\\", "")] = kind
    nets = set(kinds)
    components, wires = read_def(def_path, nets)
    for name in (memory, gate):
        if name not in components:
            sys.exit(f"gate picture: no {name} in {def_path}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index, 0) for index, kind in
              enumerate(["cells", "memory", "gate", "tree", "gated", "labels"], 1)}
    window = db.DBox(x0, y0, x1, y1)
    for name, (master, x, y, orient) in components.items():
        width, height = sizes.get(master, (0, 0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if not box.overlaps(window):
            continue
        kind = "memory" if name == memory else "gate" if name == gate else "cells"
        top.shapes(layers[kind]).insert(box & window)
    for net, segments in wires.items():
        kind = kinds[net]
        for layer, points in segments:
            if len(points) > 1:
                path = db.DPath([db.DPoint(*point) for point in points], 0.1)
                top.shapes(layers[kind]).insert(path)
    gx, gy = components[gate][1:3]
    top.shapes(layers["labels"]).insert(db.DText(gate.split(".u_icg")[0] + " (clock gate)", gx, gy - 0.6))
    mx, my = components[memory][1:3]
    top.shapes(layers["labels"]).insert(db.DText(memory, max(mx, x0) + 0.5, y0 + 1.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = {"cells": 0xb0b0b0, "memory": 0x7fbf7f, "gate": 0xd02020, "tree": 0x2040d0,
               "gated": 0xd020d0, "labels": 0x000000}
    view.add_missing_layers()
    names = {layout.get_info(index).layer: kind for kind, index in layers.items()}
    for node in view.each_layer():
        kind = names[node.source_layer]
        node.fill_color = colours[kind]
        node.frame_color = colours[kind]
        node.dither_pattern = 0 if kind in ("gate", "memory") else 1
        node.width = 2 if kind in ("tree", "gated") else 1
    for kind, index in layers.items():
        if kind in ("memory", "gate", "tree", "gated") and top.shapes(index).is_empty():
            sys.exit(f"gate picture: nothing drawn for the {kind}")
    view.max_hier()
    view.zoom_box(window)
    view.save_image(out, 800, 800)


if __name__ == "__main__":
    main()
