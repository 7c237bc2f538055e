Release 1.1
===========

Release 1.1 is the final databases of run ``clean-signoff-1.1``: both levels
built by ``make signoff`` from a clean checkout of commit 03264ea
(runs/clean-signoff-1.1.rst). It closes three misses of release 1.0 without
easing any uncertainty, derate, port budget, tolerance or limit.

- Flat timing at the ``dm_`` ports: the flat session took its port
  reference from all registers, the tiles' included. It now reads the
  hand-off SDC's reference register, and passes in both modes at SS, TT and
  FF. The rest of the gap to sign-off is the timers' reading of the
  reference's clock arrival (runs/check-timing-reference.rst).
- The views' clock-to-output: the comparison read the tables at the SDC's
  load without the pin's own capacitance. It now reads them at the pin's
  whole load, and the tables are timed on the flow's own index with 5 and
  10 fF among the points. The comparison passes at SS, TT and FF with 0.0 ps
  (runs/handoff-view-tables.rst).
- The integration notes take every figure table from the final databases'
  reports, through a generator, and name the run.

The sign-off command was run with ``--release`` on both levels of those
databases in the same checkout. A release allows nothing open, so the top's
pending drop item counts as a failure there.

::

    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cpr_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    FAIL  ir           0 of 2 items passed, 1172 s
            fail drop/VDD: 2.9639 % (at most 2), 20.7 mV at u_tile_4 (80.676, 66.723)
            fail drop/VSS: 2.2416 % (at most 2), 15.7 mV at u_tile_1 (309.042, 158.499)

Every other check of the top passed at the release bars, ``record``
included. The drop item is the analysis's loading of the tiles, listed in
signoff/pending with a reason that starts with ``tool:``, and the project's
own analysis with each tile's current spread along its pins stands in for
it (1.18% VDD, 1.61% VSS).

===================================  ===================  ===================
Figure (release runs)                cpr_tile             cpr_top
===================================  ===================  ===================
verdict                              PASS                 FAIL (ir, tool)
setup slack, SS (ps)                 +23.7                +20.8
hold slack, FF (ps)                  +9.7                 +7.1
static drop                          0.48%                2.96% / 2.24%
power (mW)                           17.97                217.04
DRC beyond stock rules               none                 none
===================================  ===================  ===================

The hand-off built by that run (56 files with their manifest) passed its
view comparison, with the integration notes of commit 03264ea.

Hand-off from a clean checkout
------------------------------

``make handoff THREADS=6`` was then run in a fresh clone of commit bf75182,
which carries the integration notes with the final figures, with an empty
build folder. It rebuilt both levels and their views and assembled 61
files with the manifest (the figure tables now among them). The rebuilt
DEFs, GDSs and SS views of both levels are byte for byte those of
``clean-signoff-1.1`` (the same SHA-256), and the view comparison passed at
SS, TT and FF with 0.0 ps. The tagged commit adds only this record, which
the hand-off copies among its records.

Not judged by these runs: the SRAMs' layouts, which are empty, and their
timing, which rests on typical-only views; the tile's inside by the top's
LVS, which traces to the tile's pins.
