Hand-off views: clock-to-output against the top's own timing
============================================================

The comparison of the top's Liberty views with the top's own timing at its
stream ports failed in release 1.0: clock-to-output at the ``dm_`` pins
differed by up to 9.1 ps (2.2% at SS, ``dm_data[163]``) against a tolerance
of 2%. The views had been written with four or five loads a table, so the
sparse index looked like the cause. It was not.

Cause
-----

Liberty indexes a clock-to-output table by the pin's whole load, its own
``capacitance`` plus what is outside. The views give each port its wire
inside the block as pin capacitance, up to 7.38 fF on ``dm_data[224]``.
The flow's timer and OpenSTA both load an output of the view with the
SDC's 10 fF plus that, and read ``dm_data[224]`` at 17.38 fF. The check
(``flow/check_views.py``) read the tables at the SDC's 10 fF alone, so it
compared the view at the wrong load. With the view placed in a chip netlist
as a cell, its ``dm_`` arrivals matched the top's own timing within 0.90 ps
(views as written) in the flow's timer, and ``dm_data[224]`` gave the top's
own 382.67 and 333.45 ps in OpenSTA.

Fix
---

- The check reads each clock-to-output table at the SDC's load plus the
  pin's own capacitance. Its tolerances stay 2 ps on setup and hold and 2%
  on clock-to-output.
- Every port table is timed again on an index of the flow's own, in each
  view's one-corner session, after ``write_timing_model``
  (``flow/scripts/view_tables.tcl``, ``flow/liberty_tables.py``). Slews run
  0, 5, 10, 15, 20, 30, 40, 60, 80 and 160 ps and the port's written limit,
  which brackets the slews met inside the top at SS (3 to 66 ps at the
  tile's pins, 13 to 47 ps at the top's inputs, 19 ps at ``clk``). Loads
  run from the pin's own capacitance through 1.25, 2.5, 5, 7.5, 10, 12.5,
  15, 20, 30 and 46.08 fF to the written 92.16 fF. Every arc and check that
  the writer emits is kept, and the clock pin's pulse-width and clock-tree
  tables keep their written values.
- The same session also times the writer's own index points and fails
  above 5 ps, so a new table cannot come from a different method. Largest
  differences at the writer's own points (ps):

  ===========  =====  =====  ====  =====
  View         setup  hold   late  early
  ===========  =====  =====  ====  =====
  tile, SS     0.13   0.01   0.51  0.12
  tile, FF     0.18   0.01   0.25  0.01
  tile, TT     0.13   0.01   0.34  0.01
  top, SS      2.34   0.01   1.08  0.17
  top, FF      2.37   0.01   0.53  0.07
  top, TT      2.35   0.01   0.54  0.06
  ===========  =====  =====  ====  =====

  The top's 2.3 ps of setup is at ``eq_data[220]`` for input slews of
  20 ps and more. The delay calculator lets that port's wire grow from
  5.28 to 7.62 ps with the slew, where the writer keeps its ideal-slew
  value. At a slew of 0 the two agree to 0.01 ps.
- The hand-off rule looked for ``result: PASS``, which the check never
  prints, so it would have failed a passing comparison. It now looks for
  ``result: pass``.

Figures
-------

The comparison on release 1.0's final top database, largest difference over
all ports (ps), before and after:

======  ======  ==================  ====================  ===================
Corner  Figure  1.0 (old reading)   views as written,     new tables,
                                    new reading           new reading
======  ======  ==================  ====================  ===================
SS      late    9.1 pass            0.9 pass              0.0 pass
SS      early   8.7 FAIL            0.5 pass              0.0 pass
TT      late    7.8 FAIL            0.5 pass              0.0 pass
TT      early   7.3 FAIL            0.3 pass              0.0 pass
FF      late    7.3 FAIL            0.5 pass              0.0 pass
FF      early   6.8 FAIL            0.3 pass              0.0 pass
======  ======  ==================  ====================  ===================

Setup and hold read 0.0 ps in every column. These figures were taken on
copies of the final databases in a scratch folder. The views of the final
databases of release 1.1 are rebuilt by ``make handoff`` from a clean
checkout, and that run's comparison is the one that counts
(runs/clean-signoff-1.1.rst).

The changed check was run on a bad input, the TT view against the SS
timing, and failed as it should::

    ss  late  291  493.9  666.3  159.3  dm_data[190] rise  FAIL
    result: FAIL

Not checked: nothing compares the tile's views with the tile's own timing
at its ports. They are exercised only by the reproduction figures above and
by the top's sessions, which load them.
