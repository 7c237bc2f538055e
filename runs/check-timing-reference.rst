Flat timing at the demapper ports: the port reference
=====================================================

On the final databases of release 1.0 the flat check read -2.0 ps of setup
at SS on ``u_output_stage.dm_data[128]`` to ``dm_data[128]``, where sign-off
read +22.8 ps on the same path. We timed the path in four sessions on the
same final netlists and extracted wires (``build/cpr_top/final.spef`` and
``build/cpr_tile/final.spef``): flat and with the tiles as their Liberty
views, each in the flow's timer and in OpenSTA, which sign-off runs. The
scripts were scratch files; their reports are quoted below.

Cause
-----

Two things differed, and neither was the design.

1. The reference register. The SDC counts the port budgets from the clock
   at the register nearest the mean clock arrival (the sign-off helper's
   ``at_mean_arrival``). The specification means the block's own registers,
   and the helper leaves the tiles out at the top because they are blocks.
   In the flat session the tiles are netlists, so the old check averaged all
   22,560 registers (233.6 ps at SS, against 239.5 ps for the top's 5,056)
   and chose a tile register, ``u_tile_4/g_lane[1].rotated_y_q[113]``. It
   also chose before the SPEF was read. The check now reads the hand-off SDC
   of each mode, which carries one resolved reference,
   ``u_window.previous_sum[190]$_SDFF_PP0_/CLK``, chosen on the final
   database with the tiles as blocks, nearest the mean at SS and FF.
2. The timers. With that same reference, the flow's timer and OpenSTA read
   the data path alike (676.24 and 676.08 ps at the port), but they take a
   different clock arrival at the reference pin for the setup check. The
   flow's timer takes the early arrival (221.63 ps) and gives back the
   common-path pessimism (13.39 ps). OpenSTA takes the late arrival
   (256.91 ps) and gives no credit. That is 21.89 ps in OpenSTA's favour,
   from the early-late spread of the reference's clock path (35.28 ps) less
   the credit. The flow's reading is the stricter one.

=========  ===============================  ==========  ===========  =============
Session    Tiles                            Timer       Reference    Slack (ps)
=========  ===============================  ==========  ===========  =============
old check  netlists, project SDC            flow's      tile         -2.0
A          netlists, hand-off SDC           flow's      hand-off     +1.78
A'         Liberty views, hand-off SDC      flow's      hand-off     +1.78
B          Liberty views, hand-off SDC      OpenSTA     hand-off     +23.84
B'         netlists, hand-off SDC           OpenSTA     hand-off     +23.84
C          sign-off (views, own SPEF)       OpenSTA     own at SS    +22.8
=========  ===============================  ==========  ===========  =============

A against A', and B against B', show that flat and hierarchical timing agree
to 0.01 ps in each timer, so the tiles' netlists load the top's tree as
their views do. Sign-off (C) picks its own reference at each corner
(``u_pilot_unit.quadrant[26]$_DFF_P_/CLK`` at SS, late arrival 260.8 ps, 3.9
ps after B's) and extracts its own wires, which put the port 5.0 ps later
(681.1 ps), so C reads 1.0 ps less than B.

Side by side
------------

Sessions A and B, ``dm_data[128]`` at SS, func mode (ps).

===========================================  ============  ===========
Term                                         A (flow's)    B (OpenSTA)
===========================================  ============  ===========
clock at the launching register's CLK        249.49        249.32
clock to QN (SDFHx1)                         91.18         91.19
inverter, 12 buffers and wire to the port    335.57        335.57
data arrival at ``dm_data[128]``             676.24        676.08
next edge                                    941.00        941.00
clock at the reference register, which edge  221.63 early  256.91 late
setup uncertainty                            -28.00        -28.00
common-path pessimism given back             +13.39        0.00
output delay                                 -470.00       -470.00
data required                                678.02        699.91
slack                                        +1.78         +23.84
===========================================  ============  ===========

Both reports list the same clock buffers from ``clk`` through
``clkbuf_leaf_0__07579_`` to the launching register, and through
``clkbuf_3_3__f_clk``, ``clkbuf_leaf_9_clk``, the ``u_window`` gate
``u_previous_gate`` and ``clkbuf_leaf_7__07620_`` to the reference. Both apply the 5% derates,
early and late. The early and late arrivals differ by those derates and by
the slews that each side produces, so the gap grows along the path (for
example ``clkbuf_leaf_7__07620_`` takes 35.40 ps early in A and 41.63 ps
late in B).

From session A::

          37.90    2.85 1162.63 ^ u_window.previous_sum[190]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                 -28.00 1134.63   clock uncertainty
                  13.39 1148.02   clock reconvergence pessimism
                -470.00  678.02   output external delay
                           1.78   slack (MET)

From session B::

          43.15    3.70 1197.91 ^ u_window.previous_sum[190]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                 -28.00 1169.91   clock uncertainty
                   0.00 1169.91   clock reconvergence pessimism
                -470.00  699.91   output external delay
                          23.84   slack (MET)

Fix
---

``make check-timing`` now reads each mode's hand-off SDC on the final
databases (the project SDC with ideal clocks on a placed one), times SS, TT
and FF, and reports the reference register with its early and late clock
arrival beside the mean of the top's own registers. It fails unless every
session's port delays name exactly one reference, and that reference is a
register of the top's own. Run on a bad input, the project SDC in the flat
session, it failed as it should::

    func ss: setup_wns_ps, setup_tns_ps, 0 reference registers in flow/constraints/cpr_top.sdc, one expected
    flat timing: FAIL (1 failed)

The remaining 22 ps between the flat check and sign-off is the timers'
reading of the reference arrival, named above. No clock tree or placement
change was made for it, because with the reference the same the flat
netlist is not slower than the views (A against A'). The full result is in
runs/check-timing.txt.
