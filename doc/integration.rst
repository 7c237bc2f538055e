Archivolt-CPR integration
=========================

Archivolt-CPR is the carrier phase recovery block of one subcarrier on one
polarization, and the chip carries eight instances. Each is an ASAP7 hard
macro (``cpr_top``) in one of three releases: release 4.0 at 1.0625 GHz
(941 ps) for a chip whose memory set holds single-port SRAMs only, with ten
SRAMs in its spine, release 3.0 at 1.125 GHz (888 ps) and release 2.1 at
1.0625 GHz, both with six. It takes 16 equalized symbols a cycle on its
west edge and returns them derotated on its east edge 20 cycles later.
Inside, eight tiles (``cpr_tile``) stand in two columns beside a
north-south spine that holds the shared logic and the SRAMs. The tiles are
merged into the block's GDS, so the chip places ``cpr_top`` alone. Ports,
packets and registers are given in the interface specification.

Every figure below names the run that produced it, and every table of
figures is written by ``flow/integration_figures.py`` (``make
integration-figures``) from the reports of the final databases, so a new
layout renews them. Release 3.0 is release 2.1's function, outline and
pins closed at 888 ps (see "Release 3.0"). ``clean-signoff-3.0`` is its
build and sign-off (runs/release-3.0.rst). The included tables are written
from runs ``clean-signoff-3.0`` and ``clean-signoff-2.1``: each row of
release 3.0 is followed by the same row of release 2.1, taken from that
release's commit (``make integration-figures RUN=clean-signoff-3.0
EARLIER=0717ef0``). Figures in the text without a release named are
release 3.0's and release 2.1's. Release 4.0's figures stand in
"Routing over the block", "Power", "Scan" and its own section, "Release
4.0", which lists everything that it changes for the chip. What this
document says of release 2.1's figures is also in runs/release-2.1.rst and
in this document at commit 0717ef0. Release 4.0 is signed off at both
levels. Releases 2.1 and 3.0 are not: the sign-off's drop analysis reads
over 2% at their tiles' single nodes (see "Power" and "Open items").

Outline and orientation
-----------------------

The block is 381.834 x 185.490 um in releases 2.1 and 3.0 and 397.710 x
185.490 um in release 4.0 (``CLASS BLOCK``, origin at its south-west corner), and its LEF and GDS describe it placed as drawn (N).
The M8 and M9 supply straps run east-west and north-south, so only the
orientations N, FN, S and FS keep them on the chip's preferred directions.
FN swaps the west and east edges, so the equalizer then faces the block's
east edge. The rows below are for N.

Pins
----

Every signal pin stands on the die edge, 0.070 to 0.084 um deep. The west
and east pins sit at the mouths of the four channels that run along the
north side of each tile row, so they come in four bands, one for each row.

========  =========================================  ======  ====================================================
Edge      Ports                                      Layers  Order and place
========  =========================================  ======  ====================================================
west      ``eq_data``, ``eq_valid``,                 M4, M6  row r (from the north) carries lanes 4r to 4r+3, in
          ``eq_frame_start``, ``eq_config``                  bit order from south to north, about 0.077 um
                                                             apart; bands at y = 40.86, 86.94, 133.02 and
                                                             179.10 um, each 5.5 um tall; the north band starts
                                                             with ``eq_valid``, ``eq_frame_start``, ``eq_config``
east      ``dm_data``, ``dm_format``, ``dm_valid``,  M4, M6  the same bands; each lane is followed by its two
          ``dm_frame_start``, ``dm_config``                  ``dm_format`` bits; the north band starts with
                                                             ``dm_valid``, ``dm_frame_start``, ``dm_config``
south     ``scan_in``, ``scan_out``, ``rst_n``,      M5      x = 163.260 to 218.604 um, about 1.63 um apart:
          ``clk``, ``scan_en``                               the chains of the west tiles (0, 1, 4, 5, 8, 9, 12,
                                                             13, each ``scan_in`` then ``scan_out``), then
                                                             ``rst_n`` (189.276), ``clk`` (190.908),
                                                             ``scan_en`` (192.540), then the east tiles' chains
