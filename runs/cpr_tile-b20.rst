Tile placement at 941 ps
========================

The first runs of the tile flow took the full-size tile from synthesis to
detailed placement at the 941 ps clock, once on the RTL with B = 16 and again
after B was set to 20. Both closed setup at the slow corner with the scan
flops, clock gates, 5% derates and 28 ps of uncertainty in, so no RTL change
was needed for placement.

The outline came from the scan-swapped area: 3,331 um2 at B = 20, plus 12%,
over 56%, gives a core of 162.3 x 41.0 um. The placer's timing-driven pass
added 2.4% of area, and repair closed the last 66 ends of the slicer stage
with threshold swaps (56 cells) and pin swaps.

::

    4_place: 26932 cells, 3478.1 um2, WNS 10.1 ps, TNS 0.0 ps
    Startpoint: symbol_q[17]$_DFF_P_
    Endpoint: g_lane[1].rotated_y_q[189]$_DFF_P_
    slack (MET) 10.1

The worst path is the test-phase rotation (stage 4 to 5): 47 ps of
clock-to-output, 40 ps of fan-out inverters for the symbol bit, 19 adder and
majority cells of the signed-digit sum (790 ps), 24 ps of setup and 28 ps of
uncertainty. Wires add under 5 ps, since the slices keep the tile compact.

=======================  ============  ============
Figure                   B = 16        B = 20
=======================  ============  ============
cells after placement    21,461        26,932
cell area (um2)          2,795         3,478
utilization              52.0%         52.2%
WNS / TNS (ps)           +9.3 / 0      +10.1 / 0
worst hold (ps)          +25.4         +35.2
SLVT share               not counted   18.2%
slice registers kept     224 of 224    272 of 272
global route overflow    not run       0
=======================  ============  ============

Not checked yet: hold at the fast corner, the clock tree, routing, and the
drop of the grid.
