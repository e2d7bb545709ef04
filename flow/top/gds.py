# Stream the cluster's final DEF to GDS with the cells' and the tile's own layout, run as: klayout -zz -r flow/top/gds.py

import os
import sys

import pya

design = os.environ["DESIGN"]
build = os.environ["BUILD_DIR"]
tile_lef = os.environ["TILE_LEF"]
tile_gds = os.environ["TILE_GDS"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

if not os.path.isfile(tile_gds):
    print(f"ERROR: no tile layout at {tile_gds}")
    sys.exit(1)

# LEF paths are given in full, because the technology file would read them relative
# to the DEF's folder and a miss only loses the vias with a warning.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for tag in ("L", "R", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
lef_files.append(tile_lef)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(design)

# Cell views come from GDS, not from their LEF: the kit's for standard cells,
# then the tile's, which brings its own cells and replaces the abstract.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

# A cell that both files hold (standard cells, vias of the same name) is taken
# from the tile's file, whose copies are the kit's.
tile_options = pya.LoadLayoutOptions()
tile_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(tile_gds, tile_options)

# KLayout's DEF reader puts a mirrored tile about its placement point, without the
# tile's width, so the four west tiles (FN) came out beside the die. Each tile is
# moved so that its outline starts at the point that the DEF gives.
for inst in top.each_inst():
    if inst.cell.name != "lpm_tile":
        continue
    box = inst.dbbox()
    origin = inst.dcplx_trans.disp
    if abs(box.left - origin.x) > 1e-6 or abs(box.bottom - origin.y) > 1e-6:
        inst.transform(pya.DTrans(origin.x - box.left, origin.y - box.bottom))
        print(f"moved lpm_tile at {origin.x:.3f} {origin.y:.3f} by {origin.x - box.left:.3f} {origin.y - box.bottom:.3f} um")

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# The SRAMs have no layout in the kit and stay empty cells, as black boxes.
errors = 0
tile = merged.cell("lpm_tile")
if tile is None or tile.is_empty():
    print("ERROR: lpm_tile has no layout")
    errors += 1
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram_"):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(os.path.join(build, "final.gds"))
print(f"wrote {os.path.join(build, 'final.gds')} with {merged.cells()} cells")
