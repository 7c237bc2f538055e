Own checks of the final databases
=================================

``make own-checks`` runs the project's own checks beside sign-off: a scan
shift through every chain, flat timing of the top with its tiles as
netlists, the unwrap loop, the workload's latency and the four-state reset
on the gate netlists, and the floorplan and slice checks on the final DEFs.
Each writes a short report into runs/. The table is from the run in a
clean checkout of the final databases (runs/clean-signoff.rst), with the
top's SDC and each level's ``final.spef``.

============================  ===========================================  ======
Check                         Figure                                       Result
============================  ===========================================  ======
scan shift, tile              2 chains of 1094, both true                  pass
scan shift, top               16 chains through the tiles                  pass
flat timing, func SS          setup -2.0 ps, hold +27.6 ps                 FAIL
flat timing, func FF          setup +188.4 ps, hold +9.7 ps                pass
flat timing, shift SS and FF  hold +27.6 and +9.7 ps                       pass
unwrap loop, func SS          worst +57.2 ps                               pass
latency, workload on gates    20 cycles                                    pass
four-state reset              RTL and gate netlists                        pass
floorplan, both levels        every item, channels included                pass
slice retention               272 of 272                                   pass
power sources                 configuration matches the final M9 straps    pass
drop, tiles spread            VDD 1.18%, VSS 1.57%                         pass
============================  ===========================================  ======

The setup miss at SS is on the top's output paths (``dm_data[128]`` at
-2.0 ps), which sign-off's timing with the tiles as views reads at +22.8
ps; it stands in signoff/pending. The drivers that the SPEF lacked in every session are
full adders' unused ``CON`` and ``SN`` outputs, which drive nothing and
have no wire (835 on the final databases). The check now gives them nets of zero capacitance and fails
on any driver left unannotated (runs/check-timing-annotation.rst).

SRAM clocks on gated trees
--------------------------

The workload and the reset check both fail on the final top with unknown
values on ``dm_format`` and ``dm_data``, while ``dm_valid`` is right:

::

    MISMATCH cycle 50 dm_format lane 0: expected 0, actual x
    49500 mismatches
    latency 20 cycles at the longest, not judged fixed because the run failed

We traced the unknown back through the format pipeline to the format table's
read data. The table's clock pin sits on the leaf of a gated clock
(``u_feed.u_read_upper_gate``), which does not pulse in the cycle of the
table write, so the write is lost. The clock tree stage takes the SRAM clock
pins off the clock net and hangs each on the leaf net of the nearest
register, and that register is behind a clock gate for five of the six
SRAMs (``reports/5_cts.sram_clocks.txt``). Only ``u_delay_ram_3`` stays on
the free clock, and the two clock pins of ``u_delay_ram_0`` land behind two
different gates:

::

    u_delay_ram_0.u_ram/rclk clknet_leaf_0__07634_ u_response_path.first_data\[10\]$_DFF_P_ 5.6
    u_format_ram.u_ram/clk clknet_leaf_5__07607_ u_feed.read_upper\[96\]$_DFF_P_ 2.7
    u_pilot_ram.u_ram/clk clknet_leaf_4__07624_ u_sum_tree.g_row\[2\].pair_register\[243\]$_DFF_P_ 2.4

Every flop keeps its clock source from placement, and the scan shift passes,
because ``scan_en`` opens every gate. The fix is to choose the nearest
register whose clock comes from ``clk`` without a gate. With the SRAM clock
pins moved back onto a free leaf in a copy of the final top netlist, the
workload passes at 20 cycles and the reset check passes on the gates, so
nothing else in the final top is known to differ from the RTL.

Seen to fail
------------

Each check was run once on a bad input:

================  =========================================  ===================================================
Check             Bad input                                  Report
================  =========================================  ===================================================
scan shift, tile  one flop's SI skips the flop before it     chain 0: expected 1094 true, measured 1093 inverted
scan shift, tile  chain list missing                         could not run, exit 2
flat timing       SDC with a 700 ps clock                    func SS setup -236.7 ps, FF -4.1 ps, exit 2
flat timing       top SPEF missing                           every session: no result, exit 2
flat timing       tile SPEF without one net that has a load  8 drivers without parasitics, exit 2
unwrap loop       SDC with a 700 ps clock                    bits 2 to 6 at -32.9 to -209.1 ps, exit 2
unwrap loop       ``u_unwrap.decided_phase`` taken as U      0 of 28 bits fed back, exit 2
latency           limit set to 19 cycles                     latency 20 cycles, limit 19, exit 2
latency, reset    ``dm_valid`` flop with its D pin open      ``dm_valid`` unknown, both benches fail
floorplan         a DEF that does not exist                  could not run, exit 2
drop, tiles       the top of run ``cpr_top-outline``         VDD 6.30%, VSS 5.44% against 2%, exit 1
spread
power sources     the configuration against a DEF of          sources differ, exit 1
                  another grid
================  =========================================  ===================================================

Not checked
-----------

The gate-level runs have no delays, so they show function and cycle
counts, not timing. The flat timing session reads each level's one SPEF at
both corners. The test run on the placed databases, without SPEF and with
ideal clocks, failed hold by 14.7 ps at FF on SRAM inputs, which the final
databases no longer show.

Final databases at the frozen outline
-------------------------------------

``make own-checks CHECK_STAGE=8_final`` was run again on the final
databases of commit 9ed49ad, after the SRAM clock pins had moved to ungated
leaves with their own buffers. Every check passes but one:

========================  ===========================================================
Check                     Result
========================  ===========================================================
scan shift                2 tile chains of 1,094; 16 top chains of 1,409 or 1,410
flat timing               func SS setup +14.1 ps, FF hold +10.1 ps; shift passes
unwrap                    U feeds back through logic only, closing in one period
latency                   20 cycles, fixed, on the gate netlists (workload passes)
four-state reset          RTL and gate netlists pass
slice retention           272 of 272 in every tile
floorplan, tile           pass, utilization 56.2%
floorplan, top            FAIL: one gate (remap17343) at a channel mouth
========================  ===========================================================

The workload and reset simulations of the gate netlists, which failed on
the first final databases, now pass: the SRAMs no longer miss writes behind
closed clock gates. The channel miss is listed in signoff/pending.
