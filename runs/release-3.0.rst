Release 3.0
===========

Release 3.0 is the 1.125 GHz speed grade of release 2.1: release 2.1's
function, register map, latency, memories, outline and pins, both levels
synthesized again for 888 ps and laid out on release 2.1's outline with
every repair timed with the crosstalk term (specification, "Speed grade at
1.125 GHz"). The analysis of release 2.1 at 888 ps that the plan started
from is runs/fast-analysis.rst, and the layout runs are in
runs/fast-closure.rst. Its databases are those of run
``clean-signoff-3.0``: ``make signoff`` in a fresh clone of commit
0aaa08d with an empty build folder, at 8 threads, which built both levels
from their sources (``make fast``), ran the sign-off command on both and
the own checks, followed by ``make handoff``. The design has not changed
since commit a208fee, on which the working checkout's run fast-6 was made.
The records written from fast-6 (runs/fast/, runs/signoff.csv) hold for
the clean run's databases: every report of its own checks is byte for
byte the committed one in runs/fast/, and every figure of its two
sign-off reports equals the record rows to their rounding.
The plan was reviewed before the recorded runs
(doc/design_review.rst, S1 to S9).

Sign-off
--------

The record rows of both levels (runs/signoff.csv) were written from run
fast-6's databases with ``--record`` before the clean run, so that the
clean run writes nothing into the checkout.

::

    SIGNOFF PASS cpr_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cpr_top_fast (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
    FAIL  ir  (open: tool rows)
            fail drop/VDD: 2.8777 % (at most 2), 20.1 mV at u_tile_5 (301.158, 66.723)
            fail drop/VSS: 2.3886 % (at most 2), 16.7 mV at u_tile_2 (80.676, 112.419)

The release runs (``make signoff-fast-release``) allow nothing open, so the
top's pending drop items count as failures there:

::

    SIGNOFF PASS cpr_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cpr_top_fast (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.8777 % (at most 2), 20.1 mV at u_tile_5 (301.158, 66.723)
            fail drop/VSS: 2.3886 % (at most 2), 16.7 mV at u_tile_2 (80.676, 112.419)

Both ran on the clean run's databases in its clone (28 min 14 s for the
two). The tile is released. The top is not: its only failure is the drop
at the tiles' single analysis nodes, which reads exactly as in the clean
run, so the release run gave the ``tool:`` rows no new figure.

Clean run and hand-off
----------------------

Run ``clean-signoff-3.0`` took 69 min 22 s for ``make signoff``. It gave
the verdicts above and then ended with make's error (exit status 2),
because the own floorplan checks fail on utilization as listed:

::

    FAIL  utilization                  58.5% (3671 of 6275 um2; final window 54% to 58%)
    make[4]: *** [flow/checks.mk:284: check-floorplan-stage-tile] Error 1
    FAIL  utilization                  53.9% (4085 of 7583 um2; final window 51% to 53%)
    make[4]: *** [flow/checks.mk:290: check-floorplan-stage-top] Error 1

Every other own check passed. ``make handoff`` then assembled the hand-off
in 1 s, and ``git status --short`` printed nothing afterwards, so neither
target wrote into the checkout. The hand-off's MANIFEST.tsv lists 81 files,
each with commit 0aaa08d00f7c and no ``+changes`` mark. The clean run's
databases, by the first 16 hex digits of their SHA-256:

===================  =================  ================
File                 ``cpr_tile_fast``  ``cpr_top_fast``
===================  =================  ================
synthesized netlist  a3c9daa609ae64df   aad4a618fc71d485
final.def            9168f6f9fdbfa62b   ba71723f1f12c46e
final.v              9e0ff752cbdc49bb   1da63d73835ec3c2
final.gds            49ff63587480439a   7dc937291ca6f8c9
===================  =================  ================

Targets
-------

==============================================  ==========================  ==========================
Target                                          Release 3.0 (888 ps)        Release 2.1 (941 ps)
==============================================  ==========================  ==========================
Tile setup at SS / hold at FF (sign-off)        +59.1 / +10.9 ps            +53.1 / +11.3 ps
Top setup at SS / hold at FF (sign-off)         +57.2 / +6.1 ps             +76.1 / +8.3 ps
Crosstalk with the term, tile                   +30.1 / +10.5 ps            +27.6 / +11.0 ps
Crosstalk with the term, top                    +10.6 / +2.2 ps             +25.1 / +3.3 ps
Crosstalk with the term, flat                   +6.1 / +2.2 ps              +18.1 / +3.3 ps
Crosstalk with the term, merged                 +5.2 / +4.8 ps              +8.8 / +4.2 ps
Flat check, func at SS / FF                     +50.4 / +6.7 ps             +41.4 / +9.9 ps
Unwrap loop, check / with / without the term    +169.9 / +145.2 / +173.9    +72.9 / +56.0 / +77.8
Stream ports with the term (setup at SS)        over 40 ps                  over 40 ps
Drop-in pins against release 2.1                587 of 587 equal            (587 equal to 2.0's)
Tile utilization (window 54% to 58%)            58.5%, listed               57.5%
Spine utilization (window 51% to 53%)           53.9%, listed               52.6%
SLVT, tile / top                                31.1% / 26.4%               27.8% / 20.5%
Hold buffers, top / tile                        179 / 75                    129 / 66
Repair buffers, tile                            3,208                       2,472
Spares, tile / top                              312 / 336                   312 / 336
Overflow, routing violations                    0, 0                        0, 0
Drop, tile (sign-off)                           0.49%                       0.42%
Drop, top at the tiles' nodes (tool rows)       2.88% / 2.39%               2.68% / 2.23%
Drop, top with the tiles spread (own check)     1.54% / 1.23%               1.48% / 0.94%
Block power on the released workload            232.33 mW at 1.125 GHz      217.84 mW at 1.0625 GHz
Tile power                                      19.86 mW                    18.50 mW
Scan chains                                     16 of 1,409 or 1,410        the same
==============================================  ==========================  ==========================

The power target of 235 mW is met (release 2.1's 217.84 mW scaled with
the clock is 230.6 mW). Scaled the same way, release 2.1's tile would read
19.60 mW and its top's own cells and SRAMs 54.9 mW; release 3.0 reads
19.86 mW a tile (2.1 mW more over eight, of which the tile's repair
buffers give 0.30 mW a tile: 3,208 against 2,472,
runs/fast/power-cpr_tile_fast.txt) and 55.5 mW at the top. The 3 mW that
the analysis adds to each SRAM does not scale with the clock.

Function: the locked bench's 12 runs and the flag's 9 pass on the patched
RTL, coverage is 100% of lines and branches, mutants 96.7% and 90.0%, the
5 planted bugs are caught, sign-off's ``equiv``, ``rtl`` and ``gatesim``
pass, the final netlist is proved equal to the patched RTL by the
equivalence tool (``make fast-equiv``), and the four-state reset check,
the latency check (20 cycles) and the flag's runs on the gate netlists
pass.

What is open
------------

* The top's drop at the tiles' single analysis nodes, as in every release
  (tool rows; the own spread analysis stands in).
* Both levels over their utilization windows on release 2.1's outline,
  after the attempts in runs/fast-closure.rst. ``make signoff`` ends with
  make's error from the own floorplan checks because of it.
* The tile's 75 hold buffers against the 40 that release 1.2 asked for a
  tile.
* Release 2.1, rebuilt from main (runs/rebuild-2.1.rst), keeps the three
  stream wires over a tile that release 3.0 removed, and its own checks
  list them.

CI
--

``.ci/run`` passed from a fresh clone of commit a6e43b5 with an empty
HOME in 915 s, with nothing else running: the model's self-tests, bench,
coverage and mutants at both levels, release 3.0's tile through placement
with its equivalence proof, floorplan check and early sign-off, the ECO's
bench and early sign-off, and release 3.0's top's design check and early
sign-off. A first try, from a clone of commit 93017fd in a cleared
environment, failed after 847 s because ``FLOW_HOME`` was unset, so
synthesis found no Liberty files. Since commit a6e43b5 ``.ci/run`` checks
for it first and stops at once, which was seen on the same cleared
environment.
