Release 1.2
===========

Release 1.2 is the final databases of run ``clean-signoff-1.2``, built by
``make signoff`` from a clean checkout of commit b4c64d8
(runs/clean-signoff-1.2.rst). The RTL is the frozen one and the testbench
the released one (sign-off's lock check compares both). It changes only the
layout: chains restitched by clock leaf after the tree, hold repaired to its
margin and no further, placement without its own buffering, and spare
clusters at both levels.

The sign-off command was run with ``--release`` on both levels of those
databases in the same checkout. A release allows nothing open, so the top's
pending drop item counts as a failure there.

::

    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cpr_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    FAIL  ir           0 of 2 items passed, 1457 s
            fail drop/VDD: 2.9673 % (at most 2), 20.8 mV at u_tile_4 (80.676, 66.723)
            fail drop/VSS: 2.2433 % (at most 2), 15.7 mV at u_tile_1 (309.042, 158.499)

========================================  ==========================  ==========================
Target of release 1.2                     Asked                       Release 1.2
========================================  ==========================  ==========================
top, synthesized cells                    at most 19,000              21,619, missed (listed)
tile, synthesized cells                   below 24,457 as far as      24,457: no register can be
                                          inverted registers allow    stored inverted
hold buffers                              top at most 400,            top 33, tile 40
                                          tile at most 40
block power, sustained workload           at most 210.5 mW            216.83 mW, missed (listed)
spare cells                               about 1% at each level      tile 312, top 408 with ties
setup slack, SS                           top +15 ps, tile +20 ps     top +26.9, tile +26.3
hold, FF                                  met                         top +8.9, tile +10.2
top utilization, final                    50% to 54% (as in 1.1)      49.2%, missed (listed)
flat timing, drop, DRC, channels, slice   as in 1.1                   as in 1.1 (runs/clean-
retention, SLVT share, free M7 tracks                                 signoff-1.2.rst)
========================================  ==========================  ==========================

Every other check of the top passed at the release bars, ``record``
included, against the figures that the clean run recorded.

The missed targets stand in signoff/pending with their best figures and
what limits them: the block's power and the top's synthesized cells after
three attempts each (runs/synthesis-recovery.rst,
runs/placement-buffers.rst, runs/scan-spares.rst), and the top's
utilization, which release 1.1 met. Giving the top's placement its own
buffering back (run ``clean-signoff-1.2b``, commit 4df50ae, a clean
checkout through sign-off) read 50.6%, but the top's setup slack at SS fell
to +15.4 ps and the block's power rose to 217.48 mW, above 1.1's. Those
cells would only fill the fixed outline, so the change was reverted
(commit dd0708b), and the flow is again the one that built this release.
That run also tried the drop items again with signoff 1.6d (2.9669% and
2.2436%, the same loading at the tiles' single nodes).

Release 1.2 is tagged ``release-1.2`` on the commit that records it. Since
b4c64d8 only two report scripts have changed (the power breakdown's
grouping, and the integration tables, which now keep an earlier release's
rows), so ``make`` at the tag rebuilds these databases. It did so on a replaced machine: ``make
signoff`` from a clean checkout of the tag (run ``rebuild-1.2``,
runs/rebuild-1.2.rst) gave the same figures at both levels, by the sign-off
command's record check and by every own check, and the drop items read
2.9673% and 2.2433% again.

Not judged by these runs: the SRAMs' layouts, which are empty, and their
timing, which rests on typical-only views; the tile's inside by the top's
LVS, which traces to the tile's pins; the gate-level simulations have no
delays.