========  =========================================  ======  ====================================================

Pins alternate between M4 and M6 along the west and east edges, so the
chip's wires reach them on its horizontal layers. The pin list with exact
shapes is the LEF.

Stream interfaces
-----------------

The equalizer drives the ``eq_`` pins from the west, and the demapper stands
east of the block across a channel. Both interfaces are registered inside
the block. Their budgets count from the mean clock arrival at the block's
registers, so they hold for a chip clock that reaches those registers
together with the equalizer's and the demapper's (see "Clock").

===========  =============================================================  =============
Ports        Budget at SS (release 3.0; releases 2.1 and 4.0 in brackets)   Load or drive
===========  =============================================================  =============
``eq_*``     data may arrive up to 355 ps (376 ps) after the clock          BUFx4 drive
             at the registers, and must not change before it (0 ps)
``dm_*``     444 ps (470 ps) for the wire across the east channel           10 fF a pin
             and the demapper's input, counted from the clock at
             the registers; the data changes no earlier than that
             clock
===========  =============================================================  =============

The 444 ps are the chip's share of a period of 888 ps, 50% as at 1.0625
GHz, and the 355 ps the equalizer's 40%. The block uses the rest, less 28
ps of setup uncertainty. A chip timing run that uses the
Liberty view sees the interface at the ``clk`` pin instead. The worst
figures over all ``eq_`` and ``dm_`` pins, with a sharp edge at every pin
and 10 fF on each ``dm_`` pin, are these, from the top's own timing in
runs ``clean-signoff-3.0`` and ``clean-signoff-2.1``. The
last column is the largest difference between the Liberty view and that
timing over all four figures, against a tolerance of 2 ps on setup and hold
and 2% on clock-to-output.

.. include:: figures/stream.rst

Each figure includes the 5% early and late derates of the block's own
sign-off. The Liberty view's setup and hold tables already hold them, but
its clock-to-output arcs do not: time the instance with
``set_timing_derate -cell_delay`` at 0.95 early and 1.05 late, and with
no check derate. A clock-to-output table is indexed by the pin's whole
load, its own capacitance (the block's wire to the pin, up to 7.4 fF on a
``dm_`` pin) plus the chip's, as every timer reads Liberty. Its points run
from the pin's own capacitance through 1.25, 2.5, 5, 7.5, 10, 12.5, 15, 20,
30 and 46 fF to 92 fF, and its slews from 0 to 160 ps and the pin's limit.
The view's clock-tree arcs were not compared with the block's own timing.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and keeps M8 and M9 for power. On
M7 (vertical, 0.064 um pitch) it uses two tracks of every three, so the
third track is free for the chip's north-south routes. Release 4.0 uses
4,143 of 6,214 tracks and leaves 2,071 free at x = 0.144 + 0.192 k um
(k = 0 to 2,070), as its floorplan check finds them. Releases 2.1 and 3.0
use 3,978 of 5,966 and leave 1,988 free at the same positions (k = 0 to
1,987). The hand-off LEF opens the free tracks: its M7 obstruction covers
the used tracks and every M7 shape of the block, and leaves each free track
a corridor 0.096 um wide, enough for a minimum-width wire at minimum
spacing. In release 4.0 no M7 shape reaches a corridor, so all 2,071 free
tracks are open from the south edge to the north edge. In releases 2.1 and
3.0 the wide M7 pads of the stacks down to the tiles' pins close 208 free
tracks over the tiles, in stretches of 0.3 um at each pin, and 1,780 stay
open over the whole height. M1 to M6, M8 and M9 are blocked over the whole
die.

Power
-----

