Bench gaps
==========

Four gaps were left in the testbench after the runs of the record "Mutants and
coverage".
The pilot counter stayed below about 100 in every run, so neither its wrap at
4,096 entries nor any pilot word above 63 was used. No run sent packets
between the blocks of a 4,096-position frame or read back what it had
written. The 8QAM slicer mutant of the top's draw was caught by 2 of the
1,520 blocks of ``near_ties``. Six control mutants of the tile were caught
only by its extra bench, which does not count at a release.

All stimulus and expected data come from tests/gen_cases.py, and the RTL is
unchanged.

New and extended runs
---------------------

=================  =====  =================================================================
Run                Level  What it does
=================  =====  =================================================================
``pilot_wrap``     top    New. Writes all 256 pilot words (4,096 entries) and a 48-position
                          pattern with 13, 11 and 15 pilot flags in its three words, so the
                          counter moves 39 entries every three blocks. A frame of 330
                          blocks takes the counter to entry 4,095 and across the wrap
                          (4,069, 4,080, 4,095, then 12). A second frame climbs to 3,900,
                          where ``PILOT_LEN`` is cut to 99 and the counter drops by about
                          87 a block back below 100. The carrier jumps by quarter turns and
                          whole steps, so every block rests on its own pilot. Words 64 to
                          255 are read back between blocks. 690 blocks, 492 of them on
                          entries above 1,023, all 256 words used.
``patterns_long``  top    Extended. After the two frames it had, a 4,096-position frame
                          of 270 blocks and a 4,095-position frame of 300 blocks with a
                          packet after every third block, in turn: a write to the word
                          just read, to the next block's word and to word 0, reads of a
                          random word, of the word just read and of a pilot word, and
                          reads of ``PHASE`` and ``PATTERN_LEN``. Past the first wrap of
                          the shorter frame each block takes 15 lanes from the previous
                          block's word. Then every table word that the run wrote is read
                          back (256 format words, 3 pilot words).
``near_ties``      top    Extended by 1,520 blocks of 8QAM alone (40 rounds over every
                          pair of neighbouring phases, each way). At the winning phase two
                          lanes sit within about one LSB of an inner-outer boundary and
                          twelve lie on the outer point's side of such a boundary, 40% to
                          97% of the way to it and up to 14 LSB along it. The boundary,
                          the side and the lanes that carry them move on from block to
                          block. Each lane carries a boundary lane at every winning phase
                          and at least four of the eight sides (all eight in 288 of the
                          320 pairs of lane and phase).
``tile_workload``  tile   New. Tile 0's ports through the top's ``workload`` case, cycle
                          for cycle, checked at ``sum_data`` and ``out_data``. It gives
                          the tile's power (``[power]`` in signoff/cpr_tile.toml).
=================  =====  =================================================================

The 8QAM lanes peak at the winning phase, because the metric falls on either
side of a boundary by about 200 a step. The other lanes of those blocks
therefore sit on outer points, and the carrier lies less than half a step
from the winning phase, which keeps both phases of the pair below the rest.
The generator stops if a block finds no near tie.

Each run passes in Verilator as sign-off builds it (``signoff run ...
--only lock,design,bench``, runs ``so-bench-top`` and ``so-bench-tile``) and
in the simulator through tools/sim_bench.sh. All 15 runs of both benches
together take 1.4 s of simulation. ``near_ties`` grew from 3,087 to 6,131
cycles, and the generator from about 19 s to 53 s.

Failing first
-------------

Each new part was shown to fail before it was committed, and so were the two
reset runs named under "Resets". The faults were planted in scratch copies of
the model and the generator outside the repository, and the mutant in
sign-off's own mutant build.

=================  ==========================================================  ==========================================
Run                Fault                                                       Result
=================  ==========================================================  ==========================================
``pilot_wrap``     model reads pilot word ``(count >> 4) & 63``                5,378 mismatches from cycle 405
``pilot_wrap``     model counter set to 0 at the wrap, not less the length     944 mismatches from cycle 761, the first
                                                                               block after the wrap
``patterns_long``  model in which a format-table read packet replaces the      8 mismatches at cycle 1,539
                   previous block's word
``near_ties``      the top's 8QAM slicer mutant (below)                        14 blocks fail, 12 of them 8QAM blocks
``tile_workload``  each decided phase driven one block late, expectation kept  116 mismatches from cycle 48
``resets``         model that ignores the slot in the first cycle after a      47 mismatches from cycle 55
                   mid-traffic reset
``tile_resets``    expectation with the tile's reset taken unregistered, so a  3,917 mismatches from cycle 5
                   pair or phase in the first cycle after reset would load
=================  ==========================================================  ==========================================

Every run ended in BENCH FAIL. The first lines of three of them:

::

    MISMATCH cycle 405 dm_data lane 0: expected (I 21, Q 23), actual (I -23, Q 21)
    MISMATCH cycle 1539 dm_format lane 0: expected 1, actual 2
    MISMATCH cycle 48 out_data: expected 18413133, actual 372b4512

The generator's own cross-check (the model against the transmitted points
and the bench's record of the tables) stops on each of the four model faults
before any file is written. The bench results above were taken with that
cross-check switched off in the scratch copy.

For ``tile_workload`` the generated stimulus was compared with tile 0's ports
(``rst_n``, ``sym_valid``, ``sym_format``, ``sym_data``, ``dec_valid``,
``dec_phase``, ``dly_data``) probed in a scratch copy of the top bench during
``workload``. All 1,553 probed cycles agree, including the idle cycles, in
which the top holds the symbols, sends format 0, keeps the last decided phase
and delivers the held symbols 13 cycles later on ``dly_data``.

