# GDS of a routed block from its DEF and the cells' layouts (klayout -zz -r)
# Variables from -rd: design, def_file, lef_files, gds_files, out_file; black_boxes, a regular
# expression of cells that have no layout, may be empty.
import os
import re
import sys

import pya


def fail(message):
    """klayout exits 0 on sys.exit with a message, so print it and exit with a status."""
    print(f"ERROR: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.exit(1)


platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The platform's technology brings its layer map. Its LEF paths count from the DEF's folder,
# and a DEF streamed from elsewhere silently loses its vias, so the LEF files are given here
# with absolute paths.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} has no cell {design}")

# Cell views from the LEF are emptied, then filled from the cells' own layouts. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A hardened block's GDS holds its standard cells again, with the same contents, so a cell that
# exists already is replaced rather than added to.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge_options)

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)

errors = 0
allowed = re.compile(black_boxes) if black_boxes else None
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"black box without layout: {cell.name}")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

instances = sum(1 for _ in output_top.each_inst())
print(f"{design}: {instances} instances, {output.cells()} cells")
if errors:
    fail(f"{errors} errors, no GDS written")
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
output.write(out_file, save_options)
print(f"wrote {out_file}")