Both supplies enter on M9: straps 2.0 um wide and running the full
height, VSS centred at x = 1.552 um and VDD at 4.624 um, each rail every
6.144 um (62 of each in releases 2.1 and 3.0, 65 VSS and 64 VDD in
release 4.0). Under them M8 runs east-west (2.0 um straps over
the tiles, 1.88 um in the spine, 0.98 um in the channels), and stacked vias
take both rails down to the tiles' M6 pins, the spine's M5 straps and the
SRAMs' M4 bars. In release 4.0 an M8 rail 264 nm high also runs over each
tile pin and is tied to it every 0.192 um. The specification derives the grid in its section "Power
grid". The chip feeds the block from bumps over its M9 straps. The drop
analysis assumes the bump pattern below, and a chip that feeds the block
otherwise must repeat that analysis.

The specification allows a static drop of 3% on each rail: 2% in the top
and 1% in the tile. The top's analysis loads each tile with that tile's own
power in the sustained workload and adds 3 mW to each SRAM.

The sign-off's analysis loads each tile at the centre of its pins, all at
one x, so its figure at the tiles' nodes overstates the drop there. With
each tile's current spread along its pins, the project's own analysis
reads under 2% on both rails, and every pin other than a tile's reads under
2% in the sign-off's own files (runs/cpr_top-grid.rst). The chip's analysis
should load the block the same way, or use these figures.

The table below is written from runs ``clean-signoff-3.0`` and
``clean-signoff-2.1``. Release 4.0's drop is given in its section.

.. include:: figures/power.rst

Release 4.0's drop analysis assumes 16 columns of bumps 25 um apart from
x = 11.355 um, alternating VDD and VSS from the west, in 4 rows 50 um apart
from y = 17.745 um, each a 16 um pad fed onto the M9 straps of its rail
under it, 32 bumps on each rail. Releases 2.1 and 3.0 assume 15 columns
from x = 15.917 um in the same rows. There VDD has the odd column, so it
has 32 bumps and VSS 28. The project's analysis was also run with the rails
swapped, for a chip whose grid puts VSS where the pattern puts VDD. The
grid's DRC in the top shows no class of marker beyond a stock block's.

Clock
-----

``clk`` is one pin on M5 at the south edge (x = 190.908 um in releases
2.1 and 3.0, 198.876 um in release 4.0). Every register
takes the rising edge, and the block has no other clock. Its tree starts at
a BUFx16f behind the pin, and its leaves reach the registers after the
insertion delays below.

The tables below are written from runs ``clean-signoff-3.0`` and
``clean-signoff-2.1``.

.. include:: figures/clock.rst

The registers on port paths must lie within 30 ps of the mean arrival at
every corner, and the slowest clock-pin edge at TT within 60 ps. The
block's sign-off took 28 ps of setup and 8 ps of hold uncertainty, so the
chip's jitter and its skew between the block and its neighbours must fit in
those.

The chip's clock tree must treat the ``clk`` pin as a sink with the block's
insertion delay, as the block's own tree treats its tiles. The clock then
reaches the pin by the mean arrival above ahead of the equalizer's and
demapper's registers, and the block's registers together with them. The
view's clock-tree arcs give the chip's tree builder these delays. The
figures hold for a sharp edge at the pin. The port budgets in the hand-off
SDC count from one register near that mean,
``u_output_stage.dm_data[122]$_SDFF_PP0_`` on the final database of
``clean-signoff-3.0`` (release 2.1: ``u_feed.read_upper[124]$_DFF_P_``,
release 4.0: ``u_slot_pipeline.g_format[16].format_register[9]$_DFF_P_``),
named in each ``set_input_delay`` and ``set_output_delay``.

Reset
-----

``rst_n`` is synchronous and active low, sampled on every rising edge, and
registered once inside with a copy for each tile row. The block has no
synchronizer on it, so the chip must drive it from a register on ``clk``,
within the same budget as the ``eq_`` pins (355 ps; 376 ps in releases
2.1 and 4.0). A reset flushes the
pipeline: every valid, packet and response bit, the base and pilot
counters, the decided phase and the window sums are cleared, the lane
positions return to a frame start and the registers to their defaults. The tables (SRAMs) keep
their contents, so after power-up the chip writes every table word in use
before sending traffic.

