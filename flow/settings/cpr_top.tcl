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

# power grid: rails on M1 and M2; M5 straps (width spacing pitch start) in the spine and channels and over the SRAMs;
# M8 straps (width spacing pitch) and M9 straps (width spacing pitch start) near the widest allowed, 2.0 um, with the
# 1.0 um that wide straps need between them; in the channels, M8 straps under 1 um wide (width, clearance to the
# tile grids), which need 0.5 um only
set rail_width 0.018
set m5_strap {0.12 0.072 2.688 0.06}
set sram_m5_strap {0.12 0.456 1.152 0.3}
set m8_strap {1.88 1.0 5.76}
set channel_m8_strap {0.98 0.55}
set m9_strap {2.0 1.072 6.144 1.0}

# power grid: over a tile, M8 straps 1.36 um clear of its VSS and VDD pin pairs (0.639 to 1.311 um, every 5.4 um)
set tile_m8_strap {2.0 3.4 10.8 3.675}

# power grid: stacks one cut wide and six long at 0.08 um, so no M6 or M7 pad exceeds 640 nm and V6 cuts keep 45 nm
set stack_cuts 6
set stack_cut_pitch {0.34 0.08}

# scan: 16 chains, each a top segment ahead of one tile chain
set scan_chains 16

# placement
set place_density 0.60
set setup_margin 0

# spares: clusters of these cells, each with a TIELO and a TIEHI, on a grid of columns by rows over the spine
set spare_cells {INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 SDFHx1}
set spare_ties {TIELOx1 TIEHIx1}
set spare_flavour _ASAP7_75t_R
set spare_grid {2 17}
set spare_region spine

# clock tree: estimated on M5, SLVT buffers, skew bounded so port registers stay near the mean arrival
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 25
set sram_clock_buffer BUFx8_ASAP7_75t_SL
set sram_clock_levels 4

# repair after the tree, slow and fast corners loaded
set slew_margin 15
set scan_enable_cells {INV INVx6 BUF BUFx6f}
set hold_margin 10

# routing and fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
