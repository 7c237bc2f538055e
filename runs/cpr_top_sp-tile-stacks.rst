Release 4.0: the drop at the tile stacks
========================================

Opening the free M7 tracks over the tiles (runs/cpr_top_sp-m7-corridors.rst)
gave every stack from a tile pin up to an M9 strap one column of four
32 nm V6 cuts in place of four wide 288 x 32 nm cuts. The sign-off
command's drop at the tiles' single analysis nodes rose from 2.93% (VDD)
and 2.82% (VSS) to 3.09% and 2.98%. The rise came from the grid: the
loading, the power and the bumps were the same. These runs bring the drop
down again with every free M7 track kept open.

The check that failed first was the sign-off ``ir`` check on the database
as it stood, built from commit 9ceebb2 (run ``sp-ir-0``, ``signoff run
signoff/cpr_top_sp.toml --only ir``):

::

    OPEN  ir           0 of 2 items passed, 229 s
            fail drop/VDD: 3.0894 % (at most 2), 21.6 mV at u_tile_4 (80.676, 66.723)
            fail drop/VSS: 2.983 % (at most 2), 20.9 mV at u_tile_1 (317.034, 158.499)

Cause
-----

The analysis hangs each tile's current on the middle of its M6 pins, at
one x, so most of a tile's 26 mA leaves through the few stacks nearest
that point. In the analysis a V6 or V7 cut is 8.2 ohm and a V8 cut 6.3
ohm (the kit's resistances in the command's script), so a stack of four
V6, four V7 and three V8 cuts was 6.2 ohm. The kit's LEF gives the wide cut's class the
weight of eight cuts, which is most likely why four of them read lower;
the analysis's via model was not read. The M6 pin itself is 1.3 ohm/um,
and u_tile_4's node lies 1.8 um from the edge of its nearest VDD strap.

The M9 straps over the tiles are 2 um wide, so a strap covers ten used
M7 tracks in line with its centre, and a pin covers more than 800 across
the tile. M7 over the tiles carries no top wire (the routing blockage
``tile_signal_blockage``), and M8 over a pin carries nothing either: the
tile grid's M8 straps lie 1.36 um clear of the pins. Columns of single
cuts on those used tracks, each with a 32 nm M7 pad, reach no free track.

Runs
----

Each run changes only the grid stage's stack code (sp/flow.patch) and
builds the top again from its grid stage, at 8 threads. Placement,
routing and the crosstalk ECO repeat: the final netlist of every run that
finished is byte for byte the released one (SHA-256 176e584cb06c).

=========  ================================================  ==============  ===========================
Run        Tile stacks                                       Sign-off drop   DRC, LVS, grid
                                                             VDD / VSS
=========  ================================================  ==============  ===========================
sp-ir-0    as released: one column of four V6, four V7 and   3.089% /        (clean-signoff-4.0b: pass)
           three V8 cuts under each strap, 64 stacks left    2.983%
           out where a pin ends under a strap
sp-11      under each strap, a column on every used track    2.257% /        not run
           in line with its centre (11 columns, 44 V6 and    2.122%
           44 V7 cuts) and a 17 x 3 V8 array; the 64
           clipped stacks back with the columns that fit
sp-12      an M8 rail over each pin, tied down by a column   (not reached)   not run
           on every used track in line with the strap
           centres; all columns of a rail in one via
sp-13      as sp-12 with one via for each column; rails      1.636% /        pass; new stock markers
           272 nm high, four V7 rows                         1.556%          M8.S.6 (56)
sp-14      as sp-13 with rails 264 nm high and three V7      1.658% /        pass
           rows                                              1.577%
=========  ================================================  ==============  ===========================

sp-11 met the figures asked for (2.93% and 2.82%) but not the 2% limit.
With the stacks this strong, the rest of the drop at a tile's node was
the M6 pin between that node and the straps on either side, which no
stack under a strap can shorten.