``dm_valid``, ``dm_config`` and ``dm_frame_start`` are 0 from the cycle
after the first cycle with ``rst_n`` low until the first slot accepted after
reset leaves. The first slot presented with ``rst_n`` high is accepted and
leaves 20 cycles later. The interface specification, section "Reset",
gives the rules for slots in flight.

Scan
----

The block has full scan with muxed flops in 16 chains. Chain i runs from
``scan_in[i]`` through the top and on through one tile (chains 2k and 2k+1
through tile k) to ``scan_out[i]``. The chains are built from inverting
flops, and repair put inverters between some of their links, so the table
gives each chain's output as measured.

=======  ========================================  =====================  ========
Release  Chains                                    Flops (top + tile)     Output
=======  ========================================  =====================  ========
4.0      7, 15                                     1,427 (333 + 1,094)    inverted
4.0      0 to 6, 8 to 14                           1,426 (332 + 1,094)    true
3.0      0, 8                                      1,409 (315 + 1,094)    inverted
3.0      4, 5, 7, 11                               1,410 (316 + 1,094)    inverted
3.0      1 to 3, 6, 9, 10, 12 to 15                1,410 (316 + 1,094)    true
=======  ========================================  =====================  ========

The lengths and outputs were measured by a shift through every chain of
each release's final gate netlist (runs/sp/check-scan-cpr_top.txt and
runs/fast/check-scan-cpr_top.txt), which also counts the inverters on each
chain's path. A chain inverts when its flops and inverters together are
odd. In release 4.0 every chain has an even number of inverters, so chains
7 and 15, of odd length, invert. In release 3.0 chains 4, 5, 7 and 11 have
an odd number of inverters, and chains 0 and 8 invert for their odd
length. The chains' order follows the same rules in every release, but
repair puts its inverters elsewhere, so the outputs differ from release to
release (in release 2.1 chains 0, 4 to 8 and 15 invert). The hand-off's
``scan_chains.txt`` gives the order of every chain. Shift runs at up to
100 MHz with ``scan_en`` at 1, which also opens every clock gate.
``scan_in`` and ``scan_out`` have 200 ps budgets, and ``scan_en`` has 355
ps (376 ps in releases 2.1 and 4.0). In functional use ``scan_en`` must be
held at 0: the functional constraints set it so, and the equivalence proofs
of the netlists assume it.

SRAMs
-----

The SRAMs are the platform's memory models: in releases 2.1 and 3.0 four
fakeregfile_64x64, one fakeram_256x64 and one fakeram7_256x32, and in
release 4.0 eight fakeram7_128x64 in place of the register files. They have a typical view only, so the
block's timing gives their delays 10% and their setup and hold 10% in
place of 5%, at every corner, and every figure that rests on them is an
estimate. Their layouts are empty in the GDS (see "Open items").

Views and corners
-----------------

