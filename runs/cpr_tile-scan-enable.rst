Scan enable buffered for sign-off
=================================

The first sign-off of the routed tile failed on the slew at nine clock-gate
test enables, all on ``scan_en`` (0.338 ns against the library's 0.32 ns at
the slow corner). Repair had left the net alone because case analysis holds
the port in both modes.

The repair after the tree and the one on global routes now buffer the nets
of ports under case analysis too, and keep 15% of every slew limit in hand,
since the placement estimate had read the same net well under the limit.
The worst of those pins is now at 0.278 ns. The extra buffers and the margin
cost 3 ps of setup at sign-off, and repair on extracted wires added 127
hold buffers.

::

    7_route: 27214 cells, 3515.2 um2, WNS 14.3 ps, TNS 0.0 ps
    slew/func/SS 0 pins over; worst g_lane[0].u_rotation_gate.u_icg/SE 0.2784 ns (at most 0.32)
    setup/func/SS 0.020865 ns (at least 0), phase_q[3]$_DFF_P_/QN to u_derotator.g_lane[0].product_y_q[13]$_DFF_P_/D
    hold/func/FF 0.012343 ns (at least 0), phase_q[4]$_DFF_P_/QN to phase_q[6]$_DFF_P_/SI
    SIGNOFF PASS cpr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

This run was made with ``--record``, which wrote the tile's rows of
``runs/signoff.csv``.

=============================  =======================  =======================
Figure (sign-off)              ``cpr_tile-route``       this run
=============================  =======================  =======================
setup slack SS / TT / FF (ps)  +24.1 / +182.8 / +217.8  +20.9 / +189.3 / +227.4
hold slack SS / TT / FF (ps)   +10.5 / +7.9 / +9.7      +21.5 / +15.5 / +12.3
worst slew at SS (ns)          0.338 (9 over)           0.278
clock latency / skew (ps)      141 / 11                 141 / 13
port skew (ps, at most 47)     6.9                      7.1
cells placed, without fill     26,322                   26,448
utilization                    52.6%                    52.8%
IR drop, VDD                   0.57%                    0.60%
router markers / drc           0 / 0                    0 / 0
verdict                        FAIL                     PASS
=============================  =======================  =======================

Not judged by the sign-off: flat timing of the tile inside the top, and the
final utilization against the floorplan's window (52.8% against 54% to 58%).
The tile grew only 5% from its scan netlist to the final database, against
the 12% allowed, so the floorplan check fails low.

The GDS is now streamed without dates, so an unchanged layout gives the same
file and the top's ``levels`` check finds the tile's passing run on it. The
tile was signed off once more on that file (``cpr_tile-gds-stable``), with
the same figures and verdict.
