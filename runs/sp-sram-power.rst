Single-port delay line: macro power from the Liberty views
==========================================================

Release 4.0 replaces each of the four two-port register files of the delay
line with a pair of single-port SRAMs. Its power limit is release 2.1's
sign-off figure, 217.84 mW, plus the difference that the Liberty views give
for the eight SRAMs against the four register files at the workload's
accesses. This run derives that difference. It ran while the first layout
(run sp-1) was being placed and routed, before any layout's power had been
read, and ``make sp-sram-power`` repeats it (report runs/sp/sram-power.txt,
the same figures on the final RTL).

Method
------

The simulator ran the ``workload`` case on each release's patched RTL and
wrote the top's activity as SAIF. The bench holds no power window, so the
activity covers the whole run, 1553 cycles of 0.941 ns. The bench does print
a steady window for its throughput figure (47.050 to 1457.609 ns), and a run
that starts at 47.050 ns moves the difference by 0.001 mW. Both runs end in
``BENCH PASS``. The committed bench and file lists were not changed. The scan enable's
gate on the SRAM enables, added after the review, is 0 in this run and
changes no figure.

``flow/sram_power.py`` finds the delay-line macros in each SAIF, writes a
netlist that holds them with every pin on a port, sets each input port's
measured transitions a cycle and duty with ``set_power_activity``, and reads
``report_power -instances`` from OpenROAD's timer (``sta`` 3.1.0) with the
clock at 0.941 ns. It also prices every pin by hand from the Liberty
energies, with the ``when`` conditions weighted by the pins' duty.

Activity
--------

Transitions a cycle at one macro's pins, summed over each group's bits.
Instances of one release differ by under 1%.

========================  ========================  ==================================
Pins                      Register file (2.1)       SRAM (4.0)
========================  ========================  ==================================
clock                     2.000 each, two pins      2.000, one pin
enables                   0.001 each                ``we_in`` 0.966, ``ce_in`` 0.014
addresses                 1.96 write, 1.96 read     2.84 (five bits used)
write data, 64 bits       30.90                     30.90
write mask, 64 bits       0 (tied high)             none
read data, 64 bits        30.90                     15.44
========================  ========================  ==================================

Both SRAMs of a pair see the row's write data, so the write-data bits of
release 4.0 toggle twice as often in all. The read data toggles as often in
all (123.6 transitions a cycle over the line in each release).

Power
-----

Power in mW at 1.0627 GHz (0.941 ns). The timer's column is what sign-off's
engine reports. The hand column adds the input energy that the timer leaves
out (see below).

=================================  ==============  ==============  ==========
Figure                             Release 2.1     Release 4.0     Difference
=================================  ==============  ==============  ==========
clock pins                         22.869          22.869          0.000
other inputs, as the timer counts  0.000           0.108           +0.108
outputs                            not counted     not counted
leakage                            0.516           1.031           +0.516
**total, timer**                   **23.385**      **24.009**      **+0.624**
address and data pins, by hand     1.924           3.729           +1.805
total with every Liberty energy    25.309          27.738          +2.428
=================================  ==============  ==============  ==========

Each register file reads 5.846 mW in the timer (5.717 internal, 0.129
leakage), each SRAM 3.001 mW (2.872 and 0.129). The hand calculation
matches the timer to 0.1 uW on the clock pins, the scalar enables and the
leakage. The format and pilot tables are left out, since their activity is
identical in both releases (0 of 278 and 0 of 150 nets differ).

Why the timer and the hand figure differ
----------------------------------------

The timer counts no internal power on pins that the Liberty view declares
inside a bus group, which covers the addresses and the write data of both
macros. On one SRAM with every input at zero activity the timer reads
2.9876 mW. Setting all 71 address and data bits to one transition a cycle
leaves it at 2.9876 mW, while ``we_in`` alone adds 0.0138 mW, its 0.013 pJ
a transition. Sign-off has the same blind spot. Release 1.2's sign-off
lists 28.587 mW of SRAM internal power, which is exactly the clock pins of
its six macros. Release 2.1's 217.84 mW therefore holds no bus-pin energy,
and release 4.0's sign-off will hold none either.

Bar
---

Like for like with sign-off, the bar is 217.84 + 0.62 = **218.46 mW**. The
difference is the leakage of four more macros (0.52 mW) and the SRAMs'
``we_in``, which follows the write parity every cycle (0.11 mW). The clock
pins cost the same, eight in each release. Were the bus-pin energies
counted in both releases, the bar would be 220.27 mW.

::

    timer, total         23.385  24.009      +0.624
    bar with the timer's difference: 217.84 +0.624 = 218.46 mW
    bar with every Liberty energy: 217.84 +2.428 = 220.27 mW

Sign-off counts each SRAM at its Liberty power plus 3 mW (the specification,
section "Where the power goes"), and the single-port top's limits list
3 mW for ``fakeram7_128x64``. Four more macros thus add 12 mW to release
4.0's sign-off figure beyond the Liberty difference. The bar above does not
include it, and whether the limit should is for the specification to
settle.

What went unchecked
-------------------

The figures rest on the typical Liberty views only, since the SRAM views
exist at no other corner, and their energies are flat placeholders. They
are estimates. The switching power of the macros' output nets depends on
the layout's wiring and is not counted (release 1.2's sign-off gave 0.32 mW
for all six SRAMs). The standard cells that release 4.0 adds around the
macros fall outside this figure. These are the 256 write-data registers
behind their clock gate, the address and read-data multiplexers and the
read-parity registers.