``make handoff`` writes release 4.0's hand-off into build/sp/handoff/, one
folder for each level, with a manifest of every file's size, SHA-256 and
commit (``make handoff-3.0``: release 3.0's, in build/fast/handoff/, and
``make handoff-2.1``: release 2.1's, in build/narrow/handoff/).

==============================  =====================================================================
File                            Content
==============================  =====================================================================
``cpr_top.gds``                 layout with the eight tiles merged
``cpr_top.lef``                 abstract: pins, supply straps on M9, obstructions with the free M7
                                tracks open
``cpr_top_{ss,tt,ff}.lib``      timing view at each corner, written one corner a session without a
                                driving cell on the ports
``cpr_top_{ss,tt,ff}.spef``     parasitics; ASAP7 has one set of RC rules, so all three hold the same
``cpr_top.v``                   final netlist, with the tiles as instances
``cpr_top_{func,shift}.sdc``    constraints of each mode, with every value resolved and nothing sourced
``cpr_tile.*``                  the same files for the tile, for reference (its LEF is not opened)
``scripts/``                    the tile's bit-slice placement script and its generated placement
``records/``                    the run records and tables
==============================  =====================================================================

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT
at 0.70 V and 25 C, FF at 0.77 V and 0 C. Sign-off timed the block in
``func`` and ``shift`` at all three (``clean-signoff-3.0``, and each
other release's clean run).

Spare cells
-----------

From release 1.2 each level carries spare cells for fixes that change
metal only. A cluster holds two INVx2, a BUFx2, two NAND2x1, a NOR2x1, an
AOI22x1, an OAI22x1, an AO22x1 (a two-input mux with one of the inverters
on its select) and an SDFHx1, all RVT, with a TIELO and a TIEHI of its own.
The tile has 26 clusters on a grid of 13 by 2 over its core, and the top 28
on a grid of 2 by 14 over the spine (34 on 2 by 17 in releases 1.2 and
1.3), none in a channel or a halo. Every
spare input, the flop's clock included, is tied to its cluster's TIELO, and
every output is open. The hand-off's ``cpr_tile_spares.tsv`` and
``cpr_top_spares.tsv`` give each spare's name, cell, lower-left corner and
orientation, and for each flop the nearest clock leaf and the nearest leaf
with no clock gate above it, with their distances. All registers keep
their RTL polarity, so a register's D is its next state as the RTL writes
it.

A metal-only fix takes the nearest cluster that has the cells it needs. It
cuts the chosen spare's inputs from the tie net on M1 and M2, routes them
to the signals of the fix, cuts the load that the fix changes from its old
driver and routes it to the spare's output. A spare flop is clocked from
the leaf that its function needs (a gated leaf where it must hold with its
neighbours, an ungated one where it must not), and is threaded into the
nearest scan chain, which changes that chain's length and parity. The
cells, their sites and all layers below M1 stay as they are.

Release 1.3: the pilot-slip flag
--------------------------------

Release 1.3 is release 1.2 with one metal-only change at the top: ``STATUS``
bit 2, ``pilot_slip``, a sticky flag set when a pilot has corrected the
unwrap by a quarter turn or more (interface specification, "Registers").
The tile, every cell's place and size, the fill, the pins and the outline
are those of release 1.2. The change uses 23 spare cells of six top
clusters (10, 12, 18, 21, 23 and 25), four of them SDFHx1 flops on the
free-running clock, and 385 spare cells stay in ``cpr_top_spares.tsv``. A
later metal fix should take its cells from that list, not from release
1.2's. The views, the SDC and the SPEF of the top are written again from
the changed database. No path to or from a port changed, but two clock
leaves gained a flop each and a few nets were rerouted, so the port
timing moved by up to 1.95 ps at SS (setup of ``eq_frame_start``), 1.49 ps
at TT and 1.32 ps at FF against release 1.2's.

Release 2.0: the derivative top
-------------------------------

Release 2.0 carries release 1.3's function, ``STATUS`` bit 2 included, and
release 1.2's tile byte for byte, but its top is synthesized and laid out
again on a narrower outline, so it is a new macro. What changes for the
chip against release 1.3:

* The die is 381.834 um wide instead of 389.718 um, at the same height
  (70,827 um2 instead of 72,289 um2). The west and east pins keep their
  bands, layers and order. The south pins keep their order at a pitch of
  1.63 um instead of 1.85 um, so ``clk`` moves from x = 194.844 um to
  190.908 um.
* The M9 straps and the bump pattern follow the narrower die: 15 bump
  columns instead of 16 (see "Power").
* The flag's logic is ordinary logic now, and no spare cell is used. The
  top has 28 spare clusters (336 cells with their ties) in
  ``cpr_top_spares.tsv``, every one free. Release 1.3's spare list does not
  apply.
* The top's netlist, SDC, Liberty and SPEF are new, and the port timing
  and clock figures above are release 2.0's.
* The layout tool's buffers against crosstalk on wires into and over the
  tiles are turned off in the derivative (specification, "Derivative
  top"), and release 2.0 has no crosstalk analysis. Release 2.1 replaces
  it for that reason.

Crosstalk
---------

The block's crosstalk is analysed inside the macro (``make
check-crosstalk``, runs/crosstalk.rst): the layout tool's timer pushes each
late edge out and pulls each early edge in by the coupling of the
neighbours whose timing windows meet the victim's. It runs on the tile, on
the top with the tile's views, flat with both netlists and on the merged
layout, extracted in one piece with the tiles' wires in place, in ``func``
and ``shift``, with the specification's uncertainty and derates, on
sign-off's parasitics. Without the crosstalk term the same sessions give
sign-off's slack within 2.2 ps. Release 3.0 at 888 ps (run fast-6, the
databases of ``clean-signoff-3.0``) and release 2.1 at 941 ps (run
clean-signoff-2.1):

========  ========================  ========================  ========================  ========================
Level     3.0 setup at SS with /    3.0 hold at FF with /     2.1 setup at SS with /    2.1 hold at FF with /
          w/o crosstalk (ps)        w/o crosstalk (ps)        w/o crosstalk (ps)        w/o crosstalk (ps)
========  ========================  ========================  ========================  ========================
Tile      +30.1 / +57.1             +10.5 / +10.9             +27.6 / +53.0             +11.0 / +11.4
Top       +10.6 / +56.4             +2.2 / +6.1               +25.1 / +73.9             +3.3 / +8.4
Flat      +6.1 / +55.3              +2.2 / +6.1               +18.1 / +49.3             +3.3 / +8.4
Merged    +5.2 / +50.3              +4.8 / +6.7               +8.8 / +41.3              +4.2 / +9.9
========  ========================  ========================  ========================  ========================

What the chip needs to know:

* The Liberty views are timed without crosstalk, as sign-off times each
  level. The block meets its port budgets with it: at SS every ``eq_`` and
  ``dm_`` endpoint keeps over 40 ps of setup against the 355 ps and 444 ps
  budgets with crosstalk (release 2.1: 376 ps and 470 ps), and at FF the
  tightest stream port keeps +2.2 ps of hold (``eq_data[30]``; release
  2.1: +3.3 ps). Time the ports to the SDC's budgets, not to the Liberty
  arcs alone, where the chip's own wires couple to them.
* The channels' stream wires between the port buffers and the spine route
  at twice the usual spacing on M2 to M7.
* The term moves no clock arrival inside the block, and the port reference
  register stays where the SDC names it.
* Release 3.0's top M7 wiring (1,668 nets, 21.5 mm in all, the longest
  140 um) runs in the spine only: M7 over the tiles carries no top wire.
  In release 2.1 three ``eq_`` wires (to ``u_input_stage.data`` bits 78,
  183 and 185) crossed ``u_tile_2`` or ``u_tile_4`` for 40 um. Every used
  M7 track has a free track beside it. A chip wire on such a free track
  couples to the block's M7 wire over their common length, and the block's
  analysis assumes those tracks empty. The chip's crosstalk analysis should
  include its own wires there, or keep them off the free tracks over the
  spine.