sp-12 stopped in its final stage. Parasitic extraction refused the
supply nets' shape (``RCX-0577: 2 faults of the layout``), the via that
held a whole rail's 829 columns. sp-13 draws each column as a via of its
own and extracts. Its drop reads 1.64% and 1.56% (11.4 and 10.9 mV), with
the worst VSS node moved to u_tile_3. The DRC passed, but a stock rule
that the released layout did not break showed 56 markers: the VDD and VSS
rails of a pin pair stood 112 nm apart, and M8 needs 120 nm beside an edge
of 120 to 500 nm (M8.S.6). sp-14 makes the rails 264 nm high, which leaves
the 120 nm, and three V7 rows fit inside them. The drop rises by 0.02%.

sp-14 is taken. Its figures:

::

    PASS  ir           2 of 2 items passed, 259 s
            pass drop/VDD: 1.658 % (at most 2), 11.6 mV at u_tile_4 (80.676, 66.723)
            pass drop/VSS: 1.5769 % (at most 2), 11 mV at u_tile_3 (317.034, 112.419)
    PASS  drc          3 of 3 items passed, 623 s
    PASS  lvs          7 of 7 items passed, 198 s
    PASS  grid         7 of 7 items passed, 73 s

and the floorplan check's item:

::

    pass  M7 corridors                 2071 of 2071 free tracks (x = 0.144 + k * 0.192 um, k = 0 to 2070) open over the whole height, 2071 required (a third of 6214); 0 closed by 0 stretches

The stock classes of the DRC sample (152 of 760 windows, the same
windows in every run) change as follows, against the released grid:

================  ==================  =======  =======
Stock rule        clean-signoff-4.0b  sp-13    sp-14
================  ==================  =======  =======
V7.M8.AUX.2       10,091              47,874   38,047
M8.S.8            2                   58       58
M8.S.6            0                   56       0
M8.W.2            596                 0        0
all stock rules   94,832              132,131  122,248
================  ==================  =======  =======

V7.M8.AUX.2 asks for a V7 cut as high as its M8 wire, which no cut under
a wider M8 shape meets. M8.S.8 asks for 1 um beside any M8 edge of 1 um
or more, which the two rails of a pin pair, 120 nm apart, cannot keep.
The narrow M8 pads of the old V7 vias, which broke M8.W.2, are gone.

The grid's own router counts each column's M7 pad over the tiles' routing
blockage as a fault that it does not count as a violation (36,448 in
sp-11, 106,112 in sp-14, one a column, as 3,264 were one a stack before).
The blockage is not metal, and the router reports 0 violations.

Clean run
---------

Run ``clean-signoff-4.0c`` rebuilt release 4.0 with sp-14's grid from a
fresh clone of commit d06e322 (runs/release-4.0.rst). Both levels give
SIGNOFF PASS, also with ``--release``, and every own check passes. Its
final netlist is the released one, and only these figures move:

=============================================  ==================  ==================
Figure                                         clean-signoff-4.0b  clean-signoff-4.0c
=============================================  ==================  ==================
sign-off drop at the tiles' nodes, VDD / VSS   3.09% / 2.98%       1.66% / 1.58%
own drop with tiles spread, VDD / VSS          0.96% / 0.83%       0.96% / 0.83%
worst tile slice in that analysis, VDD / VSS   4.7 / 5.2 mV        2.7 / 2.7 mV
free M7 tracks open over the whole height      2,071 of 2,071      2,071 of 2,071
stock DRC markers in the sample                94,832              122,248
=============================================  ==================  ==================

The spread analysis's worst nodes are still the SRAMs of row 1's pair,
which the rails do not reach. Setup and hold (+47.0 and +6.9 ps at the
top), the flat, crosstalk and unwrap checks, scan, latency and power are
unchanged.

Not checked
-----------

The DRC ran on the same sample of 152 windows in every run, and once more
on the clean run's GDS on a second sample drawn with ``--seed 7`` (pass,
124,641 stock markers, the same 15 stock rules and no M8.S.6). The rails
and columns outside those two samples were not checked. The runs before the
clean run were not timed by sign-off. The tile's own grid was not touched.
