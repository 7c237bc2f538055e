Tile sign-off with its own bench
================================

The tile's sign-off now runs the tile's own bench (``tile_datapath``,
``tile_resets`` and ``tile_workload``), which counts at a release, in place
of the top's bench with an extra tile bench beside it (runs/bench-gaps.rst).
Its power now comes from ``tile_workload``, tile 0's ports from the top's
``workload`` replayed cycle for cycle. The layout was rebuilt by ``make``
after a change to a shared stage script and came out byte for byte the
same: the tile's DEF, GDS and LEF have the SHA-256 of run
``cpr_tile-outline``.

The first run failed only ``record``, because the figures of the top's
bench (throughput, latency, steady state) are no longer measured at the
tile. The run was repeated with ``--record``, and runs/signoff.csv now holds
the tile's new figures.

::

    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=17.97 period_ns=0.941 setup_slack_ns=0.023692 hold_slack_ns=0.009742

=================================  ====================  ===================
Figure                             ``cpr_tile-outline``  this run
=================================  ====================  ===================
power (mW)                         17.98                 17.97
static drop                        0.48%                 0.48%
setup / hold slack (ps)            +23.7 / +9.7          +23.7 / +9.7
control mutants, release benches   14 of 20              20 of 20
verdict                            PASS                  PASS
=================================  ====================  ===================

Not run here: gate-level simulation of the new tile runs outside sign-off's
``gatesim`` check, which passed.
