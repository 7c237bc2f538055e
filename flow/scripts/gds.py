# Stream a routed DEF to GDS with the cells' own layouts, in KLayout (klayout -zz -r gds.py -rd name=value ...)

import re
import sys

import pya

design = design  # noqa: F821, set by -rd
def_file = def_file  # noqa: F821
lef_files = lef_files.split()  # noqa: F821
gds_files = gds_files.split()  # noqa: F821
layer_tech = layer_tech  # noqa: F821
output = output  # noqa: F821
allow_empty = re.compile(allow_empty)  # noqa: F821

# The platform's LEF and DEF layer map, with our own LEF list, because the .lyt names its LEFs relative to the DEF.
technology = pya.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# cells from the LEF are emptied and then take their layouts from the GDS files, vias excepted
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not re.match(r"(VIA|via)", cell.name):
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files:
    layout.read(gds, merge)

# every cell under the top must have a layout, except the SRAM stubs
used = set(top.called_cells())
empty = sorted(layout.cell(index).name for index in used
               if layout.cell(index).is_empty() and not re.match(r"(VIA|via)", layout.cell(index).name))
missing = [name for name in empty if not allow_empty.match(name)]
for name in empty:
    print(f"empty cell {name}" + ("" if name in missing else " (allowed)"))
if missing:
    sys.exit(f"{len(missing)} cells have no layout")

# the top alone, without the libraries' unused cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(output)
print(f"wrote {output}: {len(list(result.each_cell()))} cells")
