import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")

# MASTERS OF THE DEF
with open(def_file) as handle:
    text = handle.read()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
if "ccu_slice" not in masters:
    sys.exit(f"ERROR: {def_file} places no ccu_slice")

# LEF AND DEF
# Every LEF is named by its full path. The technology file would look for them beside the DEF, and a GDS streamed
# without them loses its signal vias with no more than a warning.
tech = pya.Technology()
tech.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.lef_files = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
                    os.path.abspath(slice_lef)]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# The DEF reader leaves an abstract for each master. Those are emptied, marked as ghost cells and filled from the
# kit's cell layouts. The slice's GDS is copied in as a tree of its own, because its via cells can carry the same
# names as the top's with other shapes, and a merge by name would draw the top's vias inside the slice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(os.path.join(cells, "gds", "sg13g2_stdcell.gds"), merge)

slice_layout = pya.Layout()
slice_layout.read(slice_gds)
if slice_layout.dbu != layout.dbu:
    sys.exit(f"ERROR: {slice_gds} has a database unit of {slice_layout.dbu}, the top {layout.dbu}")
slice_cell = layout.cell("ccu_slice")
slice_cell.ghost_cell = False
slice_cell.copy_tree(slice_layout.cell("ccu_slice"))

# TOP CELL ALONE
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

errors = 0
used = {output.cell(index).name for index in output.cell(output.cell_by_name(design)).called_cells()}
for cell in output.each_cell():
    # The SRAM layouts inside the slice hold empty bit-cell placeholders that are expected.
    if cell.is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_", cell.name):
        print(f"ERROR: {cell.name} has no layout")
        errors += 1
missing = sorted(master for master in masters if master not in used)
for master in missing:
    print(f"ERROR: master {master} of the DEF is not in the layout")
    errors += 1

output.write(out_file)
print(f"{out_file}: {len(used)} cells, {errors} errors")
sys.exit(1 if errors else 0)
