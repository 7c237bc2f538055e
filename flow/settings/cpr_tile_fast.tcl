# cpr_tile layout settings for release 3.0, the 1.125 GHz speed grade: release 2.1's tile settings at 888 ps

source [file join [file dirname [info script]] cpr_tile_narrow.tcl]

# floorplan: release 2.1's core, so that the tile's outline and pins stay as they are
# The netlist synthesized at 888 ps is 0.7% larger than release 2.1's, which would otherwise move the outline.
set core_size {159.192 39.420}
