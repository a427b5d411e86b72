# Streams the routed DEF to GDS with the platform's layer map and the cells' GDS
# Usage: $PYTHON_EXE flow/gds.py DESIGN.def OUT.gds TECH.lyt LEF... -- GDS...

import re
import sys

import klayout.db as db

def_path, gds_path, tech_path, *rest = sys.argv[1:]
split = rest.index("--")
lef_paths, cell_gds_paths = rest[:split], rest[split + 1:]

# The SRAM models ship a LEF only, so their cells stay empty in the stream.
allowed_empty = re.compile(r"fake(ram|regfile)_.*")

technology = db.Technology()
technology.load(tech_path)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given whole, since the technology file's paths count from the DEF's folder
config.lef_files = lef_paths
config.read_lef_with_def = False

with open(def_path) as stream:
    design = next(line.split()[1] for line in stream if line.startswith("DESIGN "))

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(design)
top_index = top.cell_index()

# Standard cells come from their own GDS and the LEF's shapes of them are dropped, and so
# are the SRAM models' abstracts. Vias, whatever their names, keep the shapes that the DEF
# and the technology LEF gave them.
library_cells = set()
for path in cell_gds_paths:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name in library_cells or allowed_empty.fullmatch(cell.name):
        cell.clear()
for path in cell_gds_paths:
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top.name)
streamed_top.copy_tree(layout.cell(top_index))

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if allowed_empty.fullmatch(cell.name):
            print(f"GDS: {cell.name} has no layout, as expected for an SRAM model")
        else:
            print(f"GDS: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"GDS: ERROR orphan cell {cell.name}")
        errors += 1

streamed.write(gds_path)
print(f"GDS: {gds_path} written, {streamed.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
