ECO slip: the pilot-slip flag by metal only
===========================================

The ECO adds ``STATUS`` bit 2, ``pilot_slip``, to release 1.2's routed top
without adding, removing, moving or resizing a cell (specification,
"Pilot-slip ECO"). ``make eco`` applies the patches of eco/slip to a copy
of the sources, resynthesizes the patched RTL as the equivalence reference,
regenerates the cases, finds the nets and spares by query, rewires the
spares on build/cpr_top/8_final.odb and reroutes the touched nets
(eco/slip/eco.tcl), and writes the ECO's database, DEF, netlist, SPEF, GDS,
views and hand-off into build/eco/slip. The tile is not touched.

What the fix took
-----------------

The planner's report (build/eco/slip/reports/plan.txt) names every net it
found and every spare it took::

    stepped U bit 2: net _13631_ (208.7 ps of slack)
    stepped U bit 3: XNOR of nets _13630_ (208.7 ps of slack) and _13641_ (60.6 ps of slack)
    use_pilot & reset_n: net _13633_
    U bit 2 (complement, off the loop): net net53933
    U bit 3 (true, off the loop): net net46672
    write to STATUS (complement): net _25897_
    write data bit 2 (complement): net _00915_
    reset_n: net net46224
    address == STATUS: net _13513_; register read (complement): net _13519_
    u_feed.read_lower[2]$_DFF_P_/D was on net _13528_
    cells used: 23 in clusters 10, 12, 18, 21, 23, 25

Of the top's 408 spare cells, 23 are used: four SDFHx1, two BUFx2, three
INVx2, five NAND2x1, two NOR2x1, one AOI22x1, three OAI22x1 and three
AO22x1, and no tie cell. 385 spares stay in the hand-off's list. The four
flops entered chains 0, 4, 8 and 10, each of which had 315 top flops, so
the top segments now hold 316 flops but those of chains 2 and 12 (315).

The stage touched 52 nets: the 23 new nets, the tie nets of the used
clusters, the nets that gained a load (the taps, the scan enable branches
and the two clock leaves), the old input of ``read_lower[2]`` and the four
scan links (build/eco/slip/reports/eco_touched_nets.txt). Sign-off's frozen
check counted 59 nets rerouted, so the router also moved seven neighbours.

Before and after
----------------

Release 1.2 is run ``clean-signoff-1.2``; the ECO figures are from the
sign-off run on this checkout's ECO database (``eco-slip``) unless a row
says otherwise.

==========================================  ==================  ==================
Figure                                      release 1.2         ECO
==========================================  ==================  ==================
cells placed at the top (sign-off)          32,618              32,618
cells added, removed, resized, moved        --                  0, 0, 0, 0
setup at SS, func (sign-off)                +26.9 ps            +27.4 ps
hold at FF (sign-off)                       +8.9 ps             +8.9 ps
unwrap loop, worst D pin (own check)        +41.5 ps (bit 4)    +40.7 ps (bit 4)
unwrap loop, bit 2 and bit 3 D pins         +208.7, +210.8 ps   +131.9, +188.5 ps
flat timing, func SS setup / FF hold        +4.3 / +8.4 ps      +4.3 / +8.3 ps
top's own power, workload at TT             72.942 mW           72.956 mW
routing violations                          0                   0
==========================================  ==================  ==================

Both power figures come from one sign-off version on the same workload
(the released stimulus; the ECO's cases differ only in the expected
``STATUS`` values of ``review_cases``), with the tiles at their Liberty
figures because no tile run was at hand for these two runs. The ECO costs
0.014 mW. The new endpoints have at least 113 ps of setup slack at SS
(``slip_stepped[3]``), and the flag, ``slip_check`` and ``read_lower[2]``
244 to 303 ps.

Sign-off of the ECO
-------------------

In the run on this checkout every check passed but two that needed what
this checkout did not yet have (a tile run, and a row in runs/signoff.csv)::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1 of 16803 compare points rest on 20000 random cycles (u_pilot_sequencer.advance[1])
    PASS  mutants      2 of 2 items passed
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
            note: nets_rerouted = 59, with no bound
    FAIL  levels       0 of 1 items passed
            fail cpr_tile: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for cpr_top_slip: run once with --record, and commit it

Without the tile's own run the top's drop analysis loaded each tile with
0 W and read 1.29% and 1.57%; that pass says nothing, and the drop rows
stay in signoff/pending under the ECO's name as under the top's. The run of
record is ``make signoff`` from a clean checkout (runs/release-1.3.rst).

The mutant draw over the patched RTL put no mutant in the new lines, so
the faults check stands in for them: five deliberate bugs in the flag's
lines (eco/slip/faults) are planted in a copy, and each fails the flag's
directed runs (``PASS faults 5 of 5 items``). The equivalence tool's proof of the
ECO's netlist against the patched RTL passed in 15 s, and the same proof
against release 1.2's RTL failed, as it must (NOT-EQUIVALENT).

What failed on the way
----------------------

* First trial: stepped U bit 3 exists in no net, only as the XNOR of a full
  adder's sum and an OR. Tapping the sum and its inverter, both on the
  loop, and reading U bit 3 from a loop net, took the loop from +1.9 to
  -40.9 ps in the stage's own report; the sum's slew rose to 126 ps. The
  planner now reads the slack of every loop net from the routed top
  (eco/slip/slack.tcl), takes the pair with the most slack, passes a tap
  under 150 ps through the cluster's buffer, and reads U only from copies
  that feed the decided-phase registers. The loop then read as before.
* Second trial: the XNORs and ORs took a constant 1 from five TIEHI cells.
  Sign-off's frozen check counted them as added cells (``cells_added: 5``),
  because a tie cell with an open output is not in the start netlist. The
  gates now take the same net on both pins of a pair (AO22(a, a, b, b) is
  a | b), and no tie is used.
* The plan's review and the bench's author both found the interface table
  one edge late (design review E1); the interface moved to the design.
* The review found the flag's next-state gate 90 um from the flag (E5);
  the flag's logic now sits in clusters 10 and 12, and only the no-slip
  signal crosses, through cluster 18's buffer.
* The first own-check run wrote no report for the top's scan check,
  because runs/slip did not exist; own-checks now make their folder.

Checks of the project's own scripts on bad inputs
-------------------------------------------------

* ``eco/slip/plan.py`` with a spare list that lacks every AO22x1 stops:
  ``plan: no free spare AO22``.
* ``eco/slip/eco.tcl`` with a plan that names a net the database lacks
  stops: ``eco: no instance spare_00_00 or no net no_such_net``.
* ``eco/slip/unstitch.py`` on a netlist with one tile's scan inputs
  removed stops: ``unstitch: 7 tile scan inputs found, 8 expected``.
* ``make eco-slip-gates`` on release 1.2's netlists fails all nine runs,
  the first on ``dm_data[63:0] (response): expected 0000000000000004,
  actual 0000000000000000``.

Not checked here
----------------

The router's seven extra reroutes were not listed net by net. The model
drops a set that lands on the edge that ends the first cycle of a reset,
where the RTL sets the flag and clears it one edge later; no port can see
the difference. The released runs read the flag only in ``review_cases``.
