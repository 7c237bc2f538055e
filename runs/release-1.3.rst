Release 1.3
===========

Release 1.3 is release 1.2 with the pilot-slip flag (``STATUS`` bit 2) added
by a metal-only ECO on the top (runs/eco-slip.rst). Its databases are those
of run ``clean-signoff-1.3``, built by ``make signoff`` from a clean
checkout of commit bf90d65 (runs/clean-signoff-1.3.rst): release 1.2's tile
and top rebuilt from release 1.2's sources and scripts, and the ECO's top
built from that top by ``make eco``. The RTL, the testbench and the cases
are release 1.2's (sign-off's lock check compares them), and the ECO's
changes to them are patches under eco/slip.

The sign-off command was run with ``--release`` on the tile and on the
ECO's top, on databases of the same commit built in the working checkout,
whose ECO and tile files have the SHA-256 of the clean run's. A release
allows nothing open, so the top's pending drop items count as failures
there.

::

    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cpr_top_slip (not signed off): 31 passed; failed: ir; not applicable: antenna, rebuilt
    FAIL  ir           0 of 2 items passed, 756 s
            fail drop/VDD: 2.9673 % (at most 2), 20.8 mV at u_tile_4 (80.676, 66.723)
            fail drop/VSS: 2.2433 % (at most 2), 15.7 mV at u_tile_1 (309.042, 158.499)
    PASS  frozen       4 of 4 items passed
    PASS  faults       5 of 5 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       19 of 19 items passed

Every other check of the ECO's top passed at the release bars, ``record``
included, against the figures that the clean run recorded. The drop items
are the top's ``tool:`` rows, which the ECO's configuration lists under its
own name, and the own analysis with the tiles' current spread reads 1.29%
and 1.56% (runs/slip/check-ir-spread.txt).

=============================================  ===========================  ===========================
Target of the ECO                              Asked                        Release 1.3
=============================================  ===========================  ===========================
metal only                                     no cell added, removed,      0, 0, 0, 0; base layers,
                                               moved or resized             pins, pin order, outline kept
nets rerouted                                  recorded beside the nets     59, for 52 nets touched
                                               that the fix needed
function, equivalence                          equiv, rtl and the           all three pass
                                               equivalence tool's proof
bench, coverage, mutants                       the limits' bars             pass (12 released runs,
                                                                            9 directed, 5 faults)
scan                                           nearest chain within one     chains 0, 4, 8, 10; 315 to
                                               flop, shift through every    316 top flops; every chain
                                               chain                        shifts
setup at SS, top                               at least +15 ps              +27.4 ps
hold at FF                                     met                          +8.9 ps
func and shift at SS, TT and FF, flat check    met, with the ECO netlist    met; flat +4.3 ps setup,
                                                                            +8.3 ps hold
unwrap loop, worst slack                       recorded before and after    +41.5 to +40.7 ps
routing, DRC, LVS, antenna                     as in 1.2                    as in 1.2
drop                                           unchanged but for the        2.97% / 2.24% at the tiles'
                                               tool rows                    single nodes (tool rows)
tile databases and views                       byte-equal to 1.2's          equal (SHA-256)
power, released workload                       recorded before and after    216.83 to 216.85 mW
=============================================  ===========================  ===========================

``make handoff`` in the clean clone, after its ``make signoff``, assembled
release 1.3's hand-off in build/eco/slip/handoff: the ECO's top (GDS with
the tiles merged, LEF with its free M7 tracks open, Liberty and SPEF at SS,
TT and FF, netlist, both SDCs, the spare list less the 23 spares used, the
chain list) and release 1.2's tile, with the manifest. Its view comparison
passed at SS, TT and FF (0.0 ps).

Continuous integration (``.ci/run``) passed from a fresh clone of commit
af33633 with an empty HOME in 1,221 s (CI PASS), with the ECO's bench,
coverage and early sign-off among its parts, while the clean clone's own
checks and the release runs above shared the machine, and again from a
fresh clone of ddf3537, the tag's commit with the README line naming it,
in 943 s.

Release 1.3 is tagged ``release-1.3`` on the commit that records it. Since
bf90d65 only make rules (e71ae4a, f668928, af33633), the floorplan check's
count of spare flops in use (5eb3e89) and records have changed, so
``make`` at the tag rebuilds these databases, and it still rebuilds release
1.2's, which are the ECO's start.

Not judged by these runs: the SRAMs' layouts, which are empty, and their
timing, which rests on typical-only views; the tile's inside by the top's
LVS, which traces to the tile's pins; the ECO's nine directed runs at the
release, since they form an extra bench (they run in the mutants check's
clean run and in ``make eco-own-checks``); the gate-level simulations have
no delays.
