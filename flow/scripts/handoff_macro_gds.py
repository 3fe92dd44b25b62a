# GDS cells drawn from the LEF abstracts of macros that the kit ships without layout (klayout -zz -r)
# Variables from -rd: lef_files, cells (names of the macros to keep), out_file.
# A cell holds the macro's outline on the die-area layer and its pins on the pin datatype with
# their labels, as the platform's LEF reader maps them, and no obstruction, so it adds no metal
# that DRC or LVS would read as drawn.
import os
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.produce_obstructions = False

layout = pya.Layout()
for path in lef_files.split():
    layout.read(os.path.abspath(path), options)

output = pya.Layout()
output.dbu = layout.dbu
for name in cells.split():
    cell = layout.cell(name)
    # KLayout ends with status 0 on sys.exit with a message, so the message is printed first.
    if cell is None or cell.is_empty():
        print(f"ERROR: no LEF macro {name} in {lef_files}")
        sys.exit(1)
    output.create_cell(name).copy_tree(cell)
    pins = sum(cell.shapes(index).size() for index in layout.layer_indexes()
               if layout.get_info(index).datatype == 251)
    print(f"{name}: {cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um, {pins} pin shapes")

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
output.write(out_file, save_options)
print(f"wrote {out_file}")
