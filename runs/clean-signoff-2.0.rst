Release 2.0 from a clean checkout
=================================

Run ``clean-signoff-2.0`` built release 2.0 in a fresh clone of commit
02f11fa with an empty build folder and an empty HOME, at 8 threads:
``make narrow``, then ``make signoff-tile signoff-narrow
SIGNOFF_FLAGS=--record``, then ``make narrow-own-checks``. ``make narrow``
built release 1.2's tile and its views, the ECO's patched sources and their
synthesis, and the derivative top through its views, hand-off SDCs,
equivalence proof and hand-off, in 234 s. The sign-off command (signoff
1.6d) took 630 s on the tile and 1,148 s on the derivative.

Before the own checks began, commit 88cb371 was pulled into the clone. It
changes the drop check that swaps the bump pattern's rails, whose first
form fed VSS at the supply's voltage (runs/cpr_top_narrow-outline.rst has
the run before it), and touches no input of a layout stage or of the
sign-off runs.

The derivative's databases are those of run narrow-5 in the working
checkout: ``8_final.odb`` and ``final.def`` have the same SHA-256. The
tile's ``8_final.odb``, ``final.def``, ``final.v``, ``final.gds``,
``final.spef``, LEF, Liberty and SPEF, both SDCs and spare list have the
SHA-256 of run ``clean-signoff-1.3``'s, which are release 1.2's.

::

    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cpr_top_narrow (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record
    OPEN  ir           0 of 2 items passed, 366 s
            fail drop/VDD: 2.6057 % (at most 2), 18.2 mV at u_tile_5 (301.158, 66.723)
            fail drop/VSS: 2.1646 % (at most 2), 15.2 mV at u_tile_2 (80.676, 112.419)
    PASS  faults       5 of 5 items passed
    PASS  levels       1 of 1 items passed

The drop items are the derivative's ``tool:`` rows in signoff/pending:
each stands at a tile's single analysis node, and every other pin of the
voltage files reads at most 10.4 mV (1.48%) on VDD and 6.9 mV (0.99%) on
VSS. The record check was not judged (``--record``). The run wrote
runs/signoff.csv, where the tile's rows came out as recorded before and
``cpr_top_narrow`` gained its rows.

=================================  ===================  ===================  ===================
Figure (sign-off)                  tile                 release 1.3's top    derivative top
=================================  ===================  ===================  ===================
verdict                            PASS                 OPEN (ir, tool)      OPEN (ir, tool)
setup slack, SS (ps)               +26.3                +27.4                +28.1
hold slack, FF (ps)                +10.2                +8.9                 +7.9
power, workload at TT (mW)         17.99                216.85               214.15
static drop, VDD / VSS             0.57% / 0.48%        2.97% / 2.24%        2.61% / 2.16%
die (um)                           160.812 x 39.960     389.718 x 185.490    381.834 x 185.490
synthesized cells                  24,457               21,879               21,879
mutants, all / control             100% / 100%          96.7% / 90.0%        96.7% / 90.0%
coverage, lines / branches         100% / 100%          100% / 100%          100% / 100%
=================================  ===================  ===================  ===================

Release 1.3's column is run ``clean-signoff-1.3``. Every other check of the
derivative passed: lock (the testbench, cases and the flag's two patches
as release 1.3 shipped them), equivalence and the RTL check against the
patched RTL, the 12 released bench runs, the flag's 9 directed runs in the
mutants and coverage checks, the 5 planted bugs, setup and hold in
``func`` and ``shift`` at SS, TT and FF, slew, capacitance and fanout,
routing, DRC (no class beyond a stock block's) and LVS.

Own checks
----------

``make narrow-own-checks`` (runs/narrow/):

=================================  ==========================================================
Check                              Result
=================================  ==========================================================
scan shift                         2 tile chains and 16 top chains pass; chains 0 and 8 are
                                   1,409 flops and invert, chain 4 is 1,410 flops and inverts
                                   through the 21 inverters on its path, the others return
                                   their data true
flat timing                        func setup +4.3 / +195.4 / +241.4 ps, hold +24.9 / +11.2 /
                                   +0.3 ps at SS / TT / FF; shift hold +28.3 / +16.9 /
                                   +10.2 ps; 0 drivers unannotated
unwrap loop                        +117.6 ps at SS (bits 4 to 6; bits 2 and 3 +229.9 and
                                   +216.7 ps)
latency, gate netlists             20 cycles, fixed
four-state reset                   RTL (patched) and gate netlists pass
pilot-slip runs, gate netlists     9 of 9 pass
floorplan, top                     51.6% (window 51% to 53%), pins, macros, channels, 16
                                   chains of 315 to 316 flops, 336 spares left out, SLVT
                                   19.4%, M7 every third track free: all pass
floorplan, tile                    56.2%, all pass
slice retention                    99.6% in every tile
drop with the tiles spread         1.48% VDD, 1.04% VSS at 214.15 mW; with the odd bump
                                   column on VSS 0.99% and 1.39%
power sources                      match the derivative's M9 straps
=================================  ==========================================================

The mutants' survivors are those of release 1.3 (``cpr_input_stage.sv``
line 22 in the full draw; ``cpr_reset.sv`` line 11 and ``cpr_feed.sv``
line 76 in the control draw; runs/mutants.rst).

Not run here: release 1.2's and 1.3's tops, which commit 02f11fa rebuilds
byte for byte from the same scripts (the working checkout rebuilt
``build/cpr_top/8_final.odb`` and ``build/eco/slip/8_final.odb`` with the
new hook and settings mechanism and compared their SHA-256), so their
sign-off stands as run ``clean-signoff-1.3`` recorded it.
