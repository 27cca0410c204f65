# ---------------------------------------------------------------
# stream_gds.py  GDS of a level from its DEF and the cell layouts
# ---------------------------------------------------------------
# Run by KLayout in batch mode, with def_file, out_file, top, tech_file,
# lef_files, gds_files and allow_empty given by -rd.

import re
import sys

import pya

# Wires, vias and pins from the DEF
# The LEF files are named in full, since the technology's own list counts
# from the DEF's folder and would lose the vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cell layouts in place of the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# The design's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Cells left empty must be macros that have no layout in the kit. These stay
# as empty cells, which sign-off takes as black boxes.
errors = 0
allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed.fullmatch(cell.name):
            print(f"Stream: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"Stream: error: {cell.name} has no layout")
            errors += 1
for cell in result.top_cells():
    if cell.name != top:
        print(f"Stream: error: {cell.name} is not placed in {top}")
        errors += 1
if errors:
    sys.exit(1)

# No time stamps, so that the same DEF streams to the same bytes and a GDS
# judged by sign-off stays the same file after a rebuild
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
print(f"Stream: wrote {out_file}, {sum(1 for _ in result.each_cell())} cells")
