Synthesis for fewer cells and less power (release 1.2)
======================================================

Release 1.2 asks for at most 19,000 synthesized cells at the top (1.1:
21,619), fewer in the tile as far as storing registers inverted allows, and
less power. Synthesis was tried three ways on the frozen RTL, each at the
slow corner with the level's own SDC, in scratch folders. None is in the
flow: the first fails sign-off's RTL check, and the others gain too little.

Counts are from ``flow/count_polarity.py`` on the synthesized netlists, and
cells and area from synthesis's own FLOW-040 note (the top's count there
includes its eight tile instances and six SRAMs).

===============================  ========  ======  =========  =========  ==============  ========
Top, synthesized                 cells     area    inverters  on a QN    stored          slack
                                           (um2)                         inverted        (estimate)
===============================  ========  ======  =========  =========  ==============  ========
1.1 (kept polarity, high)        21,633    5107.1  6,285      3,235      0               +3 ps
registers stored inverted        19,767    5044.6  4,265      1,361      1,977           +5 ps
goal area                        21,568    5105.4                                        +1 ps
effort max                       21,417    5103.9                                        +1 ps
===============================  ========  ======  =========  =========  ==============  ========

===============================  ========  ======  =========  =========  ==============  ========
Tile, synthesized                cells     area    inverters  on a QN    stored          slack
                                           (um2)                         inverted        (estimate)
===============================  ========  ======  =========  =========  ==============  ========
1.1 (kept polarity, high)        24,457    3171.4  5,558      1,206      0               +2 ps
registers stored inverted        24,216    3170.9  5,284      1,009      1,004           +3 ps
goal power                       25,769    3289.4                                        +3 ps
===============================  ========  ======  =========  =========  ==============  ========

Registers stored inverted
-------------------------

Synthesis can store a register's complement only under its free register
policy, which also drops constant registers and merges equal ones. A first
quick build named those, and the full build then kept each of them, the
reset registers and the sources of clock-gate enables at their polarity,
and let synthesis invert the rest where that saved cells. It wrote a phase
list of the 1,004 tile and 1,977 top registers that it inverted. The
inverters behind a QN fell from 3,235 to 1,361 at the top and from 1,206 to
1,009 in the tile, where most registers are read in both polarities.

The equivalence tool proved both synthesized levels equal to the RTL with
registers paired by name, once each inverted register was matched through
the phase list (tile 175 s, top with the tiles as black boxes 13 s), and a
wrong entry in the list (one added, one removed) failed the proof, as it
must.

Sign-off's ``rtl`` check compares the final netlist with the RTL register by
register from equal start states, and it does not accept a register that
holds the complement. On the inverted tile netlist it failed::

    fail outputs: 252 of 272 outputs differ from the RTL: out_data[0], ...
    fail registers: 2067 of 2188 registers' next states differ from the RTL: derot_q[0], ...
    pass clocks: 2188 of 2188 registers' clocks and edges proved equal to the RTL

The same configuration passed on the 1.1 netlist. Listing the inverted
registers as moved (``[[retimed]]``) would have passed only by putting most
of the check on random runs, for registers that synthesis did not move, so
that was not done. By the plan's rule every register keeps its polarity,
and the top stays at 21,619 cells.

Synthesis goals
---------------

With polarity kept, synthesis's area goal gave the top 65 cells fewer and
its highest effort 216 fewer, both at 1 ps of estimated slack, against the
2,600 needed. The power goal found no enable to turn into a clock gate,
because every register enable of the RTL already is one, and its price on
switching gave the tile 5% more cells and 3.7% more area, which the tile's
fixed outline cannot take. Neither went into the flow.

Result
------

The top's synthesized count stays at 21,619, over the target of 19,000,
after three attempts: inverted registers (19,767, and failing sign-off's
RTL check), the area goal (21,568) and the highest effort (21,417). It is
listed in signoff/pending. The tile stays at 24,457.

Not run: layout and power of the inverted or goal builds; the top's
``rtl`` check on an inverted netlist (the tile's failure decided it).
