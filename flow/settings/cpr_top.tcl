# cpr_top layout settings, by stage

# libraries and layers
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# floorplan: final standard-cell area over the spine's placeable area, and the growth from the scan netlist to it
set utilization 0.52
set growth 0.305

# floorplan: four tile rows, each with a channel on its north side, tiles west (N) and east (FN) of the spine
set tile_rows 4
set channel 6.0
set spine_min 47.0
set core_margin 0.54
set tile_halo {1.08 0.27}
set sram_halo 2.0
set macro_gap 2.0

# floorplan: SRAM orientation, pins toward the logic
set sram_orient {delay R0 format R0 pilot MY}

# floorplan: pins, eq_* west and dm_* east at the channels, clock, reset and scan south at the spine
set pin_layers {M4 M6}
set south_pin_layers {M5}
set tap_distance 25

# floorplan: every third M7 track stays free for routes across the block
set m7_free_track 3

# power grid: rails on M1 and M2, M5 straps, an M8 and M9 mesh down to the tiles' M6 and the SRAMs' M4
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m8_strap {1.6 1.0 10.8 1.0}
set m9_strap {1.6 1.0 10.8 1.0}

# scan: 16 chains, each a top segment ahead of one tile chain
set scan_chains 16

# placement
set place_density 0.60
set setup_margin 0

# clock tree: estimated on M5, SLVT buffers, skew bounded so port registers stay near the mean arrival
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 25
set sram_clock_buffer BUFx8_ASAP7_75t_SL

# repair after the tree, slow and fast corners loaded
set slew_margin 15
set scan_enable_cells {INV INVx6 BUF BUFx6f}
set hold_margin 10

# routing and fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