Release 2.1: crosstalk closed
-----------------------------

Release 2.1 has release 2.0's function, outline, pins, floorplan and grid.
What changes for the chip against release 2.0:

* The tile is laid out again with its repair timed with crosstalk: 27,674
  cells against 26,888, SLVT 27.8%, the same outline, pins and bit
  slices. Its netlist, GDS, Liberty and SPEF are new.
* The top is laid out again the same way, on the new tile's views: 29,456
  cells against 28,679, 52.6% of the spine, 129 hold buffers against 39,
  and its channel wires at double spacing. Its netlist, GDS, SDC, Liberty
  and SPEF are new, and the port timing and clock figures above are release
  2.1's.
* The LEF's pins and outline are release 2.0's exactly (``make
  narrow-drop-in``, runs/narrow/check-drop-in-pins.txt). The Liberty port
  timing is not within 2% of release 2.0's (runs/narrow/check-drop-in-liberty.txt).
  The channel wires are spaced and driven anew, and the input paths are
  balanced for hold with crosstalk, so the top's own timing at the stream
  ports moved as the table shows (the port timing tables behind the two
  releases' view checks, compared port by port; worst change over the ports
  in ps, a negative change being earlier or less). Every port still meets its SDC
  budget with crosstalk (see "Crosstalk"), so a chip that times the block
  to the budgets sees no change, and a chip that timed it with release
  2.0's Liberty must time it again with release 2.1's.

  ==========================================  ====================  ====================
  Figure (top's own timing)                   SS                    FF
  ==========================================  ====================  ====================
  ``dm_`` clock-to-output, late               -124 to +23           -90 to +14
  ``dm_`` clock-to-output, early              -109 to +21           -70 to +14
  ``eq_`` setup                               -168 to +81           -52 to +47
  ``eq_`` hold                                -80 to +143           -48 to +41
  ==========================================  ====================  ====================
* The block's power on the released workload is 217.84 mW against 214.15
  mW: each tile's crosstalk repair adds 0.51 mW, and the top's own cells
  use 0.42 mW less (see "Power").
* The spare lists are new (``cpr_tile_spares.tsv``, ``cpr_top_spares.tsv``),
  with the same clusters.

Release 3.0: the 1.125 GHz speed grade
--------------------------------------

Release 3.0 has release 2.1's function, register map, latency, memories,
outline, pins, floorplan and grid, and closes at 1.125 GHz. What changes
for the chip:

* The clock is 888 ps (1.125 GHz rounded down to whole picoseconds, as 941
  ps was), with the same 28 ps of setup and 8 ps of hold uncertainty and
  the same 5% derates. Scan shift stays at 100 MHz.
* The equalizer's data may arrive up to 355 ps after the clock at the
  block's registers, and the demapper gets 444 ps, the same 40% and 50%
  of the period as at 1.0625 GHz (see "Stream interfaces"). A neighbour
  that keeps release 2.1's 376 ps and 470 ps at the faster clock leaves
  the block 21 ps and 26 ps less than it was closed for. ``rst_n`` and
  ``scan_en`` get 355 ps.
* The Liberty views are new, written from release 3.0's layout at each
  corner, and match the top's own timing (view check 0.0 ps on setup and
  hold, 0.1 ps on clock-to-output). The stream figures above are release
  3.0's, each followed by release 2.1's. A chip that timed release 2.1 must
  time release 3.0 again with its own views.
