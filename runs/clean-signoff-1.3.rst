Release 1.3 from a clean checkout
=================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit bf90d65 with an empty build folder and an empty HOME (run
``clean-signoff-1.3``). It built release 1.2's tile and top from their
sources with release 1.2's scripts, built the ECO on that top (``make
eco``), ran the sign-off command (signoff 1.6d) on ``cpr_tile``,
``cpr_top`` and ``cpr_top_slip``, and the own checks on both tops. While it
ran, two faults of the new make rules showed and were mended in the same
clone by pulling the fix:

* ``make eco`` did not build the patched RTL's synthesis, which the ECO's
  sign-off reads as its equivalence reference. Commit e71ae4a adds it to the
  target; it was pulled before the ECO's sign-off began, so that sign-off
  ran on e71ae4a.
* The released top's own checks chose their stage from a variable that
  was set only after it was read, so they ran at 4_place, where the flat
  timing could not run. Commit f668928 sets it first, and ``make
  own-checks`` ran again in the same clone on f668928. The ECO's own checks
  pass that variable and were not affected.

The builds, sign-off runs and checks below therefore come from the sources
of bf90d65; e71ae4a and f668928 change only make rules.

::

    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cpr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN cpr_top_slip (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, record
    OPEN  ir           0 of 2 items passed      (cpr_top_slip, as for cpr_top)
            fail drop/VDD: 2.9673 % (at most 2), 20.8 mV at u_tile_4 (80.676, 66.723)
            fail drop/VSS: 2.2433 % (at most 2), 15.7 mV at u_tile_1 (309.042, 158.499)
    PASS  frozen       4 of 4 items passed      (base_layers, pins, pin_order, outline: 0 changes)
    PASS  goals        7 of 7 items passed      (cells added, removed, resized, moved: 0; nets_rerouted = 59)
    PASS  faults       5 of 5 items passed
    PASS  levels       1 of 1 items passed      (build/signoff/cpr_tile/report.json says PASS)

The record check was not judged (``--record``): the run wrote
runs/signoff.csv, in which the tile's and the top's rows came out as
recorded before, and ``cpr_top_slip`` gained its rows.

=================================  ===================  ===================  ===================
Figure (sign-off)                  tile                 top (release 1.2)    top with the ECO
=================================  ===================  ===================  ===================
verdict                            PASS                 OPEN (ir, tool)      OPEN (ir, tool)
setup slack, SS (ps)               +26.3                +26.9                +27.4
hold slack, FF (ps)                +10.2                +8.9                 +8.9
power, workload at TT (mW)         17.99                216.83               216.85
static drop, VDD / VSS             0.57% / 0.48%        2.97% / 2.24%        2.97% / 2.24%
placed cells                       26,152               32,618               32,618
synthesized cells                  24,457               21,619               21,879 (patched RTL)
mutants, all / control             100% / 100%          96.7% / 90.0%        96.7% / 90.0%
coverage, lines / branches         100% / 100%          100% / 100%          100% / 100%
=================================  ===================  ===================  ===================

The tile's databases and views are release 1.2's byte for byte. A clone
of tag ``release-1.2`` built the tile in another folder, and the SHA-256
of ``8_final.odb``, ``final.def``, ``final.v``, ``final.gds``,
``final.spef``, the LEF, the Liberty and SPEF of each corner, both SDCs and
the spare list equal those of this run.

Own checks
----------

On release 1.2's top (``make own-checks``, the ``runs/check-*.txt`` reports) every report
equals the committed one of run ``clean-signoff-1.2`` but for the paths,
which now count from the checkout: scan shift through 2 and 16 chains, flat
timing (func setup +4.3 ps at SS, hold +8.4 ps at FF), the unwrap loop
(+41.5 ps), latency 20, four-state reset, slice retention 99.6%, power
sources and the drop with the tiles spread. The top's floorplan check fails
on its utilization (49.2%), as listed in signoff/pending.

On the ECO's top (``make eco-own-checks``, runs/slip/):

=================================  ==========================================================
Check                              Result
=================================  ==========================================================
scan shift                         2 tile chains and 16 top chains pass; chains 0, 4, 8, 10
                                   are now 1,410 flops and return their data true
flat timing                        func setup +4.3 / +132.5 / +203.2 ps, hold +28.3 / +16.9 /
                                   +8.3 ps at SS / TT / FF; shift passes; 0 drivers unannotated
unwrap loop                        +40.7 ps at SS (bit 4; bits 2 and 3 +131.9 and +188.5 ps)
latency, gate netlists             20 cycles, fixed
four-state reset                   RTL (patched) and gate netlists pass
pilot-slip runs, gate netlists     9 of 9 pass
floorplan, top                     5054 of 5054 flops stitched with 4 spare flops in use;
                                   utilization 49.2% fails as for release 1.2 (listed)
slice retention                    99.6% in every tile
drop with the tiles spread         1.29% VDD, 1.56% VSS at 216.85 mW
power sources                      match the ECO's M9 straps
=================================  ==========================================================

The ECO's floorplan check first failed on its scan chains, because it
counted the four spare flops put to use as stitched but not as flops (5054
of 5050). Commit 5eb3e89 counts a spare flop whose D is off its tie net as
in use, and the check was run again in the same clone; the report above is
that run's. ``make signoff`` ended with an error status, from the listed
utilization and, in its first pass, from the stage fault above.

``make handoff`` in the same clone assembled release 1.3's hand-off in 1.5
s from what ``make signoff`` had built (71 files in the manifest, 385
spares in ``cpr_top_spares.tsv``).

Continuous integration is recorded in runs/release-1.3.rst.
