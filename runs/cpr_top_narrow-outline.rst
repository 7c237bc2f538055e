Derivative top: outline and crosstalk buffers
=============================================

The derivative top (release 2.0) is release 1.3's function, synthesized
with the pilot-slip flag in its base layers, on a spine narrowed until its
final cells fill 52% of its rows. These runs sized the spine. Each ran the
top's stage scripts at 8 threads from the patched netlist (21,879 cells,
scan area 3,547 um2) to the final database, around release 1.2's tile.

First derivation
----------------

Run narrow-1 took its growth (0.235) from release 1.3's routed top, 4,449
um2 of spine cells in run clean-signoff-1.3, plus the flag's cells. It
routed clean and met the flow's timing, but the spine came out at 53.0%,
on the edge of the window:

::

    pass  utilization   53.0% (4567 of 8609 um2; final window 50% to 54%)

The spine held about 90 um2 more than expected, almost all of it buffers (load
and wire repeaters +800, rebuilt logic +500, hold buffers 33 to 313).
Run narrow-2 took the growth again from narrow-1's measured area (0.261,
spine 65.664 um). Its repair after global routing broke:

::

    6_grt_first: 36940 cells, 4719.3 um2, WNS -42.3 ps
    [INFO RSZ-0034] Found 987 slew violations.
    [INFO RSZ-0037] Found 1209 long wires.
    [INFO RSZ-9972] Found 533 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 3652 buffers in 1997 nets.
    ...  final |  3413 | 8794 | 1151 | 0 | 5 | -0.4% | -319.706 | -6162.7 | 47 | dm_data[194]

The worst path after routing ran from ``u_output_stage.dm_data[194]``
through 33 buffers, 30 of them BUFx6f about 5 um apart along the east
channel of row 3, to its port at -308 ps. The same netlist at release
1.2's growth (0.305, run narrow-2a) broke the same way (-284 ps at global
routing), while release 1.2's netlist rebuilt byte for byte in the same
checkout. So the width was not the cause. The netlist's small change
moved the placement, and the router's repair then buffered twice as many
wires into and over the tiles for crosstalk as in release 1.2:

=================================  ===========  ===========  ===========
After global routing               release 1.2  narrow-1     narrow-2
=================================  ===========  ===========  ===========
nets buffered for crosstalk        266          376          533
slew violations at 15% margin      451          976          987
long wires                         604          1,051        1,209
buffers inserted                   1,738        3,359        3,652
=================================  ===========  ===========  ===========

No limit asks for these buffers and sign-off measures no crosstalk. Runs
narrow-3 (growth 0.235) and narrow-3b (0.261) turned them off, through a
hooks file outside the checkout that did what the committed setting
``crosstalk_buffers 0`` now does. Both routed clean with slack to spare,
and the top lost about 8,500 cells:

===============================  ==========  ==========  ==========  ==========
Run                              narrow-1    narrow-3    narrow-3b   narrow-4
===============================  ==========  ==========  ==========  ==========
crosstalk buffers                on          off         off         off
growth                           0.235       0.235       0.261       0.087
spine (um)                       64.692      64.692      65.664      59.238
cells                            37,457      28,969      29,221      28,841
cell area (um2)                  4,801.8     4,030.3     4,054.6     4,031.3
spine cells (um2)                4,567       3,943       3,964       3,941
spine utilization                53.0%       45.8%       45.1%       51.8%
hold buffers                     313         50          206         34
SLVT share                       14.7%       13.6%       19.6%       18.6%
flow WNS after routing (ps)      +5.1        +19.7       +22.2       +17.6
routing violations               0           0           0           0
===============================  ==========  ==========  ==========  ==========

Outline
-------

Run narrow-4 took its growth (0.087) from narrow-3's measured 3,943 um2
less the 94 um2 that the floorplan check's rows hold beyond the formula's
(the plan's derivative section), rounded the wrong way: the formula gives
0.085. It reached 51.8% on a 59.238 um spine. The design review of the
plan (rows D2 and D4) then asked for the growth that the formula gives and
for fewer spare clusters, since 34 clusters made 1.4% of the derivative's
cells. Run narrow-5 is the committed setting, growth 0.085 and 28
clusters: a spine of 59.130 um, a die of 381.834 x 185.490 um (70,827
um2, 2.06:1), and a final spine 51.6% used, inside 51% to 53%.

===============================  ==========  ==========
Run                              narrow-4    narrow-5
===============================  ==========  ==========
growth                           0.087       0.085
spare clusters                   34          28
spine (um)                       59.238      59.130
cells                            28,841      28,679
spine cells (um2)                3,941       3,916
spine utilization                51.8%       51.6%
hold buffers                     34          39
SLVT share                       18.6%       19.4%
flow WNS after routing (ps)      +17.6       +19.9
===============================  ==========  ==========

Placement, tree, global route (no overflow; tightest place 120% at the
west pins of ``u_delay_ram_0``) and route (0 violations) met the flow's
timing at every stage. The floorplan check, now held to 51% to 53% for the
derivative, passes on narrow-5's database and fails on narrow-3b's:

::

    FAIL  utilization   45.1% (3964 of 8788 um2; final window 51% to 53%)

Sign-off of the derivative is recorded with the release.
