import os

import pya

platform = os.environ["PLATFORM_DIR"]

# LEF paths in a .lyt count from the DEF's folder, and a DEF streamed from elsewhere loses its vias with only a
# warning. The LEF files are therefore given here with their full paths.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["STDCELL_LEF"]] + os.environ["MACRO_LEFS"].split()
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

# DEF AND CELL LAYOUTS
# The cells that the DEF brings are LEF outlines. They are emptied and marked as ghost cells, which a read
# always fills, and then filled from the GDS files.
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
masters = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
        masters.append(cell.name)

# A hardened block's GDS holds its own via cells, whose names can clash with the top's, so they take the
# block's name as a prefix before the block is read in. Its standard cells and macros are the kit's. The
# kit's GDS is then read without touching a cell that already has a layout, so that none is doubled.
for path in os.environ.get("BLOCK_GDS", "").split():
    block = pya.Layout()
    block.read(path)
    prefix = block.top_cell().name
    for cell in block.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{prefix}_{cell.name}"
    renamed = gds_path + f".{prefix}.gds"
    block.write(renamed)
    layout.read(renamed)
    os.remove(renamed)
kit_options = pya.LoadLayoutOptions()
kit_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_gds.split():
    layout.read(path, kit_options)

# CHECKS
# Every master of the DEF must have a layout now. Some of the SRAMs' own subcells are empty by design.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
errors = [f"cell {name} has no layout" for name in masters if output.cell(name) is not None and output.cell(name).is_empty()]
errors += [f"orphan cell {cell.name}" for cell in output.each_cell() if cell.name != design and cell.parent_cells() == 0]
if errors:
    raise RuntimeError("\n".join(errors))

vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    raise RuntimeError("the streamed layout holds no via cells")
output.write(gds_path)
print(f"wrote {gds_path}: {output.cells()} cells, {vias} via cells")