The 8QAM slicer mutant
~~~~~~~~~~~~~~~~~~~~~~

The mutant is number 30 of the top's draw, ``cpr_slicer.sv:67``, bit 7 of
``fold_x`` inverted in ``fold_x >= fold_y``, in tile 4, lane 0 (lane 8 of a
block), test phase 5. It sends a folded symbol with ``fold_x`` of 128 or more
(64 LSB at the slicer's half-LSB resolution) and ``fold_y`` above
``fold_x - 128`` to the inner point, where the outer point is nearer. That is a wedge on the outer point's side of the
inner-outer boundary, 64 to about 86 LSB out along the axis. It shows only
in a block whose minimum is at test phase 5 and whose lane 8 lies in the
wedge.

Replayed with the mutant switched on (the mutant build of
``so-function-top-before``, every mismatch printed):

============================  ==============================
``near_ties``                 Blocks that fail
============================  ==============================
before (commit 191d953)       2 of 1,520 (cycles 63 and 823)
after                         14 of 3,040, 12 of them in the
                              1,520 8QAM blocks
============================  ==============================

To see that this does not rest on the random stream, the 8QAM part was built
again from five other seeds, and each block was checked against a Python
copy of the mutated slicer. Of the 80 blocks whose minimum is at test phase 5,
11 to 16 put lane 8 in the wedge.

The tile's bench
----------------

designs/cpr_tile.json now runs tb/cpr_tile_tb.sv with ``tile_datapath``,
``tile_resets`` and ``tile_workload``, in place of the top's bench with the
tile at ``dut.u_tile_0``. The tile alone checks ``sum_data`` and ``out_data``
in every cycle, which is what the six mutants in the tile's registered reset
and valid pipeline change. The top masks those outputs with its own valid
bits, so its bench cannot see them. The extra bench and the top's SRAM models
have left the tile's configuration. The tile inside the top is still run by
the top's bench and drawn in the top's mutants.

Sign-off takes power from the run that ``[power]`` names. ``tile_workload``
drives the same port activity as tile 0 sees in the top's ``workload`` case
(above), so the tile's power should stay near the 17.98 mW of
``cpr_tile-outline``. The power check was not run here, because it needs
the final layout, which this build does not hold.

Resets
------

Each level has one reset, ``rst_n``. At the top, ``resets`` already applies
it alone in mid-traffic (1, 2 and 30 cycles, with blocks in flight) and puts
an access in the first cycle after it ends: a block after the reset at input
cycles 35 and 211, and a table read packet after those at cycles 98 (format
word 1), 150 (pilot word 3) and 258 (format word 7). Each leaves 20 cycles
later and is checked against the model and against the transmitted points or
the bench's own record of the tables. At the tile, ``tile_resets`` applies
resets of 1, 2, 3 and 6 cycles with pairs and decided phases in every stage
and puts a pair and a phase in the first cycle after each. The tile has no
packets, and the interface specification has it drop that pair and phase,
which the run checks. Both runs now count at a release. No run was added for
this.

Mutants
-------

Runs of ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 4``, before on commit
191d953 (``so-function-tile-before``, ``so-function-top-before``) and after
on commit 6fc347b (``so-function-tile``, ``so-function-top``). The draw did
not change, because the RTL did not.

==========================  ===================  ===================
Level, draw                 Before               After
==========================  ===================  ===================
tile, all modules           30 of 30             30 of 30
tile, control logic         20 of 20             20 of 20
tile, control at release    14 of 20 (70%)       20 of 20
top, all modules            29 of 30             29 of 30
top, control logic          18 of 20             18 of 20
==========================  ===================  ===================

Before, the tile's figures counted its extra bench, and sign-off noted
"control: 70.0% by the design's own bench alone, which is what binds at a
release". After, there is no extra bench, and the six mutants (92, 93, 96,
97, 100 and 109) are caught by ``tile_resets``. Line and branch coverage stay
at 100% at both levels (tile 92 lines and 34 branches, top 425 and 129).
The tile's mutant check took 155 s (158 s before) and the top's 1,188 s
(1,242 s before).

The top's three survivors are the same mutants as before (19 in the input
stage, 96 in the reset copies, 107 in a feed-stage clock enable). No new run
reaches them, and their reasons in the run record "Mutants and coverage"
stand.

CI
--

.ci/run now installs what it uses. It installs ``make`` and ``coreutils``
with apt-get where they are missing, and runs the model, the constant check
and the case generator in a virtual environment of its own (build/ci/venv)
with NumPy pinned in tests/requirements.txt, so no package of the machine's
Python takes part. A run from a fresh clone of commit 0e45a81 in a folder of
its own, with an empty HOME, printed ``CI PASS`` after 20 min 50 s. NumPy
2.4.6 came from that environment, the model's 14 tests passed, the cases
matched the generator, and the top's mutant check took 1,176 s of the run.
No shared lock lay beside that clone, so the lock check read N/A there.

Open
----

* The tile's power from ``tile_workload`` has not been measured. The next
  whole sign-off of the tile gives it, and the top's static drop uses it.
* Gate-level simulation (sign-off's gatesim) of the new and extended runs
  was not run, at either level. At the tile it now runs ``tile_datapath``,
  ``tile_resets`` and ``tile_workload`` from random starts.
* The README's open items still list the tile's extra bench and the 8QAM
  and pilot gaps.
