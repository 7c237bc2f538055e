run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
cpr_tile-b16,cpr_tile,4_place,9.3,0.0,25.4,,,2795.1,21461
cpr_tile-b20,cpr_tile,4_place,10.1,0.0,35.2,0,,3478.1,26932
cpr_top-sram-halo,cpr_top,4_place (check_placement failed),,,,,,,
cpr_top-growth-15,cpr_top,4_place,33.7,0.0,,,,4584.7,36069
cpr_top-growth-36,cpr_top,4_place,46.6,0.0,33.4,,,4635.4,37050
cpr_top-sram-check-derate,cpr_top,4_place,21.6,0.0,20.2,0,,4602.4,36650
cpr_tile-equiv,cpr_tile,4_place (equivalence proved),10.1,0.0,35.2,0,,3478.1,26932
cpr_tile-route,cpr_tile,8_final and GDS (sign-off FAIL: electrical),14.8,0.0,10.7,0,0,3505.6,27088
cpr_tile-scan-enable,cpr_tile,8_final and GDS (sign-off PASS),14.3,0.0,12.6,0,0,3515.2,27214
cpr_tile-gds-stable,cpr_tile,8_final and GDS (sign-off PASS),14.3,0.0,12.6,0,0,3515.2,27214
cpr_tile-outline,cpr_tile,8_final and GDS (sign-off PASS),17.4,0.0,10.1,0,0,3529.5,27201
cpr_top-route,cpr_top,8_final and GDS (sign-off FAIL: lvs clocks equiv rtl ir),30.6,0.0,11.1,0,0,4828.2,38663
cpr_top-outline,cpr_top,8_final and GDS (sign-off FAIL: ir drc),18.6,0.0,10.4,0,2396,4896.5,39369
cpr_top-grid,cpr_top,8_final and GDS (sign-off OPEN: ir at the tiles' single nodes),16.5,0.0,10.1,0,0,4822.1,38428
cpr_tile-bench,cpr_tile,8_final and GDS (sign-off PASS; own bench),23.7,0.0,9.7,0,0,3508.1,27201
clean-signoff-1.1,cpr_top,8_final and GDS (sign-off OPEN: ir at the tiles' single nodes; new tile views),20.8,0.0,7.1,0,0,4795.7,38008
clean-signoff-1.2,cpr_tile,8_final and GDS (sign-off PASS; chains by leaf, spares, hold to the margin),26.3,0.0,10.2,0,0,3524.0,26888
clean-signoff-1.2,cpr_top,8_final and GDS (sign-off OPEN: ir at the tiles' single nodes; chains by leaf, spares, hold to the margin),26.9,0.0,8.9,0,0,4689.9,36319
clean-signoff-1.2b,cpr_top,8_final and GDS (sign-off OPEN: ir at the tiles' single nodes; the placer's own buffering back at the top; not kept),15.4,0.0,8.9,0,0,4801.2,37667
rebuild-1.2,cpr_tile,8_final and GDS (sign-off PASS; release 1.2 rebuilt on a replaced machine; figures as recorded),26.3,0.0,10.2,0,0,3524.0,26888
rebuild-1.2,cpr_top,8_final and GDS (sign-off OPEN: ir at the tiles' single nodes; release 1.2 rebuilt on a replaced machine),26.9,0.0,8.9,0,0,4689.9,36319
eco-slip-trial-1,cpr_top,ECO stage only (stepped U bit 3 tapped on the adder's sum and its inverter on the loop; stage report -40.9 ps from +1.9; not kept),-40.9,-40.9,10.2,,0,4689.9,36319
eco-slip-trial-2,cpr_top,ECO stage and partial sign-off (five tie cells counted as added cells by the frozen check; not kept),28.1,0.0,8.9,,0,4689.9,36319
eco-slip,cpr_top_slip,ECO stage and sign-off in the working checkout (every check passed but levels and record: no tile run and no recorded row yet),27.4,0.0,8.9,,0,4689.9,36319
clean-signoff-1.3,cpr_tile,8_final and GDS (sign-off PASS; release 1.2's tile rebuilt byte for byte),26.3,0.0,10.2,0,0,3524.0,26888
clean-signoff-1.3,cpr_top,8_final and GDS (sign-off OPEN: ir at the tiles' single nodes; release 1.2's top rebuilt as the ECO's start),26.9,0.0,8.9,0,0,4689.9,36319
clean-signoff-1.3,cpr_top_slip,ECO on release 1.2's routed top and GDS (sign-off OPEN: ir at the tiles' single nodes; 23 spares used; 0 cells added; release 1.3),27.4,0.0,8.9,0,0,4689.9,36319
narrow-1,cpr_top_narrow,8_final (growth 0.235 from release 1.3; crosstalk buffers on; spine 53.0%),5.1,0.0,10.5,0,0,4801.8,37457
narrow-2,cpr_top_narrow,8_final (growth 0.261 from narrow-1; crosstalk buffers on; global-route repair broke on dm_data),-259.3,-5127.2,10.3,0,0,4870.3,38388
narrow-2a,cpr_top_narrow,6_grt (release 1.2's growth 0.305 with the patched netlist; crosstalk buffers on; broke as narrow-2),-284.0,-8783.4,3.7,0,,4891.9,38732
narrow-3,cpr_top_narrow,8_final (growth 0.235; crosstalk buffers off; spine 45.8%),19.7,0.0,10.1,0,0,4030.3,28969
narrow-3b,cpr_top_narrow,8_final (growth 0.261; crosstalk buffers off; spine 45.1%),22.2,0.0,10.3,0,0,4054.6,29221
narrow-4,cpr_top_narrow,8_final (growth 0.087 from narrow-3; crosstalk buffers off; spine 51.8%),17.6,0.0,10.5,0,0,4031.3,28841
narrow-5,cpr_top_narrow,8_final (growth 0.085 from narrow-3; 28 spare clusters; crosstalk buffers off; spine 51.6%; sign-off all but ir (tool) and record),19.9,0.0,10.2,0,0,4006.5,28679
clean-signoff-2.0,cpr_tile,8_final and GDS (sign-off PASS; release 1.2's tile rebuilt byte for byte),26.3,0.0,10.2,0,0,3524.0,26888
clean-signoff-2.0,cpr_top_narrow,8_final and GDS (sign-off OPEN: ir at the tiles' single nodes; own checks pass; release 2.0),28.1,0.0,7.9,0,0,4006.5,28679
xtalk-tile-1,cpr_tile,8_final (crosstalk term in every repair; aim's layout parts on; WNS and hold with the term),20.3,0.0,10.3,0,0,3589.9,27559
xtalk-1,cpr_top_narrow,6_grt (crosstalk term; no cures; release 1.2's tile views),-41.5,,-2.9,0,,4145.9,30027
xtalk-2,cpr_top_narrow,6_grt (crosstalk term with the tool's blanket cures),-86.9,,8.8,0,,4817.0,37446
xtalk-3,cpr_top_narrow,8_final (xtalk-1 with channel wires at double spacing; hold margin 10 ps; spine 53.6%),2.0,0.0,10.1,0,0,4161.3,30217
xtalk-4,cpr_top_narrow,8_final (xtalk-3 with hold margin 4 ps; spine 53.3%),2.5,0.0,4.3,0,0,4134.4,29867
xtalk-tile-2,cpr_tile,8_final (release 2.1's tile: crosstalk term; aim's layout parts off),15.9,0.0,11.0,0,0,3609.0,27674
xtalk-5,cpr_top_narrow,8_final (release 2.1's top: xtalk-4 with the layout parts off on xtalk-tile-2; spine 52.6%),19.7,0.0,4.2,0,0,4081.0,29456
xtalk-6,cpr_top_narrow,8_final (xtalk-5 with hold margin 2 ps; spine 52.6%),6.7,0.0,2.1,0,0,4077.2,29408
xtalk-7,cpr_top_narrow,8_final (xtalk-5 with hold margin 10 ps; spine 53.2%),20.5,0.0,10.2,0,0,4132.0,29788
xtalk-tile-3,cpr_tile,8_final (power recovery after the global-route repair; 18.503 mW),15.2,0.0,11.0,0,0,3609.1,27675
xtalk-tile-4,cpr_tile,8_final (the tool's spacing rule for long late nets; no change),15.9,0.0,11.0,0,0,3609.0,27674
xtalk-tile-5,cpr_tile,8_final (recovery in the routed repair's first round; no change),15.9,0.0,11.0,0,0,3609.0,27674
xtalk-tile-6,cpr_tile,8_final (repair stopped 8 ps short; 18.465 mW),32.0,0.0,10.7,0,0,3607.9,27739
xtalk-tile-7,cpr_tile,8_final (double spacing on 478 nets over 40 um; 18.417 mW),10.7,0.0,10.3,0,0,3603.9,27667
xtalk-tile-8,cpr_tile,8_final (crosstalk term only from global routing on),24.2,0.0,10.2,0,0,3626.6,27705
fast-1,cpr_tile,8_final (release 2.1's netlist at 888 ps; SLVT 35.3%),10.8,0.0,11.2,0,,3702.1,28746
fast-1,cpr_top,8_final (release 2.1's netlist; one fence a channel; 4 stream wires over tiles),0.5,0.0,4.4,0,,4192.0,30559
fast-2,cpr_tile,8_final (synthesized at 888 ps; core kept; 58.5%),21.8,0.0,10.5,0,,3671.3,28243
fast-2,cpr_top,8_final (synthesized at 888 ps; M7 closed over tiles; spine 53.9%),2.4,0.0,4.2,0,,4175.6,29697
fast-3,cpr_tile,8_final (small cones rebuilt and slack to area; 58.2%; SLVT 33.6%),18.9,0.0,10.9,0,,3651.2,28043
fast-3,cpr_top,8_final (small cones rebuilt; spine 54.1%),2.7,0.0,4.3,0,,4203.9,29787
fast-4,cpr_top,8_final (slack to area, fast-3 tile; spine 54.4%),1.5,0.0,4.1,0,,4226.7,29819
fast-x,cpr_tile,8_final (slack to area alone; 58.1%; SLVT 30.2%),17.6,0.0,10.4,0,,3645.2,28043
fast-5,cpr_top,8_final (fast-2 settings, fast-x tile; spine 54.8%),-2.2,-4.4,4.0,0,,4249.3,30657
fast-6,cpr_tile,8_final (fast-2 again; the same figures),21.8,0.0,10.5,0,,3671.3,28243
fast-6,cpr_top,8_final (fast-2 again),2.4,0.0,4.2,0,,4175.6,29697
fast-7,cpr_top,8_final (setup repair by thresholds and sizes only: no rebuilt logic and no cell moves),-35.9,-1444.6,2.4,0,,4127.8,29535
clean-signoff-3.0,cpr_tile_fast,8_final and GDS (sign-off PASS; clean clone of 0aaa08d; fast-6's records reproduced),59.1,0.0,10.9,0,0,3671.3,28243
clean-signoff-3.0,cpr_top_fast,8_final and GDS (sign-off OPEN: ir at the tiles' single nodes; own floorplan checks fail on utilization; release 3.0),57.2,0.0,6.1,0,0,4175.6,29697
rebuild-2.1,cpr_tile_narrow,8_final and GDS (sign-off PASS; release 2.1 rebuilt from 0aaa08d at 4 threads; its recorded figures),53.1,0.0,11.3,0,0,,27674
rebuild-2.1,cpr_top_narrow,8_final and GDS (sign-off OPEN: ir at the tiles' single nodes; 3 stream wires over tiles found by the floorplan check),76.1,0.0,8.3,0,0,,29456
sp-1,cpr_top_sp,8_final (first layout; die 397.548 um wide; spine 51.9%; before the SRAMs' scan gate),61.4,0.0,6.5,0,0,4269.6,30322
sp-2,cpr_top_sp,8_final (SRAMs idle in shift; 708 hold buffers; spine 51.9%),45.6,0.0,7.1,0,0,4284.9,30530
sp-3,cpr_top_sp,8_final and GDS (SRAMs clocked six levels up; 73 hold buffers; spine 51.2%; sign-off fails ir only),47.0,0.0,6.9,0,0,4221.1,30079
sp-5,cpr_top_sp,8_final (attempt: 25 ps setup and 8 ps hold margin; crosstalk check passes; 734 hold buffers; spine 52.5%; not taken),72.3,0.0,10.4,0,0,4344.0,31042
sp-6,cpr_top_sp,8_final (attempt: as sp-5 with SRAMs clocked eight levels up; crosstalk flat setup -6.5 ps; 504 hold buffers; spine 52.1%; not taken),70.9,0.0,10.3,0,0,4312.5,30920
clean-signoff-4.0-pre-eco,cpr_tile_narrow,8_final and GDS (sign-off PASS; clean clone of 0a0089a; release 2.1's tile),53.1,0.0,11.3,0,0,3587.6,27674
clean-signoff-4.0-pre-eco,cpr_top_sp,8_final and GDS (sign-off OPEN: ir at the tiles' single nodes; own crosstalk check fails; before the ECO),47.0,0.0,6.9,0,0,4127.8,30079
sp-7,cpr_top_sp,8_final and ECO (sp-3 with 73 buffers at the crosstalk check's misses; crosstalk passes at every level; 145 hold buffers),47.0,0.0,6.9,0,0,4226.5,30152
clean-signoff-4.0,cpr_tile_narrow,8_final and GDS (sign-off PASS; clean clone of e2a50ef; release 2.1's tile),53.1,0.0,11.3,0,0,3587.6,27674
clean-signoff-4.0,cpr_top_sp,8_final with the ECO and GDS (sign-off OPEN: ir at the tiles' single nodes; every own check passes; release 4.0),47.0,0.0,6.9,0,0,4133.2,30152
m7-check-4.0,cpr_top_sp,8_final and GDS (release 4.0 as released rebuilt from e04a8b1's files; floorplan check: 1863 of 2071 free M7 tracks open),47.0,0.0,6.9,0,0,4133.2,30152
sp-8,cpr_top_sp,8_final and GDS (single V6 cuts in the tile stacks and clipped stacks moved onto used tracks; 2071 of 2071 open; sign-off drc fails M9.L.1 with 6 markers),47.0,0.0,6.9,0,6,4133.2,30152
sp-9,cpr_top_sp,8_final and GDS (single V6 cuts and clipped stacks left out; 2071 of 2071 open; drc lvs grid pass; timing not run),,,,0,0,4133.2,30152
sp-10,cpr_top_sp,8_final and GDS (sp-9 with four V6 cuts a tile stack; 2071 of 2071 open; drc lvs grid pass; timing not run),,,,0,0,4133.2,30152
m7-check-1.2,cpr_top,8_final and GDS (release 1.2 rebuilt from e04a8b1's files; floorplan check only: 1820 of 2030 free M7 tracks open),,,,,,,
m7-check-2.1,cpr_top_narrow,8_final and GDS (release 2.1 rebuilt from e04a8b1's files; floorplan check only: 1780 of 1988 free M7 tracks open),,,,,,,
m7-check-3.0,cpr_top_fast,8_final and GDS (release 3.0 rebuilt from e04a8b1's files; floorplan check only: 1780 of 1988 free M7 tracks open),,,,,,,
clean-signoff-4.0b,cpr_tile_narrow,8_final and GDS (sign-off PASS; clean clone of 6a2b0c9; release 2.1's tile),53.1,0.0,11.3,0,0,3587.6,27674
clean-signoff-4.0b,cpr_top_sp,8_final with the ECO and GDS (sign-off OPEN: ir at the tiles' single nodes; every own check passes; 2071 of 2071 free M7 tracks open; release 4.0),47.0,0.0,6.9,0,0,4133.2,30152
sp-ir-0,cpr_top_sp,8_final and GDS (commit 9ceebb2 as released; sign-off ir only: 3.0894% VDD and 2.983% VSS at the tiles' single nodes),,,,0,,4133.2,30152
sp-11,cpr_top_sp,8_final and GDS (11 single-cut columns under each strap and a 17 x 3 V8 array; ir 2.2569% / 2.1221%; 2071 of 2071 open; drc and timing not run),,,,0,,4133.2,30152
sp-12,cpr_top_sp,8_final failed (M8 rail over each tile pin with all its columns in one via; parasitic extraction RCX-0577 on the supply nets),,,,0,,,
sp-13,cpr_top_sp,8_final and GDS (M8 rails 272 nm high with a via per column; ir 1.6357% / 1.5561%; drc lvs grid pass with 56 new M8.S.6 stock markers),,,,0,0,4133.2,30152
sp-14,cpr_top_sp,8_final and GDS (M8 rails 264 nm high and three V7 rows; ir 1.658% / 1.5769%; drc lvs grid pass; 2071 of 2071 open; timing not run),,,,0,0,4133.2,30152
clean-signoff-4.0c,cpr_tile_narrow,8_final and GDS (sign-off PASS also with --release; clean clone of d06e322; release 2.1's tile),53.1,0.0,11.3,0,0,3587.6,27674
clean-signoff-4.0c,cpr_top_sp,8_final with the ECO and GDS (sign-off PASS also with --release: ir 1.658% / 1.5769%; every own check passes; 2071 of 2071 free M7 tracks open; release 4.0),47.0,0.0,6.9,0,0,4133.2,30152
