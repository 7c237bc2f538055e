# cpr_top_sp layout settings: release 2.1's top with the delay line on single-port SRAM pairs, release 3.0's
# channel fences and M7 rule over the tiles

source [file join [file dirname [info script]] cpr_top_narrow.tcl]

# floorplan: each row's pair back to back, the even SRAM west with its pins west, the odd one east with its pins east
set sram_orient {delay_even R0 delay_odd MY format R0 pilot MY}
set sram_count 10

# floorplan: a fence for each channel, so each row's repeaters stay in its own channel
set channel_fences each

# routing: no top signal wire over a tile
set tile_signal_blockage M7

# clock tree: each SRAM clocked six buffers above its leaf
# The stage-4 write registers stand beside their SRAMs, so with four buffers the short paths into wd_in took 531 hold
# buffers at the tree (run sp-2, 708 in all). Two more levels clock each SRAM early enough for its hold as placed.
set sram_clock_levels 6
