Release 4.0: free M7 tracks closed by the tile stacks
=====================================================

The top must leave one third of its M7 tracks to chip routes across the
block. The floorplan check used to read only the DEF's track definitions,
so it passed as long as every third track position had none. It now also
judges the metal (item ``M7 corridors``): a minimum-width chip wire on a
free track needs 48 nm on either side of the track's centre free of the
block's M7 shapes, over the whole height, because the hand-off LEF blocks
M6 and M8 and the wire cannot step aside. The check reads the wires, vias
and pins of the DEF and requires a third of all M7 tracks to be open.

Run on release 4.0's final database as it stood (run ``m7-check-4.0``,
rebuilt from the files of commit e04a8b1, the design of e2a50ef), the new
item fails (runs/sp/check-floorplan-cpr_top-before-m7.txt):

::

    pass  routing layers               signals up to M7, pins on M4 M5 M6, M7 tracks 4143 of 6214, every third free
    FAIL  M7 corridors                 1863 of 2071 free tracks open over the whole height, 2071 required (a third of 6214); 208 closed by 6656 stretches, the first at x = 1.68, 1.872, 4.56, 4.752 um

The hand-off LEF's own count (flow/lef_open_tracks.py, from the GDS) gave
the same 1,863 of 2,071 and 6,656 stretches, so the DEF and the GDS carry
the same M7 metal.

Cause
-----

Every M7 shape that reaches a corridor is a pad of 288 x 272 nm in a stack
from a tile's M6 pin up to an M9 strap. The grid builder takes the kit's
wide V6 rule (``M7_M6widePWR1p152``, a cut of 288 x 32 nm) for these
stacks, and that cut's M7 pad is as wide as the cut. Each M9 strap is
centred on the used track just east of a free one, so its pad reaches 144
nm to either side and covers the free tracks 64 nm west and 128 nm east of
the centre. The 104 M9 straps over the tiles close 208 free tracks, each
in 32 stretches of 0.27 um, one at each pin of the four tiles below.

The spine's and the SRAMs' stacks have single-cut columns with 32 nm M7
pads 44 nm beside a used track, and reach no corridor. Their M6 pads (46
and 54 nm about the same column) also stay between the corridors. M6 runs
east-west and the LEF blocks it over the whole die, so only M7 decides
whether a corridor is open, and the tile stacks' M6 pads lie on the tiles'
own M6 pins. The 64 stacks where
a tile's pin ends under an M9 strap (x = 1.816 um over the west tiles on
VSS, x = 238.267 um over the east tiles on VDD) stand at the middle of the
clipped overlap, off the tracks: with single cuts their pads would close
the free tracks at 1.872 and 238.224 um.

Runs
----

Each run changes the top's grid only (sp/flow.patch, the grid script's
copy) and rebuilds the top from its grid stage. The tile is release 2.1's,
unchanged. The layout tool's own grid experiments on the floorplan
database came first: single V6 cuts alone left the two clipped columns
closed (2,069 of 2,071), and its option to snap the stacks to the M7
tracks dropped 32 of the clipped stacks with a warning and was not taken.

============  ===============================================  ============  ==================================
Run           Grid                                             Free tracks   Sign-off ``drc`` and ``ir``
                                                               open
============  ===============================================  ============  ==================================
m7-check-4.0  as released: wide V6 cuts                        1,863         stock classes only; 2.93% / 2.82%
                                                                             (both from clean-signoff-4.0)
