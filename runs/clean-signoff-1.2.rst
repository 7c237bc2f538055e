Sign-off from a clean checkout, release 1.2
===========================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` was run in
a fresh clone of commit b4c64d8 with an empty build folder (run
``clean-signoff-1.2``). It rebuilt both levels from synthesis to GDS, built
the hand-off, ran the sign-off command on the tile and the top, and ran the
project's own checks. The layouts changed (runs/scan-spares.rst), so the
sign-off runs renewed runs/signoff.csv (``--record``), and the release runs
then compared against it. The rebuilt DEFs are byte for byte those built
before in a scratch folder from the same scripts.

::

    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cpr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    result: pass                       (view comparison, 0.0 ps at SS, TT and FF)

=================================  ===================  ===================
Figure (sign-off)                  tile                 top
=================================  ===================  ===================
verdict                            PASS                 OPEN (ir, tool)
setup slack, SS (ps)               +26.3                +26.9
hold slack, FF (ps)                +10.2                +8.9
power, workload at TT (mW)         17.99                216.83
static drop, VDD / VSS             0.57%                2.97% / 2.24%
placed cells                       26,152               32,618
synthesized cells                  24,457               21,619
hold buffers                       40                   33
spare cells with ties              312                  408
=================================  ===================  ===================

Every check but the top's drop passed, the equivalence with synthesis and
the RTL proof included, with the spares in the netlists. The top's drop
item stands as in release 1.1 (signoff/pending).

Own checks
----------

==================================  =========================================  ======
Own check                           Figure                                     Result
==================================  =========================================  ======
scan shift, tile and top            2 and 16 chains, lengths and parity as     pass
                                    in 1.1
flat timing, func, SS / TT / FF     setup +4.3 / +132.5 / +203.2 ps,           pass
                                    hold +28.3 / +16.9 / +8.4 ps
flat timing, shift, SS / TT / FF    hold +28.3 / +16.9 / +10.2 ps              pass
flat timing, annotation             0 drivers unannotated (3,366 loadless      pass
                                    outputs, the spares' among them, given
                                    zero nets)
unwrap loop, func SS                worst +41.5 ps, U through logic alone      pass
latency, workload on gates          20 cycles                                  pass
four-state reset                    RTL and gate netlists                      pass
floorplan, tile                     utilization 56.2%, every item              pass
floorplan, top                      utilization 49.2% under the final window   FAIL
                                    of 50% to 54%; every other item, the
                                    channels and the scan count with the
                                    spares left out, passes
slice retention                     99.6% in every tile (at least 95%)         pass
power sources                       configuration matches the final M9 straps  pass
drop, tiles spread                  VDD 1.29%, VSS 1.56%                       pass
==================================  =========================================  ======

The top's utilization miss follows from the release's own cuts: about
1,700 cells fewer than 1.1 (50.6%) on the outline fixed at RTL freeze,
most of them from placement no longer buying its own buffers. No cells are
added to fill it. It is listed in signoff/pending, and ``make signoff``
ended with exit status 2 on it. Giving the top's placement its buffering
back was tried in run ``clean-signoff-1.2b`` and not kept, because it cost
11.5 ps of setup and 0.65 mW (runs/placement-buffers.rst).

The flat session's worst setup path now lies inside a tile (``u_tile_3/g_lane[1].rotated_x_q[106]`` to ``distance_x_q[63]``, +4.3 ps at SS),
where the top's clock reaches the tile's pin with the edge of the top's
tree rather than the tile's own SDC. It is positive at every corner.

The hand-off (65 files, view comparison passing) now holds each level's spare list. The
tables of the integration notes were written again from this run
(``make integration-figures RUN=clean-signoff-1.2 EARLIER=release-1.1``, which keeps
release 1.1's rows beside them).

Not judged by this run: the SRAMs' layouts, which are empty, and their
timing, which rests on typical-only views (so the timing figures are
estimates); the inside of the tiles by the top's LVS, which traces to the
tile's pins.
