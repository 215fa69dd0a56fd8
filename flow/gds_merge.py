# Final GDS: the routed DEF with the kit's cell layouts merged in
#   klayout -zz -r flow/gds_merge.py -rd in_def=DEF -rd out_gds=GDS -rd platform=DIR -rd top=NAME

import glob
import os

import pya

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# The .lyt names its LEF files relative to the DEF's folder, and a DEF read
# from elsewhere then loses its vias with no more than a warning. Every LEF
# is given here by its full path instead.
lef = os.path.join(platform, "lef")
options.lefdef_config.lef_files = (
    [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    + [os.path.join(lef, f"{name}.lef") for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")]
)

layout = pya.Layout()
layout.read(in_def, options)
design = layout.cell(top)
if design is None:
    raise RuntimeError(f"gds_merge: {in_def} has no cell {top}")

# Cells come in from the DEF as their LEF abstracts. These are emptied and
# filled from the kit's GDS. The SRAMs have no layout in the kit and stay
# empty, as black boxes; the vias that the DEF made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for path in cell_gds:
    layout.read(path)

# Only the design's tree is written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(design)

empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
stray = [cell.name for cell in result.top_cells() if cell.name != top]
print(f"gds_merge: {len(list(result.each_cell()))} cells, merged from {len(cell_gds)} kit files")
print(f"gds_merge: empty cells {empty}")
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected or stray:
    raise RuntimeError(f"gds_merge: cells without layout {unexpected}, cells outside the design {stray}")
# Without the dates each build of one layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_gds, save)