sp-8          single V6 cuts (three fit the 288 nm pin with    2,071         M9.L.1, 6 markers; 3.15% / 3.04%
              the M7 rule's end enclosure); clipped stacks
              moved to the next used track towards the
              tile's middle
sp-9          single V6 cuts; clipped stacks left out          2,071         stock classes only; 3.15% / 3.04%
sp-10         as sp-9, with four V6 cuts a stack               2,071         stock classes only; 3.09% / 2.98%
============  ===============================================  ============  ==================================

The drop is the sign-off command's figure at the tiles' single analysis
nodes (VDD / VSS), which stands in signoff/pending as a limit of that
analysis. sp-8 failed DRC because the moved stacks' M6 and M9 pads are as
wide as the clipped overlap, so the M9 pad stood 21 nm out of its strap.
sp-9 left those stacks out, and their pins keep 25 of their 26. With three
V6 cuts in place of four the stack reads 6.9 ohm instead of 6.2 in the
analysis (8.2 ohm a cut), and the worst tile node gains 1.5 mV. sp-10
draws its own V6 via with four cuts at 0.08 um, as the wide cut had, and
lets the M7 pad take its 11 nm end enclosure 3 nm beyond the 288 nm pin,
where the via rule's arrays keep it inside.

sp-10 is taken. Its DRC shows no class beyond a stock block's, LVS and the
grid check pass, and every free track is open. The sign-off analysis
reads 0.16% more than the released grid at the worst tile node on each
rail, with the same number of cuts. Four cuts of 32 x 32 nm have a ninth
of the wide cuts' area, so the analysis most likely gives a small cut more
resistance; its via model was not read. The rows in signoff/pending carry
the new figures.

Clean run
---------

Run ``clean-signoff-4.0b`` rebuilt release 4.0 with this grid from a fresh
clone of commit 6a2b0c9 (runs/release-4.0.rst). Its final netlist is byte
for byte the one before the mend, and sign-off and the own checks give the
same figures but for these:

=============================================  ==================  ==================
Figure                                         clean-signoff-4.0   clean-signoff-4.0b
=============================================  ==================  ==================
free M7 tracks open over the whole height      1,863 of 2,071      2,071 of 2,071
sign-off drop at the tiles' nodes, VDD / VSS   2.93% / 2.82%       3.09% / 2.98%
own drop with tiles spread, VDD / VSS          0.96% / 0.83%       0.96% / 0.83%
worst tile slice in that analysis, VDD / VSS   4.4 / 4.2 mV        4.7 / 5.2 mV
=============================================  ==================  ==================

The spread analysis's worst nodes are the SRAMs of row 1's pair, which the
grid's mend does not touch. Setup and hold (+47.0 and +6.9 ps at the top,
+41.4 and +8.0 ps flat), crosstalk, the unwrap loop, scan, latency and
power are unchanged.

Releases 1.2 to 3.0
-------------------

The same check on the other releases' final databases, rebuilt from the
files of commit e04a8b1 (runs ``m7-check-1.2``, ``m7-check-2.1`` and
``m7-check-3.0``; runs/check-floorplan-cpr_top-8_final.txt and
runs/narrow/ and runs/fast/ of the same name):

=======  ===========  ===========  =====================  ==================
Release  M7 tracks    Free         Open over the height   Closed stretches
=======  ===========  ===========  =====================  ==================
1.2      6,090        2,030        1,820                  6,720
2.1      5,966        1,988        1,780                  6,656
3.0      5,966        1,988        1,780                  6,656
4.0      6,214        2,071        2,071 (1,863 before)   0 (6,656 before)
=======  ===========  ===========  =====================  ==================

Releases 1.2 to 3.0 are frozen and keep their grids, so their misses stand
in signoff/pending (release 1.3's top has release 1.2's grid).

Not checked
-----------

No chip-level route over the block was tried. The opened LEF was not read
back into a router for this change. The sign-off command's DRC runs on a
sample of the die's windows (152 of 760). It ran on two samples of the
final layout, the clean run's and one drawn with ``--seed 7`` in the
working checkout (same GDS), and both show no class beyond a stock
block's. The four-cut vias and the left-out stacks outside those windows
were not checked.

The tile stacks were later drawn again, as M8 rails over the tile pins
tied down by columns of single cuts on used tracks, which keep all 2,071
free tracks open (runs/cpr_top_sp-tile-stacks.rst).
