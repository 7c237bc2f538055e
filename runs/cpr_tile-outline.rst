Tile on its smaller outline
===========================

The first routed tile used 52.8% of its core against the 56% target, since
it grew only 5.5% from its scan netlist instead of the 12% allowed. The
allowance is now 5.5%, which gives a core of 159.2 x 39.4 um (146 rows) and
a die of 160.8 x 40.0 um, and the top's outline follows from it.

The first sign-off on the new outline failed ``electrical`` again on the
scan enable, by less than before:

::

    fail slew/func/SS: 9 pins over; worst g_lane[0].u_slicer_gate.u_icg/SE 0.3319 ns (at most 0.32)
    figures: die_area_um2=6426 cell_area_um2=3506.6 setup_slack_ns=0.028824 hold_slack_ns=0.01269

The repair with ``-case_ports`` had buffered the net on estimates, but the
layout timer reports no slew on a net that case analysis holds, so nothing
later saw the extracted edge. The net was one INVx2 driving 45 scan-enable
pins across 92 um. Every buffer and inverter behind ``scan_en`` is now
sized up by rule after the tree (INVx6 and BUFx6f, 99 cells in the tile)
and kept with ``set_dont_touch``.

With that rule the tile signed off. The slowest pin on the scan enable now
reads 0.212 ns, and the other figures stayed close to the first outline's.

::

    slew/func/SS 0 pins over; worst rebuffer2583/A 0.2118 ns (at most 0.32)
    setup/func/SS 0.023692 ns (at least 0), g_lane[0].rotated_y_q[131]$_DFF_P_/QN to g_lane[0].saturated_x_q[13]$_DFF_P_/D
    hold/func/FF 0.0097 ns, at the fast corner
    SIGNOFF PASS cpr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=============================  =====================  ====================
Figure                         first outline          this outline
=============================  =====================  ====================
die (um)                       163.944 x 41.580       160.812 x 39.960
utilization after routing      52.8%                  56.2%
flow WNS / hold (ps)           +14.3 / +12.6          +17.4 / +10.1
setup slack SS / TT / FF (ps)  +20.9 / +189 / +227    +23.7 / +187 / +225
hold slack SS / TT / FF (ps)   +21.5 / +15.5 / +12.3  +23.3 / +16.8 / +9.7
clock latency / skew (ps)      141 / 13               141 / 12
worst scan-enable slew (ns)    0.278                  0.212
IR drop, VDD                   0.60%                  0.48%
power, workload at TT (mW)     17.92                  17.98
router markers / drc           0 / 0                  0 / 0
verdict                        PASS                   PASS
=============================  =====================  ====================

The run was made with ``--record``, so ``runs/signoff.csv`` holds this
outline's figures. Not judged by the sign-off: the tile's timing inside the
top (flat), which the project's own checks take up.
