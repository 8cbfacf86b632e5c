import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config

# paths are made absolute, since relative ones count from the DEF's folder
# and a LEF that is not found only costs the vias a warning
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.map_file = os.path.join(technology.base_path(), config.map_file)
config.read_lef_with_def = False
for path in config.lef_files + [config.map_file]:
    if not os.path.isfile(path):
        sys.exit(f"merge_gds: {path} not found")

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# cell layouts from the libraries in place of the LEF views
library_cells = {}
libraries = []
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        library_cells.setdefault(cell.name, cell)

used = {layout.cell(index).name for index in top.each_child_cell()}
missing = []
replaced = 0
for name in sorted(used):
    if name.startswith("VIA_") or name.startswith("via"):
        continue
    if name not in library_cells:
        missing.append(name)
        continue
    cell = layout.cell(name)
    cell.clear()
    cell.copy_tree(library_cells[name])
    replaced += 1
if missing:
    sys.exit("merge_gds: no layout for " + ", ".join(missing))

# block pins on the pin datatype and their names on the text datatype
pin_shapes = 0
labels = 0
for info in layout.layer_infos():
    index = layout.layer(info)
    if info.datatype == 2:
        pin_shapes += top.shapes(index).size()
    if info.datatype == 25:
        labels += top.shapes(index).size()
if pin_shapes == 0 or labels == 0:
    sys.exit(f"merge_gds: {pin_shapes} pin shapes and {labels} pin labels in {top.name}")

layout.cleanup()
layout.write(arguments.out)
print(f"merge_gds: {top.name} with {replaced} cell layouts, {pin_shapes} pin shapes, "
      f"{labels} pin labels written to {arguments.out}")
