import pya

design = globals()["design"]
def_file = globals()["def_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
layer_map = globals()["layer_map"]
out_file = globals()["out_file"]

# the LEF files are given with their full paths, because a technology file
# would look for them beside the DEF and drop the vias with only a warning
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = layer_map
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds: {def_file} has no cell {design}")

# cells keep their names and lose the LEF views, and each takes its
# drawn layout from the kit's GDS. Vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# the kit's SRAMs hold empty cells of their own, so only the cells that the
# design places are required to have a layout
placed = merged.cell(design).each_child_cell()
empty = sorted(
    merged.cell(index).name for index in placed
    if merged.cell(index).is_empty() and not merged.cell(index).name.startswith("VIA_")
)
if empty:
    raise RuntimeError(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

merged.write(out_file)
print(f"gds: {out_file} with {merged.cells()} cells")
