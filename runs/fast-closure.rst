Release 3.0 closure runs
========================

Runs fast-1 to fast-6 laid out the 1.125 GHz speed grade (specification,
"Speed grade at 1.125 GHz") from the analysis of release 2.1 at 888 ps
(runs/fast-analysis.rst). Each run went through the whole flow at 8
threads; WNS and hold are the layout tool's own figures on the final
database with the crosstalk term, and utilization is the floorplan check's
on the final DEF (tile window 54% to 58%, spine 51% to 53%).

==========  ===========================================  ============  ============  ==========  ======
Run         Change                                       Tile WNS /    Top WNS /     Tile /      SLVT
                                                         util.         util.         top cells   tile
==========  ===========================================  ============  ============  ==========  ======
fast-1      release 2.1's netlists and settings at       +10.8 ps /    +0.5 ps /     28,746 /    35.3%
            888 ps, a fence for each channel             59.0%         54.1%         30,559
fast-2      both levels synthesized at 888 ps on         +21.8 ps /    +2.4 ps /     28,243 /    31.1%
            release 2.1's core and spine; M7 closed      58.5%         53.9%         29,697
            to the top's signals over the tiles
fast-3      repair rebuilds only small cones of logic;   +18.9 ps /    +2.7 ps /     28,043 /    33.6%
            tile gives spare slack back for area         58.2%         54.1%         29,787
fast-4      the top gives spare slack back too           --            +1.5 ps /     -- /        --
                                                                       54.4%         29,819
fast-x      tile: spare slack back for area alone        +17.6 ps /    --            28,043 /    30.2%
            (4 threads, same figures at 8)               58.1%                       --
fast-5      fast-2's top settings on fast-x's tile       +17.6 ps /    -2.2 ps /     28,043 /    30.2%
                                                         58.1%         54.8%         30,657
fast-6      fast-2 again, the release's settings         +21.8 ps /    +2.4 ps /     28,243 /    31.1%
                                                         58.5%         53.9%         29,697
fast-7      fast-6's tile; the top's setup repair by     --            -35.9 ps /    -- /        --
            thresholds and sizes only (4 threads)                      about 53.2%   29,535
==========  ===========================================  ============  ============  ==========  ======

Synthesis for the clock
-----------------------

Run fast-1 laid out release 2.1's netlists, synthesized at 941 ps. The
tile met 888 ps under the term only with 35.3% of its cells in SLVT, over
the 35% limit, and both levels grew past their windows. Synthesis at 888
ps gives the tile a netlist whose worst path starts at -79 ps against -96
ps at 941 ps (synthesis's own estimate, before any repair) for 0.7% more
cell area, and the top -58 ps against -60 ps for 0.5% more. In fast-2 the
tile closed with +21.8 ps under the term at 31.1% SLVT and 20 um2 less
than fast-1, and the top with +2.4 ps and 17 um2 less. The floorplan would
have derived both outlines again from the larger netlists, so the tile's
core and the spine's width are set to release 2.1's.

Stream wires
------------

With one fence for each channel, fast-1 still had four stream wires over
a tile on M7 (``net414`` over ``u_tile_7`` for 80 um, three others over
``u_tile_2`` and ``u_tile_4`` for 40 um). They ran from a channel to input
registers a row or two down the spine and took M7 over the tile beside
the channel. No other top wire used M7 over a tile but one spine net for
25 um, so fast-2 closes M7 over the tiles to the top's signals. From
fast-2 on the floorplan check's ``stream wires`` item reads 0 of 1,392
stream nets over a tile.

Area
----

Every run leaves both levels over their windows, the tile by 0.1 to 0.5
points and the spine by 0.9 to 1.8 points. The attempts:

* fast-3, repair rebuilding only small cones of logic (the setting for a
  netlist synthesized for its clock): the tile's rebuilt cells fell from
  1,448 to 950, but it bought setup with SLVT (33.6%), and the top rebuilt
  more logic (1,289 cells against 894) and read 54.1%.
* fast-3 and fast-x, the tile giving its spare slack back for area: 58.2%
  and 58.1%. Its ports then leave the top less time, and the top on that
  tile (fast-5) read 54.8% and -2.2 ps.
* fast-4, the top giving its spare slack back: 54.4%.
* fast-7, the top's setup repair limited to threshold swaps, sizing and
  buffering (design review S6, thresholds first since they keep the
  footprint), which also stops the repair's cell moves: 4,128 um2, about
  53.3% of the spine, but -59.8 ps at global routing and -35.9 ps
  (TNS -1,445 ps) on the final database under the term, so it was not
  kept and the scripts keep their repair as before.

fast-2 is the best pair. Its 53.9% of the spine is 66 um2 over the 53%
ceiling, and its tile's 58.5% is 31 um2 over 58%. The top's repair at 888
ps adds 32 um2 of timing buffers, 19 um2 of slew buffers and 27 um2 of
logic that synthesis sized for the clock against release 2.1. Both misses
are listed in signoff/pending. The outline is kept, so release 3.0 stays
a drop-in for release 2.1; a spine 2.2 um wider would bring the top to
52%, at the cost of the outline and every east and south pin.

Run fast-6 rebuilt fast-2's settings from committed files and gave the
same figures to the last digit, and it is the release's layout.
