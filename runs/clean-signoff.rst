Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit d862bfa with an empty
build folder, on eight threads. In 71 minutes it rebuilt both levels from
synthesis to GDS, built the hand-off, ran the sign-off command on the tile
and the top, and ran the project's own checks. The rebuilt tile and top
are byte for byte the databases of runs ``cpr_tile-bench`` and
``cpr_top-grid`` (the same SHA-256 for both DEFs and GDSs).

::

    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cpr_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    handoff: the views miss the top's own timing
    own-checks: check-timing FAIL

Both levels passed ``record``, so every main figure lies within 2% of
runs/signoff.csv. The top's only open item is the drop at the tiles'
single analysis nodes (2.96% VDD, 2.24% VSS), listed with a ``tool:``
reason.

The hand-off was assembled in build/handoff (47 files and a manifest with
size, SHA-256 and commit), and then failed its own comparison of the top's
Liberty with the top's timing at the ``dm_`` ports (runs/handoff-view-check.txt):
clock-to-output differs by up to 9.1 ps, 2.2% at SS early, against the 2%
tolerance, where the views' tables hold four or five loads from 2 to 92 fF.
The top's LEF leaves 1,820 of its 2,030 free M7 tracks open over the whole
height, 99.5% of their length (runs/handoff-m7-tracks.txt).

==================================  =========================================  ======
Own check                           Figure                                     Result
==================================  =========================================  ======
scan shift, tile and top            2 and 16 chains, every flop true           pass
flat timing, func SS                setup -2.0 ps (TNS -3.5), hold +27.6 ps    FAIL
flat timing, func FF                setup +188.4 ps, hold +9.7 ps              pass
flat timing, shift SS and FF        hold +27.6 and +9.7 ps                     pass
flat timing, annotation             0 drivers unannotated (835 loadless        pass
                                    adder outputs given zero nets)
unwrap loop, func SS                worst +57.2 ps                             pass
latency, workload on gates          20 cycles                                  pass
four-state reset                    RTL and gate netlists                      pass
floorplan, both levels              every item, channels included              pass
slice retention                     272 of 272 in every tile                   pass
power sources                       configuration matches the final M9 straps  pass
drop, tiles spread                  VDD 1.18%, VSS 1.57%                       pass
==================================  =========================================  ======

The flat timing miss is on the top's own output paths, for example
``u_output_stage.dm_data[128]`` to ``dm_data[128]`` at -2.0 ps. Sign-off's
timing of the same path, with the tiles as views, reads +22.8 ps. The
flat session reads the project SDC, whose port budgets start from the mean
clock arrival of all registers, and with the tiles as netlists their
registers count too. The 24.8 ps between the two readings was not traced
further in this run, and the miss stands in signoff/pending.

The make target exits non-zero because of the hand-off comparison and the
flat timing miss.
