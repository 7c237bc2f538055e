Release 2.1 at 888 ps
=====================

Before any layout of the 1.125 GHz speed grade, release 2.1's final
databases (commit 3ae8081's build of ``make narrow``) were timed against
the speed grade's limits: sign-off's timing groups at each level
(``signoff run signoff/cpr_tile_fast.toml -D tile=build/narrow/tile --only
timing`` and ``signoff run signoff/cpr_top_fast.toml -D build=build/narrow
--only timing``), then the flat check, the unwrap check and the crosstalk
check on the same databases, with the top's hand-off SDC replayed from
``flow/constraints/cpr_top_fast.sdc`` on release 2.1's final top. The
reports are in runs/fast-analysis/, and ``flow/timing_classes.py`` grouped
the endpoints by class (runs/fast-analysis/timing-classes.txt).

Sign-off
--------

::

    cpr_tile_fast on release 2.1's tile: slack 30 of 30 passed
        figures: period_ns=0.888 setup_slack_ns=0.00014 hold_slack_ns=0.011348
    cpr_top_fast on release 2.1's top: slack 35 of 36 passed
        fail min_period/func/SS: -0.008493 ns (at least 0), u_tile_0/clk; 8 of 8 endpoints miss
        figures: period_ns=0.888 setup_slack_ns=0.023137 hold_slack_ns=0.008331

Setup falls by the 53 ps of the period at both levels. The tile keeps
+0.1 ps, 13 endpoints of its distance adders under the speed grade's
+10 ps target. The top's own worst is +23.1 ps (partial sums into the
window), but its check of the tiles' minimum period fails, since the
tile's Liberty carries the tile's internal paths. Hold does not move.

Flat, unwrap and crosstalk
--------------------------

The flat check reads -11.6 ps at SS on the distance adders in
``u_tile_7`` and ``u_tile_4`` (release 2.1: +41.4 ps), and hold +9.9 ps at
FF. The unwrap loop has +19.9 ps without the term. With the term:

==========  ===========================  ===========================
Level       Setup at SS (ps),            Hold at FF (ps),
            without / with the term      without / with the term
==========  ===========================  ===========================
Tile        +0.0 / -26.6                 +11.4 / +11.0
Top         +20.9 / -30.4                +8.4 / +3.3
Flat        -3.7 / -38.8                 +8.4 / +3.3
Merged      -11.7 / -48.2                +9.9 / +4.2
==========  ===========================  ===========================

The calibration passes: without the term each level is within 2.2 ps of
sign-off on its bars, and no class of endpoints reads more than 0.1 ps
better than sign-off. Shift mode passes at every level.

By class
--------

Endpoints under 0 ps with the term in ``func``, and the worst slack:

================================================  ============  ============  ==============  ==============
Class                                             Tile          Top           Flat            Merged
================================================  ============  ============  ==============  ==============
Tile distance and metric adders                   169, -26.6    --            2,412, -38.8    2,803, -48.2
Tile rotators                                     14, -10.4     --            303, -18.8      307, -21.5
Tile derotation                                   16, -11.8     --            177, -18.0      245, -25.1
Partial sums, sum tree, window, minimum search    --            71, -30.2     84, -24.9       102, -36.4
Pilot unit (first pilot symbol registers)         --            16, -30.4     19, -36.1       20, -33.6
Spine sequencers (pattern into pilot advance)     --            4, -18.2      4, -18.1        5, -36.5
Unwrap loop                                       --            1, -1.2       2, -4.3         3, -8.5
SRAM pins                                         --            0, +10.3      0, +3.3         0, +0.5
Stream channels (``eq_``, ``dm_``)                --            0             0               0
================================================  ============  ============  ==============  ==============

Hold passes in every class (worst +3.3 ps, the ``eq_`` inputs at the top).
The clock nets: the term moves no register's clock arrival at any level
(mean late arrival 258.6 ps at the top at SS with and without it), so no
clock net needs a cure.

What follows from it
--------------------

* The tile's adders miss by about 27 ps in the tile and 48 ps merged, so
  the tile must gain at least that under the term, and its minimum period
  must drop under 888 ps for the top's check.
* The top's misses are spine logic that its repair under the term already
  treats (pilot unit, sequencers, window and sum tree); none is a channel
  or an SRAM pin.
* The unwrap loop reads -1.2 ps with the term at the top and -8.5 ps
  merged, so it needs a few ps more, as the plan expected.

The plan (specification, "Speed grade at 1.125 GHz") takes synthesis at
888 ps at both levels, on release 2.1's outline, with every repair timed
with the term as in release 2.1.
