Placement buffers (release 1.2)
===============================

Release 1.1's top spends 8.6 mW in 10,863 repair buffers, 9,937 of them
named ``rebuffer`` and bought during timing-driven global placement
(``GPL-1013 Total timing-driven delta area: 888.91 (+25.19%)``), though the
routed top meets setup with 20 ps to spare. A tile has 1,681 such buffers.
The runs below were made from copies of release 1.0's databases on three
threads, stage by stage, and judged at placement and global routing.

Cause
-----

The placer's own repair passes run while the cells are still spreading, on
the netlist as synthesized, and buy buffers against what they see then::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 795.966 um^2 (+22.56%)   (overflow about 0.3)
    [INFO GPL-0101]    Iter: 228, overflow: 0.153, tns: -56998 ps
    [INFO GPL-0106] Timing-driven: worst slack -3.645346e-10

Timed on the finished global placement, the same netlist reads -250.8 ps
over 322 ends, and every one of those ends finishes at +40 ps or better
after routing (median +110 ps):

=============================  ====  ===============  ========  =============================================
Ends (from, to)                ends  after placement  routed    why they differ
=============================  ====  ===============  ========  =============================================
``rst_n`` to ``dm_data``       153   -250.8           +92       334 ps of unsized buffers and 552 um of wire
registers                                                       become 180 ps and 319 um
SRAM to                        4     -126.7           +51       the SRAM is clocked 40 ps early after the
``pilot_sequencer.advance``                                     tree; placement sees ideal clocks
``pilot_unit.quadrant``,       36    -112 / -101      +40/+58   756 ps of unsized logic becomes 653 ps
``min_search``
``sum_data`` into the sum      5     -50.1            +103      wire 131 ps becomes 26 ps
tree
=============================  ====  ===============  ========  =============================================

The port budgets, the tile views and the SDC are read alike at placement
and after routing. Of the 9,937 routed rebuffers, 8,651 sit on paths with
more than 100 ps of slack.

Change
------

Global placement keeps its timing-driven net weights but no longer resizes
or buffers on its own (``-keep_resize_below_overflow 0``). The repairs
after it, on the placed netlist, are unchanged.

=====================  =================  =================  =====================  ==================
Level, stage           rebuffers          cells              WNS, SS (ps)           power estimate
=====================  =================  =================  =====================  ==================
top, placement         10,232 to 5,108    36,701 to 35,198   -117.9 to -39.7        9.247 to 9.126 mW
top, global routing    9,937 to 5,282     38,392 to 37,007   +37.8 to +31.8         11.533 to 11.488
tile, placement        1,667 to 588       26,972 to 26,371   +9.6 to +13.2          6.345 to 6.393
tile, global routing   1,681 to 634       27,201 to 26,588   +16.0 to +17.8         7.005 to 6.998
=====================  =================  =================  =====================  ==================

The power estimates are the layout timer's, vectorless (64 streams of
1,024 cycles of random inputs, ``rst_n`` released, ``scan_en`` at 0) at TT,
for comparison only. They move by under 1%, because the buffers' power is
mostly the switching of the wires that they drive, which stays with the
cell that drives the wire once the buffer goes. Sign-off's own figure for
the combined release 1.2 changes is in runs/scan-spares.rst.

Tried and not taken, each at global routing on top of the change:
``repair_timing -skip_buffering`` at placement (the tree stage bought 4,122
buffers instead), ``set_opt_config -spend_slack 1`` (WNS +12.1 ps, power
unchanged), taking out buffer trees whose root has 200 ps or more and
repairing the limits again (5,124 buffers came back on the routed wires),
and a placement density of 0.70 (no change in wire length).

Not run on these copies: the final stage, views and sign-off. The change
runs in the release 1.2 build (runs/scan-spares.rst).

The top's buffering, tried back and not kept
--------------------------------------------

Built with the change at both levels (run ``clean-signoff-1.2``, commit
b4c64d8), the top's final database held about 1,700 cells fewer than
release 1.1's (hold buffers and the placement's own buffers gone, spares
added), and its spine fell to 49.2% used, under the final window of
50% to 54% on the outline fixed at RTL freeze::

    FAIL  utilization                  49.2% (4449 of 9037 um2; final window 50% to 54%)

Run ``clean-signoff-1.2b`` (commit 4df50ae, a clean checkout through
sign-off) gave the top's placement its own buffering back, with the tile
unchanged. The tile came out byte for byte as in ``clean-signoff-1.2``
(synthesized netlist, placement and final DEFs compared), and the top's
placement bought its buffers as in 1.1::

    [INFO GPL-1013] Total timing-driven delta area: 883.71 (+25.04%)

==============================  ========================  ========================
Top                             ``clean-signoff-1.2``     ``clean-signoff-1.2b``
==============================  ========================  ========================
cells, final database           36,319                    37,667
repair buffers (power groups)   9,848                     11,241
hold buffers                    33                        32
utilization of the spine        49.2%                     50.6%
SLVT share                      12.4%                     21.9%
setup slack, SS (sign-off)      +26.9 ps                  +15.4 ps
hold slack, FF (sign-off)       +8.9 ps                   +8.9 ps
block power (sign-off)          216.83 mW                 217.48 mW
top's own instances             54.94 mW                  55.59 mW
==============================  ========================  ========================

The extra buffers cost 0.81 mW, partly offset by inverters and port
buffers (runs/power-cpr_top-1.2b.txt), and the worst setup path moved to
the format table's read into ``u_pilot_sequencer.advance[0]`` (+15.4 ps),
near the SRAM whose clock placement takes as ideal. The block's power came
out above release 1.1's (217.04 mW). The top meets timing with more margin
without those buffers, so they would only fill the outline, and the change
was reverted (commit dd0708b). The top stays under its window with every cell serving the
function, and the miss is listed in signoff/pending. Every other way up
would add cells for their own sake or move the outline fixed at RTL
freeze, so no further attempt was made.
