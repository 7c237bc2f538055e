Sign-off from a clean checkout, release 1.1
===========================================

``make signoff THREADS=6 SIGNOFF_JOBS=6`` was run in a fresh clone of
commit 03264ea with an empty build folder (run ``clean-signoff-1.1``). It
rebuilt both levels from synthesis to GDS in 10 minutes, built the
hand-off, ran the sign-off command on the tile and the top, and ran the
project's own checks, 94 minutes in all beside other work on the machine.
It ended with exit status 0.

::

    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cpr_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    handoff_manifest: 56 files, commit 03264ea032d867ebfbf543c4672ec69b552fe597
    result: pass                       (view comparison)
    cpr_tile: pass, cpr_top: pass      (floorplan, scan shift)
    flat timing: pass (0 failed)

The tile is byte for byte release 1.0's (the same SHA-256 for its DEF and
GDS). Its timing views are new (runs/handoff-view-tables.rst), and the top
reads them from its floorplan on, so the top was laid out again from the
same netlist and scripts and came out different. Both levels passed
``record``, so every main figure lies within 2% of runs/signoff.csv.

=================================  ===================  ===================  ===================
Figure (sign-off)                  tile                 top, 1.0             top, 1.1
=================================  ===================  ===================  ===================
verdict                            PASS                 OPEN (ir, tool)      OPEN (ir, tool)
setup slack, SS (ps)               +23.7                +16.5                +20.8
hold slack, FF (ps)                +9.7                 +10.1                +7.1
power, sustained workload (mW)     17.97                217.07               217.04
static drop, VDD / VSS             0.48%                2.96% / 2.24%        2.96% / 2.24%
placed cells                       26,465               34,727               34,307
hold buffers                       80                   1,428                1,185
clock skew / port registers (ps)                        39.1 / 23.6          14.2 / 7.4
=================================  ===================  ===================  ===================

The top's only open item is the drop at the tiles' single analysis nodes,
listed with a ``tool:`` reason. Every pin other than a tile's reads at most
9.1 mV (1.30%) on VDD and 11.3 mV (1.62%) on VSS in the analysis's own
voltage files, and the project's analysis with the tiles spread reads
1.18% and 1.61% (runs/check-ir-spread.txt). The drop item was also run
again alone with signoff 1.6d on release 1.0's database, with the same
figures.

Hand-off
--------

``make handoff`` assembled 56 files with a manifest of size, SHA-256 and
commit. The stand-alone SDCs were checked and replayed equal to the project
SDC. The views' comparison with the top's own timing passed at SS, TT and
FF with the largest difference 0.0 ps (runs/handoff-view-check.txt). The
hand-off SDC names ``u_sum_tree.block_sum[95]$_SDFF_PP0_/CLK`` as the port
reference, 0.01 ps from the mean arrival of the top's 5,056 registers at
SS. The top's LEF leaves 1,820 of its 2,030 free M7 tracks open over the
whole height (runs/handoff-m7-tracks.txt).

Own checks
----------

==================================  =========================================  ======
Own check                           Figure                                     Result
==================================  =========================================  ======
scan shift, tile and top            2 and 16 chains, lengths and parity        pass
flat timing, func, SS / TT / FF     setup +4.5 / +121.6 / +188.4 ps,           pass
                                    hold +20.8 / +11.7 / +8.4 ps
flat timing, shift, SS / TT / FF    hold +20.8 / +11.7 / +8.4 ps               pass
flat timing, annotation             0 drivers unannotated                      pass
unwrap loop, func SS                worst +38.8 ps, U through logic alone      pass
latency, workload on gates          20 cycles                                  pass
four-state reset                    RTL and gate netlists                      pass
floorplan, both levels              utilization 56.2% and 50.6%, channels      pass
slice retention                     100% in every tile                         pass
power sources                       configuration matches the final M9 straps  pass
drop, tiles spread                  VDD 1.18%, VSS 1.61%                       pass
==================================  =========================================  ======

The flat check reads the hand-off SDC's reference register
(runs/check-timing-reference.rst). Its +4.5 ps at SS is on the ``dm_``
output paths, which sign-off reads about 22 ps better because it takes the
reference's late clock arrival.

The tables of the integration notes (doc/figures) were written from this
run's reports by ``make integration-figures RUN=clean-signoff-1.1``, and
the route pictures in runs/ from its databases.

Not judged by this run: the SRAMs' layouts, which are empty, and their
timing, which rests on typical-only views (so the timing figures are
estimates); the inside of the tiles by the top's LVS, which traces to the
tile's pins.
