Release 4.0: layout of the single-port top
==========================================

Three layout runs of ``cpr_top_sp`` decided the release, each from
synthesis to the final database with ``make sp-final``, around release
2.1's tile (``make narrow-tile``, rebuilt from the committed sources with
release 2.1's figures: sign-off PASS, +53.1 ps of setup at SS and +11.3 ps
of hold at FF). An ECO on the last one then closed its crosstalk check
(run sp-7, runs/cpr_top_sp-crosstalk.rst).

Run sp-1: the first layout
--------------------------

The floorplan script sized the spine from the first synthesis (3,272 um2
of cells, 3,660 um2 after the scan swap) at 74.844 um, a die of 397.548 x
185.490 um. Placement read 49.0% of the spine, global routing had no
overflow, and the final database routed with 0 violations, the spine at
51.9% (4,179 of 8,059 um2). Sign-off's timing gave +61.4 ps of setup at SS
and +6.5 ps of hold at FF. The review of the plan ran while this run was
being placed and routed, and its finding SP4 (an SRAM asked for a read and
a write in the shift mode) changed the delay-line control: every SRAM
enable is now held low while ``scan_en`` is high.

Run sp-2: the SRAMs idle in shift
---------------------------------

With the scan gate the netlist has 3,287 um2, so the spine is 75.006 um and
the die 397.710 um wide. Timing and routing were as in sp-1 (sign-off +45.6
ps and +7.1 ps, 0 violations, spine 51.9%), but the top had 708 hold
buffers against the 400 allowed. The tree's hold repair alone added 531,
and its last endpoint shows where they went:

::

    final |      24 |     531 |            0 |    +0.1% |   4.295 |   0.000 | u_delay_ram_3.g_bank\[1\].u_bank.u_ram/wd_in[39]
    [INFO RSZ-0032] Inserted 531 hold buffers.

The stage-4 write registers stand beside their SRAMs, so their paths into
``wd_in`` are a flop and a short wire. Release 2.1's files were written
from the feed registers, whose wires also run to the tiles. The SRAM's
hold is 55 ps with the view's derate, and each SRAM's clock buffer was fed
four buffers above its leaf, as in release 2.1.

Run sp-3: the SRAMs clocked two levels earlier
----------------------------------------------

``sram_clock_levels`` is 6 in flow/settings/cpr_top_sp.tcl, so each SRAM is
clocked two buffers further up its branch, ahead of the registers that
write it. The write paths have several hundred picoseconds of setup to
spare, and the read data gains the same time on its way to the tiles. The
run gave the same database at 6 and at 8 threads.

==============================  ============  ============  ============
Figure                          sp-1          sp-2          sp-3
==============================  ============  ============  ============
die width (um)                  397.548       397.710       397.710
global route WNS, overflow      +6.4 ps, 0    -30.3 ps, 0   -4.2 ps, 0
final cells                     30,322        30,530        30,079
hold buffers                    not counted   708           73
spine utilization               51.9%         51.9%         51.2%
routing violations              0             0             0
sign-off setup at SS            +61.4 ps      +45.6 ps      +47.0 ps
sign-off hold at FF             +6.5 ps       +7.1 ps       +6.9 ps
==============================  ============  ============  ============

The layout's own figures at global routing and after routing are timed
with the crosstalk term, so they read lower than sign-off's. Sign-off of
sp-3 passes 29 checks, and fails only ``ir`` at the tiles' single analysis
nodes (2.93% on VDD at ``u_tile_4``, 2.82% on VSS at ``u_tile_1``), where
every other pin reads at most 8.8 mV (1.26%). Those two items are listed as
``tool:`` rows, and the own analysis with each tile's current spread
stands in. The measured growth from the scan netlist to the final spine
is (4,138 - 94) / 3,675 - 1 = 10.0%, against the 8.5% that sized the spine.

The released database is sp-3's with that ECO, which adds 73 buffers and
reroutes 146 nets: ``make sp`` runs it after the final stage.

Power
-----

Sign-off reads 232.43 mW on the released workload at 1.0625 GHz
(runs/sp/power-cpr_top_sp.txt). It counts each SRAM at its Liberty power
plus 3 mW, so the ten SRAMs bring 30 mW of that addition where release
2.1's six brought 18 mW.

==========================================  ============  ============  ==========
Part                                        Release 2.1   Release 4.0   Change
==========================================  ============  ============  ==========
tiles, 8 x their own run                    148.00        148.00        0
SRAMs, Liberty                              29.68 (1.2)   30.27         +0.59
SRAMs, 3 mW each                            18.00         30.00         +12.00
top's standard cells                        22.16 (rest)  24.15         +1.99
block                                       217.84        232.43        +14.59
block less the 3 mW additions               199.84        202.43        +2.59
==========================================  ============  ============  ==========

The bar is release 2.1's 217.84 mW plus the SRAMs' Liberty difference at
the workload's accesses, 0.62 mW (runs/sp-sram-power.rst), so 218.46 mW.
Sign-off's figure misses it by 13.97 mW. Counted like for like, with the 3
mW additions of the four more SRAMs left out, it misses by 1.97 mW, which
is the top's standard cells. They hold what the single-port schedule
needs: 260 more registers (the stage-4 words and the pairs' selection),
each clocked every cycle of the workload, the clock tree that serves them,
and the write data driven to both SRAMs of each pair. The flops read
9.89 mW and the clock buffers 4.08 mW. Release 2.1's split of its top was
not recorded, so its SRAMs are taken at release 1.2's Liberty figure (the
same macros and accesses) and its standard cells as the rest of its
51.84 mW. No layout change was tried for power, and the miss is listed in
signoff/pending. With the ECO's 73 buffers the released top reads
232.46 mW (run clean-signoff-4.0), 2.00 mW over like for like.
