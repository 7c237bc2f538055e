Release 4.0
===========

Release 4.0 is release 2.1's block for a memory set of single-port SRAMs
only: the delay line of each tile row is a pair of ``fakeram7_128x64``,
written in stage 4 and read 11 addresses behind in stage 15, on a spine
wide enough for the pairs (specification, "Single-port memory set"). Its
tile is release 2.1's, unchanged. The layout runs are in
runs/cpr_top_sp-layout.rst, the power bar's derivation in
runs/sp-sram-power.rst, the bank assertion's record in
runs/sp-delay-assertion.rst and the crosstalk misses with the attempt to
close them in runs/cpr_top_sp-crosstalk.rst. The plan was reviewed while
the first layout was being placed and routed (doc/design_review.rst, SP1
to SP5).

Its databases are those of run ``clean-signoff-4.0``: ``make signoff`` in
a fresh clone of commit 0a0089a with an empty build folder, at 8 threads,
which built release 2.1's tile and the single-port top from their sources
(``make sp``), ran the sign-off command on both and the own checks,
followed by ``make handoff``. The design has not changed since commit
36271de, on which the working checkout's run sp-3 was made, and the later
commits before 0a0089a changed records only.
``make signoff`` took 79 min 11 s and ended with make's error from the
own checks, on the crosstalk check alone, as listed. ``make handoff`` then
took 1 s, since ``make sp`` had built every view. Afterwards ``git
status`` in the clone was empty, and all 86 rows of the hand-off's
MANIFEST.tsv carry commit 0a0089a without changes. Every own-check report
of the clean run is byte for byte the committed one in runs/sp/, and every
figure of its two sign-off reports equals the working run's but the
simulator's run time. The working checkout ran release 2.1's tile and both
sign-off commands at the same time, and CI ran beside the clean run's own
checks, so the times above are longer than on a quiet machine.

Sign-off
--------

The record rows of the top (runs/signoff.csv) were written from run sp-3's
databases with ``--record`` before the clean run, so that the clean run
writes nothing into the checkout.

::

    SIGNOFF PASS cpr_tile_narrow: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cpr_top_sp (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
    FAIL  ir  (open: tool rows)
            fail drop/VDD: 2.9341 % (at most 2), 20.5 mV at u_tile_4 (80.676, 66.723)
            fail drop/VSS: 2.8219 % (at most 2), 19.8 mV at u_tile_1 (317.034, 158.499)

The top's figures: +47.0 ps of setup at SS and +6.9 ps of hold at FF,
232.43 mW, 22,524 synthesized cells, 73,771 um2 of die, the record check
within its bars (19 of 19), and both planted faults of the delay line
caught.

The release runs (``make signoff-sp-release``, in the working checkout on
run sp-3's databases) allow nothing open, so the top's pending drop items
count as failures there:

::

    SIGNOFF PASS cpr_tile_narrow: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cpr_top_sp (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt

The two release runs took 72 min 15 s together at three jobs each.

Own checks
----------

=================================  =========================================================
Check (runs/sp/)                   Result on the clean run
=================================  =========================================================
scan shift, tile and top           pass, 16 chains of 1,426 or 1,427 flops end to end
flat timing                        pass, func +41.4 ps setup (SS), +8.0 ps hold (FF)
unwrap loop                        pass, +62.7 ps
latency on the gate netlists       pass, 20 cycles, 16 symbols a cycle
four-state reset                   pass, RTL and gate netlists
floorplan, tile and top            pass, spine 51.2%, tile 57.5%, 0 stream wires over a tile
slice retention                    pass, 99.6% in every tile
bump points against M9 straps      pass
drop with tiles spread             pass, 0.96% / 0.83%, swapped 1.01% / 0.81%
crosstalk timing                   FAIL, 4 of 16 bars (runs/cpr_top_sp-crosstalk.rst)
flag runs on the gate netlists     pass, 9 runs
=================================  =========================================================

Hand-off
--------

``make handoff`` gives build/sp/handoff/ with release 2.1's tile and the
single-port top: GDS, LEF (the top's with its free M7 tracks opened),
Liberty and SPEF at SS, TT and FF, the final netlists, the SDC of each
mode and the spare lists, with the view check (pass, 0.0 ps on setup and
hold, 0.1 ps on clock-to-output) and MANIFEST.tsv. SHA-256 prefixes of the
main files of the clean run:

=============================  ============
File                           SHA-256
=============================  ============
cpr_top/cpr_top.gds            75f60149b0b3
cpr_top/cpr_top.lef            d3ca4ce49a3d
cpr_top/cpr_top.v              e489654482cb
cpr_top/cpr_top_ss.lib         1bce899c93d8
cpr_tile/cpr_tile.gds          cec6b9052b5f
=============================  ============

CI (``.ci/run``) passed from a fresh clone of commit 0abbfc8, with an
empty HOME, in 945 s while the clean run's own checks ran. That commit adds
to 0a0089a only records and the make target that lists the pins against
release 2.1's.

What is open
------------

* The top's static drop at the tiles' single analysis nodes (2.93% VDD,
  2.82% VSS), a limit of the sign-off command's analysis (``tool:`` rows);
  the own analysis with each tile's current spread reads 0.96% and 0.83%.
* The crosstalk check with the term: setup -12.2 ps on one partial sum of
  ``u_tile_2`` on the merged layout, and hold -1.9 to -3.0 ps at the
  ``eq_`` inputs' registers at the top, flat and merged.
* Power: 232.43 mW against the bar of 218.46 mW.
* The tile's 66 hold buffers against the 40 that release 1.2 asked for a
  tile, as released in release 2.1.

The tile is signed off. The top is not, and the block is not signed off.
