# Run as: klayout -zz -r flow/gds_merge.py -rd def_file=D -rd out_file=G -rd tech_file=LYT
#   -rd lef_files="TECH.lef CELLS.lef ..." -rd gds_files="CELLS.gds ..." -rd black_boxes=REGEX
import filecmp
import os
import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, which would drop the vias of
# a DEF read from elsewhere, so every LEF is given here by its full path.
config.lef_files = lef_files.split()
config.read_lef_with_def = False

# Cells come from their GDS, never from LEF geometry: every cell of the DEF is read as an
# empty reference and filled by the GDS files below.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A cell that an earlier file gave is kept, so a block's GDS brings no second copy of the
# kit's cells. Empty references are always filled.
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell


def same_shapes(first_layout, first, second_layout, second):
    layers = set()
    for layout_, cell in ((first_layout, first), (second_layout, second)):
        for index in layout_.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout_.get_info(index)
                layers.add((info.layer, info.datatype))
    for number, datatype in layers:
        regions = []
        for layout_, cell in ((first_layout, first), (second_layout, second)):
            index = layout_.find_layer(number, datatype)
            regions.append(db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region())
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


# A block's GDS can hold a cell under a name that an earlier file gave with other shapes,
# since the router names its vias by their size alone. Such a cell is renamed for the block,
# so that the block keeps its own layout.
for gds_file in gds_files.split():
    part = db.Layout()
    part.read(gds_file)
    tops = part.top_cells()
    prefix = tops[0].name if len(tops) == 1 else None
    renamed = []
    for cell in part.each_cell():
        if prefix is None or cell.name == prefix or not layout.has_cell(cell.name):
            continue
        existing = layout.cell(cell.name)
        if existing.is_ghost_cell() or existing.is_empty():
            continue
        if not same_shapes(layout, existing, part, cell):
            renamed.append(cell.name)
            cell.name = prefix + "_" + cell.name
    if renamed:
        print("gds merge: %s: renamed %s" % (gds_file, " ".join(sorted(renamed))))
        gds_file = out_file + ".part.gds"
        part.write(gds_file)
    layout.read(gds_file, gds_options)

# black boxes and cells without a layout
missing = []
black_box_pattern = re.compile(black_boxes) if black_boxes else None
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        if black_box_pattern and black_box_pattern.fullmatch(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    sys.stderr.write("gds merge: no layout for %s\n" % " ".join(sorted(missing)))
    sys.exit(1)

# cells of the libraries that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

if len(layout.top_cells()) != 1:
    sys.stderr.write("gds merge: more than one top cell\n")
    sys.exit(1)

# Without time stamps the same layout gives the same bytes. An unchanged file is left alone,
# so that the runs which judged it still name this file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
new_file = out_file + ".new"
layout.write(new_file, save_options)
if os.path.exists(out_file) and filecmp.cmp(new_file, out_file, shallow=False):
    os.remove(new_file)
    os.utime(out_file)
    state = "unchanged"
else:
    os.replace(new_file, out_file)
    state = "written"
print("gds merge: %s %s, top cell %s, %d cells below it" % (out_file, state, top.name, len(top.called_cells())))
