Release 2.0
===========

Release 2.0 is a new macro: release 1.3's function, with the pilot-slip
flag (``STATUS`` bit 2) synthesized into the base layers, laid out afresh on
a narrower outline around release 1.2's tile. Its databases are those of
run ``clean-signoff-2.0`` (runs/clean-signoff-2.0.rst), built by ``make
narrow`` from a clean checkout of commit 02f11fa. The sources are the
ECO's patched copies of release 1.2's RTL, model, testbench and case
generator, and rtl/, tb/, tests/cases, tests/gen_cases.py and the flag's
testbench and case patches are those that release 1.3 shipped (sign-off's
lock check compares them). The spine was sized by runs narrow-1 to
narrow-5 (runs/cpr_top_narrow-outline.rst), and its plan was reviewed
before the recorded runs (doc/design_review.rst, D1 to D5).

The sign-off command was run with ``--release`` on the tile and on the
derivative, on databases of the same commit built in the working checkout,
whose files have the SHA-256 of the clean run's. A release allows nothing
open, so the derivative's pending drop items count as failures there.

::

    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cpr_top_narrow (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt
    FAIL  ir           0 of 2 items passed, 476 s
            fail drop/VDD: 2.6057 % (at most 2), 18.2 mV at u_tile_5 (301.158, 66.723)
            fail drop/VSS: 2.1646 % (at most 2), 15.2 mV at u_tile_2 (80.676, 112.419)
    PASS  faults       5 of 5 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       19 of 19 items passed

Every other check of the derivative passed at the release bars, ``record``
included, against the figures that the clean run recorded. The drop items
are the derivative's ``tool:`` rows, and the own analysis with the tiles'
current spread reads 1.48% and 1.04%, and 0.99% and 1.39% with the bump
pattern's odd column on VSS (runs/narrow/check-ir-spread.txt,
check-ir-spread-swapped.txt).

Targets
-------

==========================================  ===========================  ===============================
Target                                      Asked                        Release 2.0
==========================================  ===========================  ===============================
spine utilization, final database           52%, within 51% to 53%       51.6% (3,916 of 7,583 um2)
cells added only to fill                    none                         none
spares                                      about 1%, in clusters over   336 in 28 clusters (1.2% of
                                            the spine, listed            28,679 cells), all in the
                                                                         hand-off's spare list
outline                                     about 2:1, long side E-W     381.834 x 185.490 um, 2.06:1;
                                                                         70,827 um2 (1.3: 72,289 um2)
pins                                        same edges, same order       pass (floorplan check)
plain channels                              at most 12 um, repeaters     6.12 to 6.71 um, repeaters
                                                                         only
M7                                          every third track free       3,978 of 5,966 used
SLVT                                        at most 35% of cells         19.4%
setup at SS, top                            at least +15 ps              +28.1 ps
hold at FF                                  met                          +7.9 ps
func and shift at SS, TT and FF             met                          met
flat check with the derivative's netlist    passes                       passes; func +4.3 ps setup at
                                                                         SS, +0.3 ps hold at FF
global routing before detailed routing      no overflow                  0 overflow
unwrap loop, worst slack                    recorded beside 1.3's        +117.6 ps (1.3: +40.7 ps)
                                            +40.7 ps
hold buffers at the top                     at most 400                  39
scan chains                                 within one flop, each flop   315 or 316 top flops; segments
                                            in its clock leaf's chain    grouped by leaf as in 1.2;
                                            as in 1.2, shift through     every chain shifts
                                            every chain
main bench, flag's runs, coverage,          the limits' bars             12 released runs pass, 9 flag
mutants, faults                                                          runs as the extra bench, 100%
                                                                         lines and branches, 96.7% and
                                                                         90.0%, 5 of 5 faults
equivalence                                 equiv, rtl and a proof by    all three pass (the proof in
                                            the equivalence tool         14 s)
                                            against the patched RTL
four-state reset, gate-level runs           pass                         pass (latency 20, 9 flag runs
                                                                         on the gate netlists)
routing, DRC, LVS, antenna                  as in 1.2                    0 violations, no class beyond a
                                                                         stock block's, LVS pass; no
                                                                         antenna rules in the kit
drop                                        tool rows only if of the     2.61% / 2.16% at the tiles'
                                            same cause; own analysis     single nodes (tool rows); own
                                            at most 2% per rail          1.48% / 1.04%, and 0.99% /
                                                                         1.39% with the rails swapped
