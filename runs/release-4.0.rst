Release 4.0
===========

Release 4.0 is release 2.1's block for a memory set of single-port SRAMs
only: the delay line of each tile row is a pair of ``fakeram7_128x64``,
written in stage 4 and read 11 addresses behind in stage 15, on a spine
wide enough for the pairs (specification, "Single-port memory set"). Its
tile is release 2.1's, unchanged. The layout runs are in
runs/cpr_top_sp-layout.rst, the crosstalk misses of the last layout and
the ECO that closes them in runs/cpr_top_sp-crosstalk.rst, the power bar's
derivation in runs/sp-sram-power.rst and the bank assertion's record in
runs/sp-delay-assertion.rst. The plan was reviewed while the first layout
was being placed and routed (doc/design_review.rst, SP1 to SP5).

Its databases are those of run ``clean-signoff-4.0``: ``make signoff`` in
a fresh clone of commit e2a50ef with an empty build folder, at 8 threads,
which built release 2.1's tile and the single-port top from their sources
(``make sp``, the crosstalk ECO after the final stage), ran the sign-off
command on both and the own checks, followed by ``make handoff``.
``make signoff`` took 77 min 28 s and ended without error, every own check
passing. ``make handoff`` then took 1 s, since ``make sp`` had built every
view. Afterwards ``git status`` in the clone was empty, and all 88 rows of
the hand-off's MANIFEST.tsv carry commit e2a50ef without changes. The
own checks' reports in runs/sp/ are the clean run's, copied from its
build folder (the report of run sp-3's crosstalk misses stays beside them
as check-crosstalk-sp-3.txt). Release 2.1's tile figures equal its
release's. The working checkout ran the release runs and CI at the same
time, so the times are longer than on a quiet machine.

An earlier clean run, ``clean-signoff-4.0-pre-eco``, did the same from
commit 0a0089a, before the ECO (79 min 11 s). It gave the same sign-off
verdicts, and its own checks failed on the crosstalk check alone, every
report byte for byte the working checkout's; its databases are run sp-3's,
and it decided that the misses were the layout's and not the checkout's.

Sign-off
--------

The record rows of the top (runs/signoff.csv) were written from run sp-3's
databases with ``--record`` before the clean runs, so that a clean run
writes nothing into the checkout. The ECO moves no recorded figure by more
than the record check's bars, and the check passes (19 of 19).

::

    SIGNOFF PASS cpr_tile_narrow: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cpr_top_sp (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
    FAIL  ir  (open: tool rows)
            fail drop/VDD: 2.9341 % (at most 2), 20.5 mV at u_tile_4 (80.676, 66.723)
            fail drop/VSS: 2.8219 % (at most 2), 19.8 mV at u_tile_1 (317.034, 158.499)

The top's figures: +47.0 ps of setup at SS and +6.9 ps of hold at FF,
232.46 mW, 22,524 synthesized cells, 73,771 um2 of die, and both planted
faults of the delay line caught.

The release runs (``make signoff-sp-release``, in the working checkout on
the same databases) allow nothing open, so the top's pending drop items
count as failures there:

::

    SIGNOFF PASS cpr_tile_narrow: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cpr_top_sp (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt

The two release runs took 65 min together at three jobs each, beside the
clean run (before the ECO they gave the same verdicts, in 72 min).

Own checks
----------

=================================  =========================================================
Check (runs/sp/)                   Result on the clean run
=================================  =========================================================
scan shift, tile and top           pass, 16 chains of 1,426 or 1,427 flops end to end
flat timing                        pass, func +41.4 ps setup (SS), +8.0 ps hold (FF)
unwrap loop                        pass, +62.7 ps; +43.5 ps with the crosstalk term
latency on the gate netlists       pass, 20 cycles, 16 symbols a cycle
four-state reset                   pass, RTL and gate netlists
floorplan, tile and top            pass, spine 51.2%, tile 57.5%, 0 stream wires over a tile
slice retention                    pass, 99.6% in every tile
bump points against M9 straps      pass
drop with tiles spread             pass, 0.96% / 0.83%, swapped 1.01% / 0.81%
crosstalk timing                   pass, with the term merged +3.6 / +2.1 ps, flat +7.2 / +2.9
flag runs on the gate netlists     pass, 9 runs
=================================  =========================================================

Hand-off
--------

``make handoff`` gives build/sp/handoff/ with release 2.1's tile and the
single-port top: GDS, LEF (the top's with its free M7 tracks opened),
Liberty and SPEF at SS, TT and FF, the final netlists, the SDC of each
mode and the spare lists, with the view check and MANIFEST.tsv. SHA-256
prefixes of the main files of the clean run:

=============================  ============
File                           SHA-256
=============================  ============
cpr_top/cpr_top.gds            add7dcf831c6
cpr_top/cpr_top.lef            d3ca4ce49a3d
cpr_top/cpr_top.v              176e584cb06c
cpr_top/cpr_top_ss.lib         b9c16e327b59
cpr_tile/cpr_tile.gds          cec6b9052b5f
=============================  ============

The view check passes (0.0 ps on setup and hold, 0.1 ps on
clock-to-output).

CI (``.ci/run``) passed from a fresh clone of commit e2a50ef, with an
empty HOME, in 896 s, while the clean run's own checks and the release
runs went on beside it (and in 945 s from commit 0abbfc8, before the
ECO).

What is open
------------

* The top's static drop at the tiles' single analysis nodes (2.93% VDD,
  2.82% VSS), a limit of the sign-off command's analysis (``tool:`` rows);
  the own analysis with each tile's current spread reads 0.96% and 0.83%.
* Power: 232.46 mW against the bar of 218.46 mW.
* The tile's 66 hold buffers against the 40 that release 1.2 asked for a
  tile, as released in release 2.1.

The tile is signed off. The top is not, and the block is not signed off.
