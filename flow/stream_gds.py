# Stream a routed DEF to GDS with the kit's cell layouts (run by KLayout)
import fnmatch
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The LEF views of the cells are replaced by the kit's layouts. Vias that the
# DEF reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# A hardened block's own GDS replaces its abstract. Its copies of the kit's
# cells are the same layouts, so overwriting them changes nothing.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in globals().get("block_gds_files", "").split():
    layout.read(path, block_options)

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

# SRAMs without a layout in the kit stay empty cells, as the kit's own flow
# streams them.
empty_allowed = globals().get("empty_cells", "").split()

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed):
        print(f"GDS note: cell {cell.name} left empty")
    elif cell.is_empty():
        print(f"GDS error: cell {cell.name} has no layout")
        errors += 1
    elif cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        print(f"GDS error: orphan cell {cell.name}")
        errors += 1
# Without time stamps a layout streamed twice gives the same bytes.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
stream.write(out_file, options)
print(f"GDS {out_file}: {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
