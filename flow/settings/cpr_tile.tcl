# cpr_tile layout settings, by stage

# libraries and layers
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# floorplan: final standard-cell area over core area, and the growth from the scan netlist to it
set utilization 0.56
set growth 0.055

# floorplan: the tile's outline follows from a 2:1 die of four tile rows, each with its channel, around the spine
set spine_first_cut 50.0
set channel 6.0
set die_ratio 2.0

# floorplan: core margins in rows (bottom, top) and sites (west, east), pins on the east edge
set margin_rows {1 1}
set margin_sites {10 20}
set pin_layers {M4 M6}
set tap_distance 25

# power grid: rails on M1 and M2, straps on M5 and M6, pins on M6
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set power_pin_layer M6

# scan
set scan_chains 2

# placement
set place_density 0.62
set slice_registers {metric_sum_q derot_q}
set setup_margin 0

# spares: clusters of these cells, each with a TIELO and a TIEHI, on a grid of columns by rows over the core
set spare_cells {INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 SDFHx1}
set spare_ties {TIELOx1 TIEHIx1}
set spare_flavour _ASAP7_75t_R
set spare_grid {13 2}
set spare_region core

# clock tree: estimated on M5, SLVT buffers, skew bounded so port registers stay near the mean arrival
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 20

# repair after the tree, slow and fast corners loaded
set slew_margin 15
set scan_enable_cells {INV INVx6 BUF BUFx6f}
set hold_margin 10

# routing and fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
