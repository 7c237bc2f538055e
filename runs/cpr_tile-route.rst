Tile from placement to GDS
==========================

The tile went from its placed database through the clock tree, repair,
global and detailed routing and fill to GDS in one pass, and its first full
sign-off failed only on the slew of the scan enable.

The tree has 82 SLVT buffers, four levels deep, from the ``clk`` pin on the
inner edge. Its latency is 153 to 161 ps on estimated M5 wires, with 8 ps of
skew against the bound of 20 ps. Setup dropped to -7 ps as the tree went
in, and repair with the fast corner loaded brought it back to +19 ps with
13 hold buffers. Global routing ended without overflow, the router finished
with no marker after five iterations, and the repair on extracted wires
found nothing to do.

::

    5_cts: 27043 cells, 3501.8 um2, WNS 18.9 ps, TNS 0.0 ps
    7_route: 27088 cells, 3505.6 um2, WNS 14.8 ps, TNS 0.0 ps
    [INFO DRT-0199]   Number of violations = 0.
    SIGNOFF FAIL cpr_tile (not signed off): 25 passed; failed: electrical, record
    fail slew/func/SS: 9 pins over; worst g_lane[0].u_rotation_gate.u_icg/SE 0.338 ns (at most 0.32)

The nine pins are test enables of clock gates, all on ``scan_en``. The port
is held at 0 or 1 by case analysis in both modes, and repair leaves the net
of a port under case analysis alone, so it kept one INVx2 driving 17 loads
over 92 um. The fix is in the next run (``cpr_tile-scan-enable``).
``record`` failed because ``runs/signoff.csv`` had no row for the tile yet.

=========================  ==========  ==========  ==========  ==========
Figure                     4_place     5_cts       6_grt       8_final
=========================  ==========  ==========  ==========  ==========
cells                      26,932      27,043      27,088      27,088
cell area (um2)            3,478       3,502       3,506       3,506
WNS / TNS (ps)             +10.1 / 0   +18.9 / 0   +15.9 / 0   +14.8 / 0
worst hold (ps)            +35.2       +9.8        +9.7        +10.7
overflow / router markers  0 / -       -           0 / -       0 / 0
=========================  ==========  ==========  ==========  ==========

The sign-off's own timing read +24.1 ps of setup (slow corner) and +7.9 ps
of hold (typical), and 0.57% of drop on VDD. Every other check passed, the
layout checks included (routing, drc, lvs).
