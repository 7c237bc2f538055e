Release 1.2 rebuilt on a replaced machine
=========================================

The machine that built release 1.2 was replaced, with an empty build
cache. ``make signoff THREADS=8`` was run in a fresh clone of commit
50939f4 (the tag ``release-1.2``) with an empty build folder and an empty
HOME (run ``rebuild-1.2``). It rebuilt both levels from synthesis to GDS,
built the hand-off, ran the sign-off command (signoff 1.6d) on the tile and
the top without ``--record``, and ran the project's own checks.

::

    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cpr_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       19 of 19 items passed      (the top's figures against runs/signoff.csv)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.9673 % (at most 2), 20.8 mV at u_tile_4 (80.676, 66.723)
            fail drop/VSS: 2.2433 % (at most 2), 15.7 mV at u_tile_1 (309.042, 158.499)

The sign-off command's ``record`` check compared each level's figures with
those that run ``clean-signoff-1.2`` recorded in runs/signoff.csv, and
passed at both levels (tile 14 items, top 19). The figures are those of
release 1.2:

=================================  ===================  ===================
Figure (sign-off)                  tile                 top
=================================  ===================  ===================
verdict                            PASS                 OPEN (ir, tool)
setup slack, SS (ps)               +26.3                +26.9
hold slack, FF (ps)                +10.2                +8.9
power, workload at TT (mW)         17.99                216.83
static drop, VDD / VSS             0.57%                2.97% / 2.24%
placed cells                       26,152               32,618
synthesized cells                  24,457               21,619
=================================  ===================  ===================

The drop items were tried again here, as their pending rows ask, and read
as before (2.9673% and 2.2433%), at the tiles' single analysis nodes.

Every own check gave the figures of run ``clean-signoff-1.2``: scan shift
through 2 and 16 chains, flat timing (func setup +4.3 / +132.5 / +203.2 ps
and hold +28.3 / +16.9 / +8.4 ps at SS / TT / FF, shift hold +28.3 / +16.9
/ +10.2 ps, no driver unannotated), the unwrap loop, latency, four-state
reset, slice retention 99.6%, power sources, drop with the tiles spread
(1.29% and 1.56%), the tile's floorplan, and the view comparison of the
hand-off (0.0 ps). The reports written under runs/ differ from the
committed ones only in the clone's path. The top's floorplan check fails
on its utilization, 49.2% under the final window of 50% to 54%, as listed
in signoff/pending, so ``make signoff`` ended with an error status.

Continuous integration (``.ci/run``) passed from another fresh clone of
50939f4 with an empty HOME on this machine in 17 minutes (CI PASS).

Not run here: ``signoff run --release`` (runs/release-1.2.rst holds those
runs on the first machine's databases, which these equal by the record
check); no file of the old databases was left to compare byte for byte.