* The LEF's outline and pins are release 2.1's exactly (``make
  fast-drop-in``, runs/fast/check-drop-in-pins.txt), and M7 keeps every
  third track free. The top's M7 wires all run in the spine: each channel
  is a fence of its own and M7 over the tiles carries no top wire.
* Both levels are synthesized again for 888 ps and laid out again, so
  every netlist, GDS, SDC, Liberty, SPEF and spare list is new.
* The block's power on the released workload at 1.125 GHz is 232.33 mW
  (release 2.1: 217.84 mW at 941 ps, 230.6 mW scaled to 888 ps), each
  tile 19.86 mW (18.50 mW) and the SRAMs 31.5 mW by their views, to which
  the analysis adds 3 mW each. The drop follows it (see "Power").
* Release 2.1 remains the part for 1.0625 GHz. Both releases build from the
  same checkout: ``make fast`` and ``make handoff`` give release 3.0,
  ``make narrow`` and ``make handoff-2.1`` release 2.1.

Release 4.0: the single-port memory set
---------------------------------------

Release 4.0 is release 2.1's block for a chip whose memory set holds
single-port SRAMs only, at 1.0625 GHz. Its function, register map,
``STATUS`` flag, latency of 20 cycles, throughput, ports, stream budgets
(376 ps and 470 ps) and pin edges and order are release 2.1's, and its
tiles are release 2.1's tile. The delay line of each tile row is a pair of
``fakeram7_128x64`` instead of a two-port register file, and the spine
widens to hold them (specification, "Single-port memory set"). It is not a
drop-in for release 2.1. What changes for the chip:

* The outline is 397.710 x 185.490 um (73,771 um2, 2.14:1), 15.876 um wider
  than release 2.1's 381.834 um. The spine is the wider part, so the east
  tile column and everything east of the spine move east by that much.
