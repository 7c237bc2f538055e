Mutants and coverage
====================

``signoff run signoff/NAME.toml --only coverage,mutants`` was run at both
levels on the RTL at NUM_PHASES = 20. Line and branch coverage were 100% at
both levels from the first run (top: 425 of 425 lines, 129 of 129 branches).

The first runs (commits c57f52c and dc39a1b with the bench of bae3c96) left
survivors. At the tile they were one-LSB errors in a squared distance and in
two rotator sums, which rarely move the minimum, and six stuck bits in the
tile's registered reset and valid pipeline, which only change when the tile's
registers load and so never reach the top's ports. At the top the mutant bar
failed:

::

    FAIL  mutants      1 of 2 items passed, 1852 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Three kinds of test were added, without any change to the design:

* ``near_ties``, 1,520 single blocks whose window sums at two neighbouring
  test phases tie or differ by one, found with the reference model, so that
  a one-LSB error in a metric or a rotated component moves the decided phase
  and shows on ``dm_data``;
* a tile bench (``tb/cpr_tile_tb.sv``, runs ``tile_datapath`` and
  ``tile_resets``) that checks ``sum_data`` and ``out_data`` in every cycle,
  including the hold between valid inputs and across resets, run by the
  tile's configuration as an extra bench;
* ``packets`` now checks that a write to any other register, and an unused
  opcode, leave both ``STATUS`` flags alone.

===========================  ================  ================
Level, draw                  First run         After the tests
===========================  ================  ================
tile, all modules            26 of 30          30 of 30
tile, control logic          14 of 20          20 of 20
top, all modules             23 of 30          29 of 30
top, control logic           18 of 20          18 of 20
===========================  ================  ================

The RTL of the delay-line control and the configuration registers changed
while the first top run was in progress, so the second top run drew partly
different mutants.

Three top mutants survive, and we found no short test that reaches them:

* ``cpr_input_stage.sv:22``, ``eq_frame_start & eq_valid`` with
  ``eq_valid`` stuck at 1. Every user of the slot's frame-start bit also
  requires the slot's valid bit, so no port changes. The runs already give
  ``eq_frame_start`` on empty and packet slots. The proof did not finish in
  its time, so the tool keeps it as a survivor.
* ``cpr_reset.sv:11``, row 0's reset copy stuck high. Only the valid bits
  inside tiles 0 and 1 change, which gate their clocks. The top masks tile
  outputs with its own valid bits, which reset clears. The tile bench checks
  the tile's own reset behaviour.
* ``cpr_feed.sv:76``, a feed-stage clock enable stuck on. The extra loads
  are never read, because every reader checks the same stage's valid or
  response bit.

The ``near_ties`` run caught the 8QAM slicer mutant with only 2 of its
1,520 blocks, and without the extra bench, which does not count at a
release, the tile's own bench caught exactly the 70% bar of control mutants.
Both were closed later with directed 8QAM near ties and the tile's own bench,
and the three survivors above were left as they are (run record "Bench
gaps").

The top mutant run took 1,230 s with 4 cores, which is most of CI's
20-minute aim on its own.
