Top power grid sized from its currents
======================================

The top of run ``cpr_top-outline`` failed its static drop limit on both
rails (6.38% VDD, 5.63% VSS, against 2%) and its DRC in the grid's via
stacks. This run rebuilt the top's grid from the currents of that run's
power analysis, fenced the channels and moved the SRAM clocks, on the same
frozen RTL, outline and tile.

Where the old figure came from
------------------------------

The sign-off analysis was repeated with ``flow/ir_drop.tcl`` in OpenROAD,
as sign-off runs it, with the same instance powers (the sign-off's
``power/instances.tsv``, each tile's 17.98 mW and 3 mW added to each SRAM)
and the same bump points. It read 44.1 mV on VDD where sign-off read 44.7.
The worst figures were then split by running it again with the resistance
of one part after another taken as nearly zero: first the mesh (M8, M9,
V8), then also the stacks (V5 to V7, M7), then also the local metal (M4 to
M6, V4). Each part is the drop that its step removed.

=========================  =======  ======  ======  =====
Node (rail)                Drop     Mesh    Stacks  Local
=========================  =======  ======  ======  =====
u_delay_ram_2 (VDD)        43.2 mV  21.0    8.9     13.3
u_tile_6, west (VDD)       39.8 mV  38.1    1.7     0.0
u_tile_7, east (VDD)       13.6 mV  6.1     1.2     6.3
u_delay_ram_2 (VSS)        35.0 mV  16.0    7.9     11.1
u_tile_7, east (VSS)       39.4 mV  28.5    0.9     10.0
=========================  =======  ======  ======  =====

The SRAMs' figure was the design's: the 1.6 um straps every 10.8 um, stacks
reached from the M5 straps only every 10.8 um, and each SRAM's current
through its 96 nm M4 bars to M5 straps 5.4 um apart.

The tiles' figure is mostly how the analysis loads a block. It hangs the
block's whole current on the centre of each of its pin shapes, and all
eight pins of a tile have their centre at the same x. The west tiles'
centre (x = 80.68 um) lay 0.94 um from a VDD strap, so their 25.7 mA went
up the stacks under that one strap and through one 1.6 um M9 strap (38 mV
in the mesh). The east tiles are mirrored, their centre (309.04 um) lay
0.1 um from a VSS strap, and the same happened on VSS. On the other rail the
nearest strap was 1.7 to 2.5 um away, the current divided along the M6 pins
into two straps, and the figure was a third as large. The old sign-off
file shows it: the strap over the west tiles' centre carries the block's
largest M9 currents.

::

    M9,80.2530,177.7260,M9,80.2530,179.8550,7.204e-03
    M9,209.3400,77.7310,M9,209.3400,78.5310,7.013e-03

With each tile's current spread over 40 slices along its pins, the same
analysis read at most 9.3 mV (VDD) and 12.1 mV (VSS) in a tile of the old
grid, while the SRAMs stayed at 44 and 38 mV.

The new grid
------------

The grid is derived in the specification (section Power grid) and was
reviewed before this run (doc/design_review.rst, rows G1 to G5): M9 straps
of 2.0 um, 6.144 um a rail, centred on used M7 tracks; M8 straps of 1.88 um
every 5.76 um in the spine, 0.98 um straps in the channels, and 2.0 um
straps in the gaps between each tile's pin pairs; one-cut stacks from every
tile pin to every M9 strap of its rail; M5 straps every 1.152 um over each
SRAM, stacked to M8; spine M5 every 2.688 um. Two layout problems came up on
the way and were fixed before this run: channel M8 straps over 1 um wide
sat closer than 1 um to the tile grids, so the grid generator removed them
and filled the channels with short pieces of both rails (one router
marker, M8 spacing); and row ends beside an SRAM's keep-out were fed from one
end over 5.3 um (8 mV on VSS), which the halved spine M5 pitch cured.

Results
-------

Sign-off, without drc, bench and mutants (``--only``), on the new layout:

::

    PASS  slack        36 of 36 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.9659 % (at most 2), 20.8 mV at u_tile_4 (80.676, 66.723)
            fail drop/VSS: 2.2426 % (at most 2), 15.7 mV at u_tile_1 (309.042, 158.499)
    figures: setup_slack_ns=0.016494 hold_slack_ns=0.01005 power_mw=217.16

Every figure over 2% in the sign-off's own voltage files is a tile's single
node. The worst other pin reads 9.2 mV on VDD (1.32%, a filler beside the
west tiles' centre column) and 11.0 mV on VSS (1.58%, in the spine). The
SRAMs read 3.0 to 8.3 mV on VDD and 5.0 to 10.9 mV on VSS. In the sign-off's
current file, each pin of u_tile_4 sends 1.9 mA along M6 from its centre to
the stack at x = 78.35 um, and those stacks carry 1.12 to 1.14 mA each,
where the tile's 208 VDD stacks carry 26.0 mA in all (0.125 mA each):

::

    M6,78.3520,74.7030,M6,80.6760,74.8230,1.920e-03
    M6,78.3520,74.7030,M7,78.3520,74.7030,1.135e-03
    M9,78.3520,75.3310,M9,78.3520,76.1310,2.126e-03

The project's own analysis (``make check-ir-spread``, runs/check-ir-spread.txt)
repeats the sign-off figure on this layout (2.96% VDD) and, with each tile's
current spread over 40 slices, reads 1.18% on VDD and 1.57% on VSS, the
worst tile slice at 3.8 mV. The tile-centre part is listed in
signoff/pending as a limit of the analysis, with that check standing in.

Pictures: runs/cpr_top-drop-VDD.png and runs/cpr_top-drop-VSS.png are the
sign-off's pin voltages (each tile and SRAM filled with its one node);
runs/check-ir-spread-VDD.png and -VSS.png are the own analysis with spread
tiles. Dark blue is 0 mV, red 14 mV (2%), white over it.

======================================  ===================  ================
Figure                                  ``cpr_top-outline``  this run
======================================  ===================  ================
drop VDD / VSS, sign-off                6.38% / 5.63%        2.97% / 2.24%
drop VDD / VSS, tiles spread (own)      6.30% / 5.44%        1.18% / 1.57%
worst SRAM, VDD / VSS                   44.7 / 37.9 mV       8.3 / 10.9 mV
largest strap current                   7.5 mA               4.0 mA
setup / hold slack, sign-off            +23.6 / +10.3 ps     +16.5 / +10.1 ps
cells, hold buffers                     39,369, 2,152        38,428, 1,428
hold buffers at SRAM inputs             876                  2
spine utilization                       51.5%                50.8%
cells in the channels but port buffers  1                    0
======================================  ===================  ================

The hold buffers before this run were 876 at the SRAM inputs, 978 on scan
paths, 157 at other registers' D pins and 137 elsewhere. The SRAMs had been
clocked about 30 ps after the registers that launch into them (172 against
140 ps at FF for the format table). Their clocks now come four buffers above
their registers' leaf: the format table's arrives at 128 ps, 16 ps ahead of
the register that launches into it, and the SRAM inputs meet hold by 18.7 to
37.6 ps with 2 buffers in all. The format table's read paths gained setup
(34.1 to 68.9 ps at SS) and its input paths kept it (47.5 to 55.4 ps). The
scan paths now take 1,000 hold buffers and other D pins 403.

DRC ran on its own (``--only drc``, 34 minutes on 149 of the die's 741
windows). No rule beyond those that stock blocks break fails any more; the
run's only failures were the three old pending rows, which no marker kept:

::

    FAIL  drc          3 of 6 items passed, 2032 s
            fail pending/rule/M6.W.2: nothing fails under the pending row cpr_top:drc:rule/M6.W.2: remove the row
            fail pending/rule/M7.W.2: nothing fails under the pending row cpr_top:drc:rule/M7.W.2: remove the row
            fail pending/rule/V6.S.1-2-3: nothing fails under the pending row cpr_top:drc:rule/V6.S.1-2-3: remove the row
            note: 95674 markers lie in 16 rules that stock blocks break too, and are not judged

Of those stock markers, most are via-width rules under the wide straps
(V4.M5.AUX.2 31,530, V5.M6.AUX.2 23,571, V2.M3.AUX.2 14,505, V7.M8.AUX.2
9,763), which the denser M5 grid multiplies; M8.S.8 has 4.

Not run here: bench, coverage and mutants (unchanged RTL; the full
sign-off repeats them).
