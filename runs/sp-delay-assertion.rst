Single-port delay line: the bank assertion on a wrong delay
===========================================================

Each SRAM of release 4.0's delay line sits behind ``cpr_delay_bank``, whose
assertion fails the simulation in a cycle that asks the SRAM for a read and
a write. The assertion compares the two requests with ``=== 1``, so an
unknown request before reset has acted is not counted as one. With the
delay of 11 no run of the released bench or the flag's bench fires it
(``make sp-runs``, 22 runs, all pass).

We planted two faults in a copy of the patched RTL and ran the workload,
resets and packets cases in four states, as sign-off's faults check does
with ``make sp-runs``. The simulator exits 1 on a failed assertion, and the
run script now fails a run on that exit status as well as on a mismatch.

``sp_wrong_delay`` (sp/faults/wrong_delay.patch) reads 12 addresses behind
the write, as release 2.1 does. The read then has the write's parity and
lands on the SRAM being written in every cycle with both, the address
follows the write, and the read returns the wrong word:

::

    ERROR: .../rtl/cpr_delay_bank.sv:15: cpr_delay_bank: a read and a write in one cycle
           Time: 42816  Scope: cpr_tb.dut.u_delay_ram_0.g_bank[0].u_bank
    BENCH FAIL
    FATAL: .../tb/cpr_tb.sv:94: 24000 mismatches

``sp_read_both_banks`` (sp/faults/read_both_banks.patch) sends each read
to both SRAMs of a pair. The SRAM being written takes the write, and the
read data still comes from the other SRAM, so every output is right and the
bench prints BENCH PASS. Only the assertion sees it, and the run fails on
the simulator's exit status.

===============  ==============  ===================  ====================  ======================
Fault            Case            Assertion failures   First (ns, bank)      Bench
===============  ==============  ===================  ====================  ======================
wrong delay      ``workload``    5,956                42.816, row 0 even    24,000 mismatches
wrong delay      ``resets``      366                  23.055                2,693 mismatches
wrong delay      ``packets``     249                  24.937                3,817 mismatches
read both banks  ``workload``    5,956                42.816, row 0 even    BENCH PASS, run fails
read both banks  ``resets``      366                  23.055                BENCH PASS, run fails
read both banks  ``packets``     249                  24.937                BENCH PASS, run fails
===============  ==============  ===================  ====================  ======================

The first failure is the first cycle in which a slot written after reset
reaches stage 15. Both faults stand in signoff/cpr_top_sp.toml as
``[[fault]]`` entries, so sign-off plants them again in each full run.

Not covered: the assertion lives in the RTL wrapper only. The gate
netlists carry no assertion, and the scan shift check on them runs with
the SRAMs idle, since the delay-line control holds their enables low while
``scan_en`` is high.
