Scan order, hold and spare cells (release 1.2)
==============================================

Release 1.2's layout changes are three: the chains are stitched again by
clock leaf after the tree, hold is repaired to its margin and no further,
and spare clusters stand on a grid at both levels. With them runs the
placement change of runs/placement-buffers.rst. The figures below are from
run ``clean-signoff-1.2``, ``make signoff`` from a clean checkout of commit
b4c64d8, against ``clean-signoff-1.1``. The layouts were built first in a
scratch folder, and the clean checkout rebuilt them byte for byte.

Hold buffers
------------

In release 1.1 most of the top's hold buffers sat between a flop's QN and
the next flop's scan input, because chains were stitched by place before
the tree, and neighbours in a chain often hung on leaves whose clocks
differ by more than a short wire's delay. Counted by what each buffer
finally drives, on the final netlists:

==========================  ===========  ===========  ===========  ===========
Hold buffers                tile 1.1     tile 1.2     top 1.1      top 1.2
==========================  ===========  ===========  ===========  ===========
into a scan input           38           1            866          33
into another D pin          42           39           314          0
other (ports, both kinds)   0            0            5            0
all                         80           40           1,185        33
==========================  ===========  ===========  ===========  ===========

Each chain keeps its flops. They are grouped by the leaf that clocks them,
the groups run from the latest mean arrival to the earliest, and each is
walked by nearest neighbour, so a step between leaves launches from the
later leaf. A top segment ends with the group nearest its tile's
``scan_in``. The tile's two chains cross leaves 86 times in 2,186 steps,
and the top's 16 segments 379 times in 5,034 (1.0: 622 and 2,471). Chain
lengths are unchanged (2 x 1,094 in a tile, 315 or 316 top flops ahead of
each tile chain), and the shift simulation of every chain passes.

The tile's remaining 39 buffers on D pins are at its input ports
(``dly_data``, ``dec_phase``, ``rst_n``), which the 20 ps minimum input
delay asks for, not the tree. At the top, repair after the tree and on the
routed wires had padded ends that already met the 10 ps margin: in one run
26 ends missed it and 444 buffers went in, and the routed repair added 604
after finding 2. Both now pad only the ends that miss the margin
(``-hold_missed_only``), and hold still meets the margin in the flow and is
positive in sign-off at every corner. Two attempts at the tree itself did
worse (a skew bound of 12 ps: 732 buffers; repairing the tree before
global routing: 668), and were not kept.

A first version of the restitch moved the input of a repeater between the
old last flop and the tile's ``scan_in`` that also drove logic, which handed
that logic another flop's value. Sign-off's equivalence check failed 199
top registers and the workload failed in simulation. The chain's end is now
cut only where nothing else hangs on the path, and both checks pass.

Spare cells
-----------

========================================  ==============  ==============
Spares                                    tile            top
========================================  ==============  ==============
clusters, grid                            26, 13 x 2      34, 2 x 17
cells (with two ties a cluster)           312             408
spare cells over placed cells             1.0%            0.9%
found at every stage, placement to final  312             408
spare flop to the nearest clock leaf      2.4 to 14.8 um  1.1 to 27.4 um
========================================  ==============  ==============

Each cluster holds two INVx2, a BUFx2, two NAND2x1, a NOR2x1, an AOI22x1,
an OAI22x1, an AO22x1, an SDFHx1, a TIELO and a TIEHI, fixed in place and
marked dont_touch. Every input is tied low, the flop's clock too. With the
spare flops on the clock, in a first build, the tile read 18.20 mW against
17.99 mW with them tied (26 more clock sinks, a tree 14 ps deeper), so they
were tied. The
hand-off lists every spare with its site, and for each flop its nearest
clock leaf and nearest ungated leaf (``cpr_tile_spares.tsv``,
``cpr_top_spares.tsv``).

Power
-----

Sign-off on the sustained workload, TT (runs/power-cpr_*-1.2.txt):

=======================  ==========  ==========
Figure                   1.1         1.2
=======================  ==========  ==========
tile                     17.970 mW   17.986 mW
top's own instances      55.28 mW    54.94 mW
block                    217.04 mW   216.83 mW
=======================  ==========  ==========

The hold buffers' and the placement's savings at the top (0.34 mW) are
partly taken back in the eight tiles (0.13 mW), where the changed
placement moved switching between groups (runs/power-cpr_tile-1.2.txt).
The block stays 6.3 mW over the 210.5 mW asked for, which is listed in
signoff/pending: the buffers' power lies mostly in their wires
(runs/placement-buffers.rst), storing registers inverted fails sign-off's
RTL check, and synthesis's power goal found no enable left to gate and
grew the tile by 5% (runs/synthesis-recovery.rst).

Timing and the other bars
-------------------------

=================================  ===================  ===================
Figure (sign-off)                  tile 1.1 / 1.2       top 1.1 / 1.2
=================================  ===================  ===================
verdict                            PASS / PASS          OPEN / OPEN (ir)
setup slack, SS (ps)               +23.7 / +26.3        +20.8 / +26.9
hold slack, FF (ps)                +9.7 / +10.2         +7.1 / +8.9
placed cells                       26,465 / 26,152      34,307 / 32,618
static drop                        0.48% / 0.57%        2.96% / 2.97% (VDD)
=================================  ===================  ===================

The top's only open item in sign-off is still the drop at the tiles'
single analysis nodes. Of the own checks of ``clean-signoff-1.2``
(runs/clean-signoff-1.2.rst) only the top's utilization misses: 49.2%
against a final window of 50% to 54%, with 1,700 cells fewer than 1.1.
Slice retention is 99.6% in every tile, and the tile's utilization 56.2%
with its spares.
