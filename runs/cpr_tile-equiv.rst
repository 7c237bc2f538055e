Equivalence of the placed tile
==============================

``make tile-equiv`` proves the netlist of the placed tile (``4_place``) equal
to the RTL. Both sides lose ``scan_out``, which the RTL ties to 0 and the
layout connects to the chains, and ``scan_en`` is held at 0, so the proof
covers the functional mode. The taps are ignored.

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
    ... cells ignored: TAPCELL_ASAP7_75t_R; instances dropped: 0 in the golden, 766 in the candidate

It needs no hints from synthesis, although timing repair rebuilt some cones
and placement added inverter pairs on the scan nets, but it took 12 to 13
minutes on eight threads, twice, which is most of the time that continuous
integration aims at.

=========================  ===========
Figure                     Value
=========================  ===========
netlist                    26,932 cells
wall time                  12 min 41 s
verdict                    equivalent
=========================  ===========

Not covered: the shift mode, and the chains themselves, which a scan shift
simulation has to check.