power, released workload                    recorded beside 1.3's        214.15 mW
                                            216.85 mW
==========================================  ===========================  ===============================

Power
-----

The block takes 214.15 mW on the sustained workload at TT, 2.70 mW less
than release 1.3. The tiles and SRAMs are unchanged (191.66 mW of macro
power, 0.09 mW more in the SRAMs' switching), so the change is the top's
own, from 54.96 to 52.26 mW. The narrower spine shortens few wires. Most of
the change comes from the crosstalk buffers that the derivative leaves out:
its repair buffers fell from 9,848 to 2,498 and from 8.13 to 2.71 mW. The
cells that now drive those wires themselves took part of it back:

==========================  ===================  ===================  ========
Group (top's own cells)     release 1.3 (mW)     release 2.0 (mW)     change
==========================  ===================  ===================  ========
repair buffers              8.13                 2.71                 -5.43
flops                       8.73                 9.46                 +0.74
inverters                   1.49                 2.08                 +0.59
clock buffers               3.31                 3.81                 +0.51
other logic                 2.59                 3.05                 +0.46
port buffers                0.61                 1.00                 +0.40
clock gates, hold, spares   0.42                 0.37                 -0.05
==========================  ===================  ===================  ========

The tables are runs/slip/power-cpr_top_slip.txt and
runs/narrow/power-cpr_top_narrow.txt. The block stays over the 210.5 mW
asked for release 1.2 (signoff/pending, ``block-power``).

Hand-off
--------

``make handoff`` in the clean clone assembled release 2.0's hand-off in
build/narrow/handoff: the derivative top (GDS with the tiles merged, LEF
with its free M7 tracks open, Liberty and SPEF at SS, TT and FF, netlist,
both SDCs, the spare list, the chain list) and release 1.2's tile, with the
manifest (76 files, all of commit 8ed0d1d, the tag's). Its view comparison
passed at SS, TT and FF (0.1 ps at most), and its spare list holds all 336
spares.

Continuous integration (``.ci/run``) passed from a fresh clone of commit
88cb371 with an empty HOME in 887 s (CI PASS), with the derivative's lock
and design checks and its early sign-off on its synthesis among its parts,
while the clean clone's own checks and the release runs above shared the
machine, and again from a fresh clone of 22acc25, the commit after the
tag's that names it in the README, in 838 s.

Release 2.0 is tagged ``release-2.0`` on the commit that records it, the
crosstalk bound below included. Since 02f11fa only the drop check with
swapped rails (88cb371), the crosstalk bound (8ed0d1d), the tools' notes
and records have changed, so ``make narrow`` at the tag rebuilds these
databases. ``make`` still rebuilds release 1.2's databases and ``make eco``
release 1.3's.

Crosstalk
---------

No check of the project analyses crosstalk, and the derivative has no
repair buffers against it. After the release runs, an own check was added
that bounds it (``make check-crosstalk-bound``, part of ``make
narrow-own-checks``): flat timing with the top's coupling capacitance
counted twice at SS for setup and left out at FF for hold, the tiles' as
extracted. It ran in the working checkout on the databases of the clean
run, on the derivative and, for comparison, on release 1.3's top:

==========================  ===========================  ===========================
Bound                       release 2.0                  release 1.3
==========================  ===========================  ===========================
setup at SS, coupling x2    -28.8 ps (TNS -172.5 ps)     -10.0 ps (TNS -10.0 ps)
hold at FF, coupling x0     -7.5 ps (TNS -12.7 ps)       +8.5 ps
==========================  ===========================  ===========================

The derivative's worst setup paths are a feed register into the pilot
unit, a tile's partial sums into the sum tree and ``eq_data`` inputs; its
hold misses are on ``scan_in[7]`` and ``eq_data`` inputs, whose budgets
count from a reference clock that the bound also moves. The bound takes
every neighbour as switching against or with the victim at once, clock
nets included, so it overstates what a crosstalk analysis would find, but
it shows that the buffers that the derivative leaves out did carry
margin. It is listed in signoff/pending (``narrow-check-crosstalk-bound``)
and in the integration notes' open items.

Not judged by these runs: a crosstalk analysis, and the coupling of the
top's M7 wires to the tiles' M6 wires below, which neither level's
extraction holds; the SRAMs' layouts, which are
empty, and their timing, which rests on typical-only views; the tile's
inside by the top's LVS, which traces to the tile's pins; the flag's nine
directed runs at the release, since they form an extra bench; delays in
the gate-level simulations.
