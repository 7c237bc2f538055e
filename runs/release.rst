Release 1.0
===========

Release 1.0 is the final databases of the tile (run ``cpr_tile-bench``) and
of the top (run ``cpr_top-grid``), built by the flow of commit 2024b8f and
unchanged by the later commits, which touch documents, records, the
hand-off's assembly and the own checks only. The sign-off command was run
with ``--release`` on both levels of those databases, at commit 7e39143
for the tile and 5674f1e for the top (the same configurations). A release allows nothing open, so the top's
pending drop item counts as a failure there.

::

    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cpr_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    FAIL  ir           0 of 2 items passed, 1051 s
            fail drop/VDD: 2.964 % (at most 2), 20.7 mV at u_tile_4 (80.676, 66.723)
            fail drop/VSS: 2.2411 % (at most 2), 15.7 mV at u_tile_1 (309.042, 158.499)

Every other check of the top passed at the release bars, ``record``
included: bench, coverage, mutants, equivalence, the RTL proof, gate-level
simulation, timing at SS, TT and FF in both modes, clocks, electrical
limits, placement, routing, the grid, LVS and DRC. The drop item is the
analysis's loading of the tiles, described in runs/cpr_top-grid.rst and
listed in signoff/pending with a reason that starts with ``tool:``. The
project's own analysis with each tile's current spread along its pins
stands in for it (runs/check-ir-spread.txt: 1.18% VDD, 1.57% VSS).

===================================  ===================  ===================
Figure (release runs)                cpr_tile             cpr_top
===================================  ===================  ===================
verdict                              PASS                 FAIL (ir, tool)
setup slack, SS (ps)                 +23.7                +16.5
hold slack, FF (ps)                  +9.7                 +10.1
static drop                          0.48%                2.96% / 2.24%
power (mW)                           17.97                217.07
DRC beyond stock rules               none                 none
===================================  ===================  ===================

``make signoff`` (which builds the hand-off first) from a clean checkout
of commit d862bfa is recorded in runs/clean-signoff.rst: tile PASS, top
OPEN on the same drop item, the hand-off assembled with its view
comparison failing, and the own checks failing only on flat timing. CI
(``.ci/run``) passed from a fresh clone of commit b186f49 with an empty
HOME in 21 minutes. The release is tagged ``release-1.0``.

Not judged by these runs: the SRAMs' layouts, which are empty, and their
timing, which rests on typical-only views; the tile's inside by the top's
LVS, which traces to the tile's pins.
