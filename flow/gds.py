import glob
import os
import re
import sys

import pya

EMPTY_ALLOWED = re.compile(r"fakeram.*")


def fail(message):
    sys.stderr.write(f"gds: {message}\n")
    sys.exit(1)


def words(name):
    return [word for word in globals().get(name, "").split() if word]


platform_dir = globals()["platform"]
def_file = globals()["def"]
out_file = globals()["out"]
block_lefs = words("blocks")
block_gds = words("block_gds")

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# every LEF is named by its absolute path, because the technology file counts
# its paths from the DEF's folder, and a missing LEF drops vias without an error
lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform_dir, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram7_256x32")]
lefs += [os.path.abspath(path) for path in block_lefs]
for path in lefs:
    if not os.path.isfile(path):
        fail(f"missing LEF {path}")
config.lef_files = lefs
config.read_lef_with_def = False

# cell layouts, found by name, with no LEF geometry drawn in their place
sources = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
sources += [os.path.abspath(path) for path in block_gds]
macro_layouts = []
for path in sources:
    layout = pya.Layout()
    layout.read(path)
    macro_layouts.append(layout)
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every placed cell must have a layout, the memories aside
empty = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0 and not EMPTY_ALLOWED.fullmatch(cell.name):
        empty.add(cell.name)
if empty:
    fail(f"no layout for {len(empty)} cells, such as {sorted(empty)[:5]}")

# no time stamps, so that one layout always gives the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"gds: {top.name} with {layout.cells()} cells to {out_file}")
