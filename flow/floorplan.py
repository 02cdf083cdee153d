#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

from settings import read_lef, read_netlist, read_settings, platform_dir

ROW = 0.27
SITE = 0.054
# block widths step by eight sites, which is also nine M5 tracks
BLOCK_X = 0.432
BLOCK_Y = 0.54
PARTITION_MARGIN = 0.54
TOP_MARGIN = 2.16
# orientations that mirror a macro top to bottom
FLIPPED_Y = ("MX", "R180")


def up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def tracks(layer, axis="y"):
    """Offset and pitch of the layer's tracks along an axis, as the platform makes them."""
    text = (platform_dir() / "openRoad" / "make_tracks.tcl").read_text()
    match = re.search(rf"^make_tracks {layer} .*-{axis}_offset ([\d.]+) -{axis}_pitch ([\d.]+)", text, re.M)
    return float(match.group(1)), float(match.group(2))


def pin_lane(macro, halo):
    """Width in front of a memory's pin edge that takes all its pins upright on M3
    and M5 at the capacity that global routing leaves."""
    adjustment = float(read_settings("closing")["ROUTING_LAYER_ADJUSTMENT"])
    per_um = sum(1 / tracks(layer, "x")[1] for layer in ("M3", "M5")) * (1 - adjustment)
    pins = sum(1 for name in macro["pins"] if name not in ("VDD", "VSS"))
    return max(halo, up(pins / per_um, SITE))


