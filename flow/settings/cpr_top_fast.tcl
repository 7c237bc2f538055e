# cpr_top layout settings for release 3.0, the 1.125 GHz speed grade: release 2.1's derivative top at 888 ps

source [file join [file dirname [info script]] cpr_top_narrow.tcl]

# floorplan: release 2.1's spine, so that the outline and pins stay as they are
set spine_width 59.130

# floorplan: a fence for each channel
# In release 2.1 three eq_ wires crossed a tile on M7, because repair legalized their buffers into the next row's
# channel. Each row's repeaters now stay in their own channel.
set channel_fences each

# routing: no top signal wire over a tile
# With a fence for each channel, four stream wires still crossed a tile on M7 in run fast-1, on their way to input
# registers a row or two down the spine. The top's M7 over the tiles otherwise carries none of its wires.
set tile_signal_blockage M7
