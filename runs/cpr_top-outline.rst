Top on the smaller tile, with the first run's fixes
===================================================

The top was drawn again around the smaller tile (160.8 x 40.0 um) with an
allowance of 30.5%, which gives a die of 389.7 x 185.5 um (2.10:1) and a
spine of 67.0 um. It carries every fix from the first run (``cpr_top-route``):
blocks placed in the GDS as in the DEF, each SRAM clocked through a BUFx8 of
its own from an ungated branch, the tiles' ``scan_in`` pins held with
``scan_en`` under ``[[inserted]]``, and each bump fed over its whole pad. The
scan-enable tree is sized up by rule, as in the tile.

The tree reaches 5,058 sinks with a latency of 119 to 258 ps, the low end at
the tile pins, whose own latency comes from the tile's view. Repair after the
tree and on global routes added 2,152 hold buffers, nearly all at the SRAM
inputs. Global routing ended without overflow (the tightest place, at the
west pins of ``u_delay_ram_3``, is 119% of what detailed routing can fill),
and the router left no marker.

::

    7_route: 39369 cells, 4896.5 um2, WNS 18.6 ps, TNS 0.0 ps
    [INFO DRT-0199]   Number of violations = 0.
    pass  utilization   51.5% (4658 of 9037 um2; final window 50% to 54%)
    FAIL  channels      widths 6.12 to 6.71 um, 1 cells other than repeaters, first remap17343

Sign-off passed every check but ``ir`` and ``drc``. The
mirrored tiles now sit where the database has them, ``lvs`` traced every
pin, the SRAM clocks left the leaf edges sharp (``clocks`` passed), and
``equiv`` and ``rtl`` proved the top with the tiles' ``scan_in`` held at 0
beside ``scan_en``. The top counts each tile with the 17.98 mW of the tile's
own sign-off run, so the drop report carries all eight tiles' current (218
mW in all).

::

    fail drop/VDD: 6.3809 % (at most 2), 44.7 mV at u_delay_ram_2.u_ram (194.854, 55.392)
    fail drop/VSS: 5.6264 % (at most 2), 39.4 mV at u_tile_7 (309.042, 20.259)
    note: each cpr_tile counts with the 17.98 mW of its own run

The drop has three parts. Each SRAM's 3 mW enters the grid at one node of
its M4 supply bars, which reads 20 mV below the cells around it. Each tile
is loaded at one node too, and identical tiles read differently by their
orientation (VDD: 0.660 to 0.668 V on the west tiles, 0.686 V on the
mirrored east ones, the other way round on VSS), so part of the figure is
how the analysis hangs a block on the grid. The rest is the top mesh: the
largest currents, up to 7.5 mA a strap, flow in the 1.6 um M8 and M9 straps
from the bumps to the spine. Feeding each bump over its whole pad instead of
one point had taken the first layout from 8.8% to 3.8%. A wider M8 and M9
mesh and SRAM supply bars strapped on M5 at several places are the next
steps. Both stand in ``signoff/pending``.

=============================  ====================  =======================
Figure (sign-off)              ``cpr_top-route``     this run
=============================  ====================  =======================
die (um)                       395.820 x 191.700     389.718 x 185.490
spine utilization after route  49.0%                 51.5%
setup slack SS / TT / FF (ps)  met                   +23.6 / +199.5 / +259.1
hold slack SS / TT / FF (ps)   met                   +23.7 / +17.5 / +10.3
clock slew at TT (ps, max 60)  123.6 (17 pins over)  met
IR drop VDD / VSS              8.85% / 6.69%         6.38% / 5.63%
lvs, equiv, rtl                FAIL                  PASS
drc, rules stock blocks keep   not finished          3 rules, 2,396 markers
verdict                        FAIL                  FAIL (ir, drc)
=============================  ====================  =======================

The drc failures are all in the top's power grid, in the via stacks that
pdngen builds from the M5 straps up to M8 and from the tiles' M6 pins up to
M9. Their M6 and M7 landing pads are as wide as the 1.6 um strap above them,
over the 640 nm that the deck allows (M6.W.2, 378 markers; M7.W.2, 178), and
their V6 cuts, cut at the 0.114 um pitch set for the upper vias, stand under
45 nm apart (V6.S.1-2-3, 1,840). The deck ran on 149 of the die's 741
windows. The grid needs via stacks with narrower pads (limited arrays, or
M8 and M9 straps split into strips of at most 0.64 um at the stacks) and a
pitch of its own for V6. There was no time left for another top run.

::

    fail rule/M6.W.2: 378 of 'Max. vertical width of M6 : 640nm' at (184.44, 163.54) in cpr_top, ...
    fail rule/M7.W.2: 178 of 'Max. horizontal width of M7 : 640nm' at (379.54, 177.40) in cpr_top, ...
    fail rule/V6.S.1-2-3: 1840 of 'Min. spacing between V6 : 45nm' at (371.50, 177.67) in cpr_top, ...
    SIGNOFF FAIL cpr_top (not signed off): 27 passed; failed: ir, drc

Not judged here: flat timing of the tiles inside the top, which the
project's own checks take up, and the channel rule of the floorplan, which
``make check-floorplan-stage`` fails on one rebuilt gate (``remap17343``)
at a channel's mouth.
