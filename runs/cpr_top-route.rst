Top from placement to GDS
=========================

The first top run took the placed top through its clock tree, repair,
routing and fill with the routed tile's views, and streamed the GDS with
the tile's merged in. Timing and routing closed, and the sign-off failed on
four checks, each for its own cause.

The tree has 5,058 sinks, the eight tile ``clk`` pins among them. Its
latency runs from 116 ps at the tile pins to 255 ps at the top's
registers, because each tile pin carries the tile's own latency from its
view (123 to 146 ps at the slow corner), and the top's registers lie 57 ps
apart by the timer. Repair after the tree added about 1,150 hold buffers,
most at the SRAM inputs, and 630 more on global routes, which ended
without overflow after six rounds (the tightest place is at the west pins of a delay-line file,
118% of what detailed routing can fill).

::

    7_route: 38663 cells, 4828.2 um2, WNS 30.6 ps, TNS 0.0 ps
    FAIL  lvs   fail gds/cells: 8 cells differ between the GDS and the database: u_tile_1 (cpr_tile) is not at its place in the GDS, ...
    FAIL  clocks  fail slew/func/TT: 123.58 ps (at most 60), u_slot_pipeline.response_stage[5]$_SDFF_PP0_/CLK; 17 of 5050 pins over
    FAIL  equiv   fail macros: 16 of 1350 macro inputs differ from the synthesised netlist: u_tile_7/scan_in[0], ...
    FAIL  ir    fail drop/VDD: 8.8493 % (at most 2), 61.9 mV at u_tile_6 (82.242, 20.643)
    FAIL  rtl   fail macros: 16 of 1350 macro inputs differ from the RTL: u_tile_7/scan_in[0], ...

The causes, and what the next run does about each:

* lvs: the GDS merge placed the four mirrored tiles (FN) at their DEF
  point without the offset of their width, so they lay over the spine.
  The LEF and DEF reader takes that offset from the cell it finds, which is
  still empty for a block whose layout is merged later. The merge now puts
  every block where the DEF has it.
* clocks: each SRAM clock pin (25 fF) had been hung straight on a leaf net
  of the register tree, which slowed the edges at that leaf's registers.
  Each SRAM now gets a BUFx8 of its own, fed from the net ahead of the
  leaf's buffer. A review of the stage also found that a leaf behind a
  clock gate would stop the SRAM whenever that stage idles, so only leaves
  on ungated branches are taken.
* equiv and rtl: scan stitching feeds each tile's ``scan_in`` from the end
  of its top segment, where the netlist had the top's ``scan_in`` port.
  The tile pins are now listed with the scan ports under ``[[inserted]]``.
  The 281 undecided registers of ``rtl`` follow from the same pins.
* ir: the 48 feed points of each rail were one point a bump, so a bump's
  current entered M9 over 1.6 um. Each bump is now fed over its whole
  16 um pad, at points 2 um apart along each strap under it. Run alone on
  this layout, that brought the drop to 3.8% on both rails, worst at the
  delay-line files.

=============================  =========================  ========================
Figure                         flow                       sign-off
=============================  =========================  ========================
setup slack, slow corner       +30.6 ps                   met (slack check passed)
worst hold                     +11.1 ps                   met
router markers, overflow       0, 0                       0 (routing passed)
cells, area                    38,663, 4,828 um2          --
IR drop VDD / VSS              --                         8.85% / 6.69% (2%)
verdict                        --                         FAIL
=============================  =========================  ========================

The drc check had not finished when the run was stopped, because the top
had been rebuilt under it.
