Sizing of NUM_PHASES
====================

The tile was synthesized at the slow corner (SS, 0.63 V, 100 C) with the
project's synthesis script and the tile's functional SDC, at three values of
``NUM_PHASES``, from the RTL of commit dc39a1b with only ``cpr_pkg.sv`` and the
generated constants changed. Counts are before the scan swap, which keeps the
number of cells and enlarges every register.

===  ==========  =========  ==========  ==========================
B    Cells       Registers  Area (um2)  Synthesis timing estimate
===  ==========  =========  ==========  ==========================
16   19,598      1,787      2,559       met, +4 ps
18   21,407      1,988      2,847       met, 0 ps
20   24,457      2,188      3,171       met, +2 ps
===  ==========  =========  ==========  ==========================

The plan's estimate is 24,000 cells a tile, with B between 12 and 20 accepted
after a trial synthesis. B = 20 comes nearest (2% over), so commit 93588da
sets it, and every test case was regenerated. The synthesis estimate sits at
a few picoseconds because synthesis trades spare slack for area, so it shows
no margin. Placement timing is recorded with the flow runs.

The top was synthesized with the tiles as black boxes at B = 20 (commit
c57f52c): 21,633 cells, 5,050 of them registers, area 5,107 um2. That is 35%
over the plan's 16,000 and inside the limit of 32,000. About 5,000 of the
cells are inverters: the scan-capable flop of the library has only an
inverted output, and synthesis keeps every register at its written
polarity, which the equivalence proofs need. About 560 cells are port
buffers. The largest units are the sum tree (5,912 cells, 1,340 of them
registers), the pattern sequencer (3,696), the window (3,060) and the pilot
unit's rotator (2,134).
