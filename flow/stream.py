import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="GDS of a routed level, with the kit's cell layouts merged")
parser.add_argument("def_file")
parser.add_argument("out_file")
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
parser.add_argument("--lef", action="append", default=[], help="full path; technology LEF first")
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--block", action="append", default=[], help="GDS of a hardened partition")
parser.add_argument("--allow-empty", default="", help="regular expression of black-box cells")
arguments = parser.parse_args()

# READ
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
# The LEF files are given with full paths, since a technology file's own LEF paths count from
# the DEF's folder and a DEF streamed from elsewhere silently loses its vias.
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"stream: no cell {arguments.top} in {arguments.def_file}")

# CELL LAYOUTS
# The DEF reader builds each library cell from its LEF abstract. Those abstracts are emptied and
# the kit's layouts are read over them, except for the via cells that the DEF itself defines.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for file in arguments.gds:
    layout.read(file)
kit_cells = {cell.name for cell in layout.each_cell()
             if not cell.is_empty() and cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")}

# PARTITIONS
# A partition's GDS holds its own copies of the kit's cells. Read over the layout, they would be
# added to the kit's cells of the same name and drawn two or three times. Each partition is
# therefore copied cell by cell: its kit cells are the kit's, its black boxes keep their names,
# and its other cells (the vias of its own DEF) are copied under their names, or under a name
# with the partition's prefix where the layout already has a cell of that name.
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None


def copy_block(file):
    source = db.Layout()
    source.read(file)
    tops = source.top_cells()
    if len(tops) != 1:
        sys.exit(f"stream: {file} has {len(tops)} top cells, expected one")
    source_top = tops[0]
    if abs(source.dbu - layout.dbu) > 1e-12:
        sys.exit(f"stream: {file} has a database unit of {source.dbu} um, the layout {layout.dbu} um")
    target = layout.cell(source_top.name)
    if target is None or target.cell_index() == top.cell_index():
        sys.exit(f"stream: {file} draws {source_top.name}, which {arguments.top} does not place")
    if not target.is_empty():
        sys.exit(f"stream: {source_top.name} already has shapes before its GDS is copied")
    layers = {index: layout.layer(source.get_info(index)) for index in source.layer_indexes()}
    copied = {source_top.cell_index(): target.cell_index()}

    def fill(destination, cell):
        for index, layer in layers.items():
            destination.shapes(layer).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = cell_for(source.cell(instance.cell_index))
            destination.insert(array)

    def cell_for(cell):
        if cell.cell_index() in copied:
            return copied[cell.cell_index()]
        if cell.name in kit_cells:
            index = layout.cell(cell.name).cell_index()
        elif allowed is not None and allowed.fullmatch(cell.name) and cell.is_empty():
            existing = layout.cell(cell.name)
            index = existing.cell_index() if existing is not None else layout.add_cell(cell.name)
        else:
            name = cell.name if layout.cell(cell.name) is None else f"{source_top.name}_{cell.name}"
            if layout.cell(name) is not None:
                sys.exit(f"stream: {file} has a cell {cell.name} whose names are both taken")
            index = layout.add_cell(name)
            fill(layout.cell(index), cell)
        copied[cell.cell_index()] = index
        return index

    fill(target, source_top)
    print(f"stream: {source_top.name} copied from {file}, {len(copied)} cells mapped")


for file in arguments.block:
    copy_block(file)

# CHECKS
# A cell left empty has no layout in the kit. Only the black boxes named by allow_empty may.
errors = 0
used = set(top.called_cells())
for index in sorted(used):
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} is a black box and stays empty")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1

# WRITE
# Only the top cell and the cells below it are written, so no stray cell of the kit's libraries
# reaches the stream.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)
for cell in output.each_cell():
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is not placed under {top.name}")
        errors += 1
output.write(arguments.out_file)
print(f"stream: {arguments.out_file} with {len(used)} cells, {errors} errors")
sys.exit(1 if errors else 0)
