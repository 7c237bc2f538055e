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

# Blocks placed mirrored or turned are put back where the DEF has them: the LEF and DEF reader offsets such an
# instance by the size of the cell that it finds, which is empty for a block whose layout is merged later.
orientations = {"N": pya.DTrans.R0, "S": pya.DTrans.R180, "W": pya.DTrans.R90, "E": pya.DTrans.R270,
                "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135}
blocks = {}
for lef in lef_files:
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if re.search(r"CLASS BLOCK", body) and size:
            blocks[name] = (float(size.group(1)), float(size.group(2)))
def_text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
places = {}
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                                             def_text, re.M):
    if master in blocks:
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
moved = 0
for instance in top.each_inst():
    name = instance.property(1)
    if name is None or str(name).replace("\\", "") not in places:
        continue
    master, x, y, orient = places[str(name).replace("\\", "")]
    turn = pya.DTrans(orientations[orient])
    box = turn * pya.DBox(0, 0, *blocks[master])
    instance.dcplx_trans = pya.DCplxTrans(pya.DTrans(pya.DVector(x - box.left, y - box.bottom)) * turn)
    moved += 1
print(f"{moved} blocks placed as in the DEF")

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
# no dates in the file, so that an unchanged layout streams to the same bytes and keeps its sign-off
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(output, save)
print(f"wrote {output}: {len(list(result.each_cell()))} cells")
