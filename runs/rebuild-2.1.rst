Release 2.1 rebuilt from main
=============================

Release 3.0 changed the shared flow scripts and the floorplan check, so
release 2.1 was built again from main to show that it still builds. ``make
signoff-2.1 THREADS=4 SIGNOFF_JOBS=4`` ran in a fresh clone of commit
0aaa08d with an empty build folder (run ``rebuild-2.1``, 85 min 25 s on a
machine that was running run ``clean-signoff-3.0`` beside it). It built
release 2.1's tile and derivative top from the ECO's patched sources to
GDS, ran the sign-off command (signoff 1.6d) on both, and ran release
2.1's own checks. ``git status --short`` printed nothing afterwards.

::

    SIGNOFF PASS cpr_tile_narrow: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cpr_top_narrow (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
    FAIL  stream wires                 routed: 1414 stream nets (eq_*, dm_*, channel repeaters), 3 over a tile: net10083 (u_tile_4 M7 39.96 um); net10085 (u_tile_4 M7 39.96 um); net12748 (u_tile_2 M7 39.96 um)
    make: *** [Makefile:371: signoff-2.1] Error 1

Every figure of the two sign-off reports that runs/signoff.csv records
for release 2.1 is the same to its rounding: tile +53.1 ps setup at SS and
+11.3 ps hold at FF, 18.50 mW; top +76.1 ps and +8.3 ps, 217.84 mW, drop
2.68% at the tile's single node. The build ran at 4 threads where
release 2.1 was built at 8, and every own-check report but one is byte
for byte the committed one in runs/narrow/.

The one that differs is the top's floorplan check. Its stream-wire line
was added during release 3.0, after release 2.1's records were written,
and it finds the three ``eq_`` wires that cross ``u_tile_2`` and
``u_tile_4`` on M7 for 40 um, whose repair buffers stand in the next
channel up (doc/design_review.rst, doc/integration.rst "Release 3.0").
Release 2.1 is frozen and keeps them, and release 3.0 has none. The new
report replaces runs/narrow/check-floorplan-cpr_top-8_final.txt, and the
miss is listed in signoff/pending
(``narrow-check-floorplan-cpr_top-stream-wires``). ``make signoff-2.1``
therefore ends with make's error from two listed own checks: this one and
the comparison of its Liberty with release 2.0's.