def on_tracks(y, macro, orient, direction):
    """The nearest y, up or down from the given one, at which every signal pin of the
    memory lies on a track of its layer. The memories' pins and supply rails keep one
    offset from each other, so the rails keep their vias to the straps."""
    residues = set()
    for name, shapes in macro["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        for layer, box in shapes:
            centre = (box[1] + box[3]) / 2
            if orient in FLIPPED_Y:
                centre = macro["height"] - centre
            offset, pitch = (round(value * 1000) for value in tracks(layer))
            residues.add(((offset - round(centre * 1000)) % pitch, pitch))
    if len(residues) != 1:
        sys.exit(f"floorplan: pins of {macro['name']} need {len(residues)} track offsets")
    residue, pitch = (value / 1000 for value in residues.pop())
    steps = (y - residue) / pitch
    steps = math.ceil(steps - 1e-6) if direction > 0 else math.floor(steps + 1e-6)
    return round(residue + steps * pitch, 4)


def block_grid():
    """Rows and M4 tracks of a partition meet those of the top every 2.16 um."""
    _, pitch = tracks("M4")
    step = round(ROW * 1000) * round(pitch * 1000) // math.gcd(round(ROW * 1000), round(pitch * 1000))
    return step / 1000


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Plan:
    def __init__(self, level):
        self.level = level
        self.die = None
        self.core = None
        self.macros = []
        self.pins = []
        self.pin_places = []
        self.regions = []
        self.keepouts = []
        self.region_grid = None
        self.figures = {}

    def macro(self, master, x, y, orient):
        self.macros.append((master, round(x, 4), round(y, 4), orient))

    def pin_group(self, edge, start, end, patterns):
        self.pins.append((edge, round(start, 4), round(end, 4), patterns))

    def tcl(self):
        lines = [
            f"set die_area {{{' '.join(f'{v:.4f}' for v in self.die)}}}",
            f"set core_area {{{' '.join(f'{v:.4f}' for v in self.core)}}}",
            "set macro_slots {",
        ]
        for master, x, y, orient in self.macros:
            lines.append(f"  {{{master} {x:.4f} {y:.4f} {orient}}}")
        lines.append("}")
        lines.append("set pin_groups {")
        for edge, start, end, patterns in self.pins:
            lines.append(f"  {{{edge} {start:.4f} {end:.4f} {{{' '.join(patterns)}}}}}")
        lines.append("}")
        lines.append("set pin_places {")
        for port, layer, x, y in self.pin_places:
            lines.append(f"  {{{{{port}}} {layer} {x:.4f} {y:.4f}}}")
        lines.append("}")
        lines.append("set regions {")
        for name, pattern, place in self.regions:
            if len(place) == 4:
                place = "{" + " ".join(f"{value:.4f}" for value in place) + "}"
            else:
                place = " ".join(str(value) for value in place)
            lines.append(f"  {{{name} {{{pattern}}} {place}}}")
        lines.append("}")
        lines.append("set keepouts {")
        for box in self.keepouts:
            lines.append("  {" + " ".join(f"{value:.4f}" for value in box) + "}")
        lines.append("}")
        if self.region_grid:
            lines.append(f"set region_grid {{{' '.join(f'{v:.4f}' for v in self.region_grid)}}}")
        return "\n".join(lines) + "\n"


def logic_area(netlist, top, lefs):
    cells = read_netlist(netlist, top)
    area = 0.0
    blocks = {}
    unknown = set()
    for master, name in cells:
        macro = lefs.get(master)
        if macro is None:
            unknown.add(master)
        elif macro["class"] == "CORE":
            area += macro["width"] * macro["height"]
        else:
            blocks.setdefault(master, []).append(name)
    if unknown:
        sys.exit(f"floorplan: no LEF for {' '.join(sorted(unknown))}")
    return area, blocks, cells


def plan_lane(settings, area, lefs, cells):
    util = float(settings["CORE_UTILIZATION"]) / 100
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    forward = lefs["fakeram_256x128"]
    event = lefs["fakeram7_256x32"]

    height = up(float(settings["CORE_HEIGHT"]), BLOCK_Y)
    macro_area = sum((m["width"] + halo) * (m["height"] + halo) for m in (forward, event))
    width = up((area / util + macro_area) / (height - 2 * PARTITION_MARGIN) + 2 * PARTITION_MARGIN, BLOCK_X)

    plan = Plan("align_lane")
    plan.die = (0, 0, width, height)
    plan.core = (PARTITION_MARGIN, PARTITION_MARGIN, width - PARTITION_MARGIN, height - PARTITION_MARGIN)

    # forward store south-east facing the PEs, event store south-west
    edge = PARTITION_MARGIN
    plan.macro("fakeram_256x128", width - edge - forward["width"], on_tracks(edge, forward, "R0", 1), "R0")
    plan.macro("fakeram7_256x32", edge, on_tracks(edge, event, "MY", 1), "MY")

    # link in west, results out east
    plan.pin_group("west", edge + event["height"] + halo, height,
                   ["clk", "rst_n", "scan_en", "scan_in*", "win_valid", "win_kind*", "win_data*"])
    plan.pin_group("east", edge + forward["height"] + halo, height,
                   ["res_valid", "res_data*", "win_credit", "sts_busy", "scan_out*"])

    # PE array: the first half eastwards on the north row and the rest westwards
    # below it, so that the wrap into PE 0 is as short as any other ring link
    registers = [name for master, name in cells if "DFF" in master]
    prefix = settings["PE_INSTANCES"]
    pattern = re.compile(re.escape(prefix) + r"\[(\d+)\]\.")
    pes = sorted({int(m.group(1)) for m in map(pattern.match, registers) if m})
    left = edge + event["width"] + halo
    right = width - edge - forward["width"] - halo
    centre = left + 0.45 * (right - left)
    middle = down(height / 2, 2 * ROW)
    plan.region_grid = (centre, PARTITION_MARGIN, middle, height - PARTITION_MARGIN, left, right)
    columns = math.ceil(len(pes) / 2)
    for index in pes:
        column, row = (index, 1) if index < columns else (2 * columns - 1 - index, 0)
        plan.regions.append((f"pe{index}", f"{prefix}\\[{index}\\].*", (column, row)))

    plan.figures = {"logic_area_um2": round(area, 1), "macro_area_um2": round(macro_area, 1)}
    return plan


def plan_frontend(settings, area, blocks, lefs, lane_settings, cluster_settings):
    util = float(settings["CORE_UTILIZATION"]) / 100
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    table = lefs["fakeram_256x128"]
    count = len(blocks.get("fakeram_256x128", []))
    if count != 8:
        sys.exit(f"floorplan: the front end holds {count} table memories, not 8")

    lane_height = up(float(lane_settings["CORE_HEIGHT"]), BLOCK_Y)
    channel = down(float(cluster_settings["CHANNEL_WIDTH"]), BLOCK_Y)
    height = 2 * lane_height + channel
    macro_area = count * (table["width"] + halo) * (table["height"] + halo)

    # the band over each back-to-back pair opens only sideways, into the pin
    # channels, so it is kept free of rows and counted with the memories
    edge = PARTITION_MARGIN
    south_y = on_tracks(edge, table, "R0", 1)
    north_y = on_tracks(height - edge - table["height"], table, "MX", -1)
    pocket_low = up(south_y + table["height"] + halo - edge, ROW) + edge
    pocket_high = down(north_y - halo - edge, ROW) + edge
    pocket_area = 2 * table["width"] * (pocket_high - pocket_low)

    # in front of each pin edge a lane without rows, beyond the halo, carries the
    # memory's pins to the band
    lane = pin_lane(table, halo)
    lane_length = pocket_low - edge
    lane_area = count * (lane - halo) * lane_length

    width = up((area / util + macro_area + pocket_area + lane_area) / (height - 2 * PARTITION_MARGIN)
               + 2 * PARTITION_MARGIN, BLOCK_X)
    # each channel between facing memories keeps at least 8 um of rows
    width = max(width, up(4 * table["width"] + 2 * (2 * lane + 8) + 2 * PARTITION_MARGIN, BLOCK_X))
    gap = (width - 2 * PARTITION_MARGIN - 4 * table["width"]) / 2

    plan = Plan("align_frontend")
    plan.die = (0, 0, width, height)
    plan.core = (PARTITION_MARGIN, PARTITION_MARGIN, width - PARTITION_MARGIN, height - PARTITION_MARGIN)

    # two rows of four, each pair of facing memories sharing a channel of rows
    columns = [edge, edge + table["width"] + gap, edge + 2 * table["width"] + gap,
               width - edge - table["width"]]
    south = ["MY", "R0", "MY", "R0"]
    north = ["R180", "MX", "R180", "MX"]
    for x, orient in zip(columns, south):
        plan.macro("fakeram_256x128", x, south_y, orient)
    for x, orient in zip(columns, north):
        plan.macro("fakeram_256x128", x, north_y, orient)
    plan.keepouts.append((columns[1], pocket_low, columns[2] + table["width"], pocket_high))
    top = height - edge
    for x, orient in zip(columns, south):
        front = x + table["width"] + halo if orient == "MY" else x - lane
        plan.keepouts.append((front, edge, front + lane - halo, pocket_low))
    for x, orient in zip(columns, north):
        front = x + table["width"] + halo if orient == "R180" else x - lane
        plan.keepouts.append((front, pocket_high, front + lane - halo, top))

    # west stream in and lane link out through the gap between the rows
    low = edge + table["height"] + halo
    high = height - edge - table["height"] - halo
    plan.pin_group("west", low, high, ["west_valid", "west_kind*", "west_data*", "west_ready"])
    plan.pin_group("east", low, high,
                   ["win_valid*", "win_kind*", "win_data*", "win_credit*", "clk", "rst_n", "scan_en",
                    "scan_in*", "scan_out*", "cfg_*", "sts_*"])

    plan.figures = {"logic_area_um2": round(area, 1), "macro_area_um2": round(macro_area, 1),
                    "pocket_area_um2": round(pocket_area, 1), "pin_lane_um": lane,
                    "lane_area_um2": round(lane_area, 1), "channel_um": round(gap, 3)}
    return plan


def released_pins(path, die_width, die_height):
    """Each signal pin of a released abstract, placed on its edge at its released place."""
    macro = read_lef([path]).get("align_cluster")
    if macro is None or not macro["pins"]:
        sys.exit(f"floorplan: {path} holds no pin of align_cluster")
    places = []
    for pin, shapes in sorted(macro["pins"].items(), key=lambda item: natural_key(item[0])):
        if len(shapes) != 1:
            sys.exit(f"floorplan: pin {pin} in {path} has {len(shapes)} shapes, one expected")
        layer, (x0, y0, x1, y1) = shapes[0]
        if math.isclose(x0, 0.0):
            place = (0.0, (y0 + y1) / 2)
        elif math.isclose(x1, die_width):
            place = (die_width, (y0 + y1) / 2)
        elif math.isclose(y0, 0.0):
            place = ((x0 + x1) / 2, 0.0)
        elif math.isclose(y1, die_height):
            place = ((x0 + x1) / 2, die_height)
        else:
            sys.exit(f"floorplan: pin {pin} in {path} is not on the die's edge")
        places.append((pin, layer, *place))
    return places


def plan_cluster(settings, area, blocks, lefs, pin_lef=None):
    util = float(settings["CORE_UTILIZATION"]) / 100
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    channel = down(float(settings["CHANNEL_WIDTH"]), BLOCK_Y)
    frontend = lefs["align_frontend"]
    lane = lefs["align_lane"]
    lanes = sorted(blocks.get("align_lane", []), key=natural_key)
    if len(lanes) != 4 or len(blocks.get("align_frontend", [])) != 1:
        sys.exit("floorplan: the top needs one front end and four lanes")

    core_height = frontend["height"]
    stack = core_height - 2 * lane["height"]
    die_height = core_height + 2 * TOP_MARGIN
    die_width = up(die_height / float(settings["CORE_ASPECT_RATIO"]), BLOCK_X)
    # rows between the core's west edge and the front end, for the buffers of the
    # west ports beside their pins; a whole number of block grid steps, so that the
    # partitions keep their place on the grid
    grid = block_grid()
    west = float(settings["WEST_STRIP"])
    if abs(west / grid - round(west / grid)) > 1e-6 or west <= halo:
        sys.exit(f"floorplan: the west strip ({west} um) must be a multiple of {grid} um wider than the halo")
    strip = die_width - 2 * TOP_MARGIN - west - frontend["width"] - 2 * lane["width"] - 2 * channel
    if strip * core_height * util < area:
        sys.exit(f"floorplan: the east strip ({strip:.1f} um) cannot hold the top's logic")

    plan = Plan("align_cluster")
    plan.die = (0, 0, die_width, die_height)
    plan.core = (TOP_MARGIN, TOP_MARGIN, die_width - TOP_MARGIN, die_height - TOP_MARGIN)

    # west strip, front end, lanes in two columns of two, collector strip east
    x = TOP_MARGIN + west
    plan.macro("align_frontend", x, TOP_MARGIN, "R0")
    frontend_east = x + frontend["width"]
    x = frontend_east + channel
    west_column = x
    east_column = x + lane["width"] + channel
    # the upper lanes stand on the block grid, a little short of the core's north edge
    upper = down(TOP_MARGIN + core_height - lane["height"], grid)
    stack = upper - TOP_MARGIN - lane["height"]
    for column in (west_column, east_column):
        plan.macro("align_lane", column, TOP_MARGIN, "R0")
        plan.macro("align_lane", column, upper, "R0")
    strip_x = east_column + lane["width"]

    # A released top keeps every signal pin where its release placed it, so that it
    # drops into the chip's routing. The groups below made those places.
    if pin_lef:
        plan.pin_places = released_pins(pin_lef, die_width, die_height)
        ring_depth = float(settings["RING_DEPTH"])
        plan.regions.append(("ring", settings["RING_INSTANCES"],
                             (strip_x + halo, die_height - TOP_MARGIN - ring_depth,
                              die_width - TOP_MARGIN, die_height - TOP_MARGIN)))
        plan.figures = {"logic_area_um2": round(area, 1), "strip_um": round(strip, 3), "west_strip_um": west,
                        "stack_channel_um": round(stack, 3), "channel_um": channel,
                        "released_pins": len(plan.pin_places)}
        return plan

    # west stream ports in line with the front end's own pins
    for pin, shapes in sorted(frontend["pins"].items()):
        if not pin.startswith("west_"):
            continue
        layer, box = shapes[0]
        plan.pin_places.append((pin, layer, 0.0, TOP_MARGIN + (box[1] + box[3]) / 2))

    # results east, ring, clocks, resets and scan north
    plan.pin_group("east", TOP_MARGIN, die_height - TOP_MARGIN, ["east_valid", "east_data*"])
    plan.pin_group("north", strip_x, die_width - TOP_MARGIN,
                   ["ring_in_valid", "ring_in_data*", "ring_out_valid", "ring_out_data*", "ring_clk",
                    "ring_rst_n"])
    # the front end fills the core's height, so no row lies under the north edge above
    # it: these pins stand east of it, over the channels and lanes, whose rows are
    # at most the lane's halo away. The clock, reset and scan enable stand over the
    # channel east of the front end, where the clock tree's root buffer can stand
    # beside its pin
    plan.pin_group("north", frontend_east, frontend_east + channel, ["clk", "rst_n", "scan_en"])
    plan.pin_group("north", frontend_east, strip_x, ["scan_in*", "scan_out*"])

    # ring logic under the ring pins
    ring_depth = float(settings["RING_DEPTH"])
    plan.regions.append(("ring", settings["RING_INSTANCES"],
                         (strip_x + halo, die_height - TOP_MARGIN - ring_depth,
                          die_width - TOP_MARGIN, die_height - TOP_MARGIN)))

    plan.figures = {"logic_area_um2": round(area, 1), "strip_um": round(strip, 3), "west_strip_um": west,
                    "stack_channel_um": round(stack, 3), "channel_um": channel}
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--figures")
    parser.add_argument("--pin-lef", help="a released abstract whose signal pins the top keeps")
    args = parser.parse_args()

    settings = read_settings(args.level)
    platform = platform_dir()
    lef_files = [platform / "lef" / name for name in settings["SC_LEF"].split()]
    lef_files += sorted((platform / "lef").glob("fakeram*.lef"))
    lef_files += [Path(path) for path in args.block_lef]
    lefs = read_lef(lef_files)
    area, blocks, cells = logic_area(args.netlist, settings["DESIGN_NAME"], lefs)

    if args.level == "align_lane":
        plan = plan_lane(settings, area, lefs, cells)
    elif args.level == "align_frontend":
        plan = plan_frontend(settings, area, blocks, lefs, read_settings("align_lane"),
                             read_settings("align_cluster"))
    else:
        plan = plan_cluster(settings, area, blocks, lefs, args.pin_lef)

    Path(args.output).write_text(plan.tcl())
    figures = {"die": plan.die, "core": plan.core, **plan.figures}
    if args.figures:
        Path(args.figures).write_text(json.dumps(figures, indent=1) + "\n")
    print(json.dumps(figures))


if __name__ == "__main__":
    main()
