Release 4.0
===========

Release 4.0 is release 2.1's block for a memory set of single-port SRAMs
only: the delay line of each tile row is a pair of ``fakeram7_128x64``,
written in stage 4 and read 11 addresses behind in stage 15, on a spine
wide enough for the pairs (specification, "Single-port memory set"). Its
tile is release 2.1's, unchanged. The layout runs are in
runs/cpr_top_sp-layout.rst, the crosstalk misses of the last layout and
the ECO that closes them in runs/cpr_top_sp-crosstalk.rst, the grid's mend
that opens every free M7 track in runs/cpr_top_sp-m7-corridors.rst, the
tile rails that bring the drop under 2% in runs/cpr_top_sp-tile-stacks.rst,
the power bar's
derivation in runs/sp-sram-power.rst and the bank assertion's record in
runs/sp-delay-assertion.rst. The plan was reviewed while the first layout
was being placed and routed (doc/design_review.rst, SP1 to SP5).

Its databases are those of run ``clean-signoff-4.0c``: ``make signoff``
in a fresh clone of commit d06e322 with an empty build folder, at 8
threads, which built release 2.1's tile and the single-port top from their
sources (``make sp``, the crosstalk ECO after the final stage), ran the
sign-off command on both and the own checks, followed by ``make handoff``.
Together they took 56 min 20 s and ended without error, every own check
passing. Afterwards ``git status`` in the clone was empty, and all 89 rows
of the hand-off's MANIFEST.tsv carry commit d06e322 without changes. The
own checks'
reports in runs/sp/ are the clean run's, copied from its build folder (the report of run sp-3's crosstalk misses stays beside them as
check-crosstalk-sp-3.txt, and the floorplan check of the grid before its
mend as check-floorplan-cpr_top-before-m7.txt). Release 2.1's tile figures
equal its release's.

Two clean runs came before it on earlier grids, with the top SIGNOFF
OPEN on its drop. ``clean-signoff-4.0`` built commit e2a50ef in 77 min
28 s; its tile stacks took the kit's wide V6 cut, which closed 208 of the
2,071 free M7 tracks, and read 2.93% and 2.82%. ``clean-signoff-4.0b``
built commit 6a2b0c9 in 58 min 45 s with one column of four single V6 cuts
a stack, which opened every track and read 3.09% and 2.98%. Neither grid
change moves a cell or a signal wire: the final netlist of all three runs
is byte for byte the same (SHA-256 176e584cb06c), and only the GDS and the
views change. An earlier run,
``clean-signoff-4.0-pre-eco``, did the same from commit 0a0089a before the
crosstalk ECO (79 min 11 s); its own checks failed on the crosstalk check
alone.

Sign-off
--------

The record rows of the top (runs/signoff.csv) were written from run sp-3's
databases with ``--record`` before the clean runs, so that a clean run
writes nothing into the checkout. Neither the ECO nor the grid's mend moves
a recorded figure by more than the record check's bars, and the check
passes (19 of 19).

::

    SIGNOFF PASS cpr_tile_narrow: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_top_sp: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  ir           2 of 2 items passed, 392.9 s
            pass drop/VDD: 1.658 % (at most 2), 11.6 mV at u_tile_4 (80.676, 66.723)
            pass drop/VSS: 1.5769 % (at most 2), 11 mV at u_tile_3 (317.034, 112.419)

The DRC shows no class beyond a stock block's (122,248 markers in 15 stock
rules, on 152 of the die's 760 windows; runs/cpr_top_sp-tile-stacks.rst
lists the classes that the rails changed).

The top's figures: +47.0 ps of setup at SS and +6.9 ps of hold at FF,
232.46 mW, 22,524 synthesized cells, 73,771 um2 of die, and both planted
faults of the delay line caught.

The release runs (``make signoff-sp-release`` runs the same two commands,
``signoff run ... --release``), which allow nothing open, ran in the clean
clone on its databases after ``make handoff``:

::

    SIGNOFF PASS cpr_tile_narrow: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_top_sp: 31 passed; not applicable: frozen, antenna, rebuilt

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
floorplan, tile and top            pass, spine 51.2%, tile 57.5%, 0 stream wires over a tile,
                                   2,071 of 2,071 free M7 tracks open
slice retention                    pass, 99.6% in every tile
bump points against M9 straps      pass
drop with tiles spread             pass, 0.96% / 0.83%, swapped 1.01% / 0.81%; worst tile
                                   slice 2.7 / 2.7 mV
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
cpr_top/cpr_top.gds            85fb454c00f5
cpr_top/cpr_top.lef            d93ef2d26dde
cpr_top/cpr_top.v              176e584cb06c
cpr_top/cpr_top_ss.lib         b9c16e327b59
cpr_tile/cpr_tile.gds          cec6b9052b5f
=============================  ============

The view check passes (0.0 ps on setup and hold, 0.1 ps on
clock-to-output).

CI (``.ci/run``) passed from a fresh clone of commit d06e322, with an
empty HOME, in 750 s, while the clean run went on beside it, and again
from commit 2b30730 in 769 s. A second DRC sample of the clean run's GDS,
drawn with ``--seed 7``, passes too.

What is open
------------

* Power: 232.46 mW against the bar of 218.46 mW.
* The tile's 66 hold buffers against the 40 that release 1.2 asked for a
  tile, as released in release 2.1.

Both levels give SIGNOFF PASS, also with ``--release``, and every own
check passes, so release 4.0 is signed off. The power and hold-buffer
bars above were asked for beyond the requirements and stay listed.