* The 259 west pins (``eq_*``) keep their shapes. The 291 east pins
  (``dm_*``) keep their layers and heights and move 15.876 um east with the
  edge. The 35 south pins (``clk``, ``rst_n``, ``scan_en``, ``scan_in``,
  ``scan_out``) keep their order and are spread over the wider spine, at
  x = 163.452 to 234.252 um (``clk`` at 198.876 um). The M9 straps run on
  over the new width. ``make sp-pin-changes`` lists every pin against
  release 2.1's LEF (runs/sp/pins-against-2.1.txt).
* M7 keeps every third track free (4,143 of 6,214 tracks used), each of
  the 2,071 free tracks is open from the south edge to the north edge (see
  "Routing over the block"), and no top wire runs over a tile, as in
  release 3.0.
* The Liberty views are new, written from release 4.0's layout at each
  corner, and match the top's own timing at the stream ports (0.0 ps on
  setup and hold, 0.1 ps on clock-to-output). The stream ports meet their
  budgets at every corner in sign-off's timing. A chip that timed release
  2.1 must time release 4.0 again with its own views, since the east
  channels are 15.876 um longer.
* Power on the released workload at 1.0625 GHz is 232.46 mW by sign-off
  (release 2.1: 217.84 mW), of which 30 mW are sign-off's 3 mW for each of
  the ten SRAMs (18 mW for release 2.1's six). The SRAMs read 30.27 mW by
  their views and the top's own cells 24.18 mW. The block misses its bar of
  218.46 mW (runs/cpr_top_sp-layout.rst).
* The static drop by the sign-off command's analysis is 1.66% on VDD and
  1.58% on VSS, at the tiles' single analysis nodes, within the top's 2%.
  With each tile's current spread along its pins it is 0.96% and 0.83%
  (1.01% and 0.81% with the rails swapped), the worst at the SRAMs of row
  1's pair.
* The crosstalk check passes at every level after the release's ECO,
  which put a buffer ahead of 72 of the ``eq_`` inputs' registers: their
  hold with the term is at least +2.1 ps (merged), where the layout
  before the ECO missed by up to 3.0 ps (runs/cpr_top_sp-crosstalk.rst).
* Release 4.0 builds from the same checkout with ``make sp``, and ``make
  handoff`` gives its hand-off in build/sp/handoff/. Release 3.0's is
  ``make handoff-3.0`` and release 2.1's ``make handoff-2.1``.

Open items
----------

* In releases 2.1 and 3.0 the sign-off's drop analysis reads over 2% at
  the tiles' single analysis nodes only; with the tiles' current spread
  along their pins the block reads under 2% (see "Power"). Release 4.0's
  rails over the tile pins meet 2% in that analysis too.
* Releases 2.1 and 3.0 keep 1,780 of their 1,988 free M7 tracks open over
  the whole height, where a third of their tracks (1,988) should be: the
  wide M7 pads of the stacks down to the tiles close 208 over the tiles
  (see "Routing over the block"). Release 4.0 keeps all 2,071 open.
* The chip's wires on the free M7 tracks beside the block's M7 wires are
  in no crosstalk analysis of the block (see "Crosstalk").
* Release 2.1's power on the released workload, 217.84 mW, is 0.99 mW
  over release 1.3's 216.85 mW: the tiles' crosstalk repair adds 4.10 mW
  (runs/crosstalk.rst). Release 3.0's 232.33 mW at 1.125 GHz meets its
  235 mW.
* Release 3.0's tile and spine are fuller than their windows on release
  2.1's outline (58.5% and 53.9% of their rows), which changes nothing at
  the block's boundary (runs/fast-closure.rst).
* The SRAMs have empty layouts in the GDS and typical-only timing, so the
  GDS is not complete for tape-out, and every figure that rests on the SRAMs
  is an estimate.
* The views' clock-to-output arcs carry no derate (see "Stream
  interfaces"), and their clock-tree arcs were not compared with the
  block's own timing.
* The ASAP7 technology LEF has no antenna rules, so the pins carry no
  antenna figures.
