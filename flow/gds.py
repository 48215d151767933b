# GDS of the final layout: the DEF's wires and vias, with every cell's
# layout taken from the platform's GDS. Run by KLayout (klayout -zz -r) with
# in_def, out_gds, top, platform, macros and allow_empty given by -rd.

import glob
import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for vt in ("L", "R", "SL"):
    lef_files += glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_*.lef"))
lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in macros.split()]
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# Cell views from the DEF are replaced by the platform's layouts, vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*.gds")))
for path in layout_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.name != top and cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error, {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: error, {cell.name} is not placed under {top}")
        errors += 1

merged.write(out_gds)
print(f"gds: {out_gds} written from {len(layout_files)} cell libraries, {errors} errors")
sys.exit(1 if errors else 0)
