Hand-off views and SDC
======================

``make handoff`` was run from a fresh clone of commit 268f6ed with an empty
build folder. It rebuilt both levels from synthesis to GDS, wrote the views
and the SDC of each mode, checked them, and filled build/handoff/ in 8 min
49 s on eight threads. Every one of the 47 files has the same size and
SHA-256 as in the working build of the same commit, and the top's final
DEF and GDS (SHA-256 f3b0c7c8...) are those that ``cpr_top-outline``
signed, so that run's figures hold for the hand-off.

Stand-alone SDC
---------------

The project SDC sources the sign-off helper and asks it for the register
nearest the mean clock arrival. ``flow/scripts/handoff_sdc.tcl`` reads the
final database at SS and FF with its extracted wires, asks the helper once,
and replays the project SDC in a child interpreter that writes each command
back with its values resolved. The reference registers are
``u_window.window_sum[149]$_DFF_P_/CLK`` in the top (231.4 ps at SS and
151.7 ps at FF, within 0.1 ps of the mean) and
``g_lane[1].metric_q[22]$_DFF_P_/CLK`` in the tile (139.1 and 87.6 ps).

Each file then passes ``flow/check_sdc.tcl``, which runs it in an
interpreter where only SDC commands and object queries exist, and a replay:
the final database is timed once under the project SDC and once under the
hand-off SDC, and the worst slacks must agree to 0.001 ps. They do in
both modes at both levels, for example at the top in ``func``:

::

    max all 18.639           max from_inputs 78.816   max to_outputs 73.160
    min all 10.376           min from_inputs 16.432   min to_outputs 57.037

The replay caught two faults on the way, both in the tile. The first
replay read the project SDC before the wires, so its reference register
differed from the hand-off's and the port slacks by 0.35 ps. The first
``shift`` file had the functional period, because the project SDC
overwrites a global ``mode`` when read (worst setup 9,076 ps under the
project SDC, 17.4 ps under the hand-off's). Both were fixed before the run above.

The check was seen to fail on three bad inputs:

::

    FAIL  source.sdc: line 8, sources a file: source /opt/signoff/sdc.tcl
    FAIL  helper.sdc: line 21, calls at_mean_arrival, which is no SDC command: set_input_delay {*}[at_mean_arrival clk] ...
    FAIL  flow/constraints/cpr_top.sdc: line 3, calls if, which is no SDC command: if {[info exists ::SIGNOFF_MODE]} {
    check_sdc: FAIL (3 of 3)

Liberty against the top's own timing
------------------------------------

The views are written one corner a session, each with only that corner's
libraries and the tiles' view of that corner, from the SDC without its
driving cells. ``flow/scripts/port_timing.tcl`` then times the top at each
corner as the view describes it: the final database with that corner's
SPEF, the hand-off ``func`` SDC without port delays or driving cells, no
clock uncertainty, and port delays of 0 against ``clk``. Each ``eq_`` input
gives its setup (the period less the worst slack) and hold (the negative
hold slack) for a rising and a falling input, and each ``dm_`` output its
latest and earliest clock-to-output. ``flow/check_views.py`` reads the same
figures from the view's tables at zero slews and at the 10 fF that the SDC
puts on ``dm_*``.

The first comparison failed on every clock-to-output, by up to 32.1 ps at
SS, late figures too short and early ones too long. Timed without derates,
the clock-to-output agreed within 4.8 ps at TT, and setup and hold then
missed by 20 ps. The view's setup and hold tables carry the SDC's 5%
derates, and its clock-to-output arcs carry none. The check therefore
applies the SDC's global derates to the view's clock-to-output, as a
chip's timing does with a cell-delay derate on the instance. The
integration notes, section "Stream interfaces", ask for that derate.

The tolerance is 2 ps on setup and hold and 2% on clock-to-output. The
constraint tables are read at an index point and match to 0.0 ps. The
clock-to-output tables have four or five loads between 2 and 92 fF, and a
straight line between 4.1 and 23.0 fF misses the curve at 10 fF by up to
7 ps at SS (in a trial with the load moved to 11.52 fF, the largest error
stayed at 6.9 ps). A missing 5% derate still fails.

======  ======  =====  ===========  ===========  ==========================  ======
Corner  Figure  Ports  View, worst  Own, worst   Largest difference          Result
======  ======  =====  ===========  ===========  ==========================  ======
SS      setup   259    160.7 ps     160.7 ps     0.0 ps                      pass
SS      hold    259    148.3 ps     148.3 ps     0.0 ps                      pass
SS      late    291    587.1 ps     586.5 ps     6.9 ps, ``dm_data[208]``    pass
SS      early   291    410.9 ps     412.6 ps     6.7 ps, ``dm_data[208]``    pass
TT      setup   259    98.9 ps      98.9 ps      0.0 ps                      pass
TT      hold    259    121.9 ps     121.9 ps     0.0 ps                      pass
TT      late    291    427.2 ps     427.1 ps     4.7 ps, ``dm_format[2]``    pass
TT      early   291    306.6 ps     308.3 ps     4.6 ps, ``dm_format[2]``    pass
FF      setup   259    71.2 ps      71.2 ps      0.0 ps                      pass
FF      hold    259    112.8 ps     112.8 ps     0.0 ps                      pass
FF      late    291    338.5 ps     338.4 ps     4.0 ps, ``dm_format[2]``    pass
FF      early   291    247.1 ps     247.9 ps     4.0 ps, ``dm_format[2]``    pass
======  ======  =====  ===========  ===========  ==========================  ======

The comparison was seen to fail on the TT view against the SS timing, and
on a missing timing table:

::

    ss  setup  259  98.9  160.7  69.2  eq_data[216] rise  FAIL
    ss  late  291  427.2  586.5  154.9  dm_data[107] rise  FAIL
    ss  could not run: [Errno 2] No such file or directory: 'build/cpr_top/views/missing.tsv'  FAIL

Free M7 tracks in the LEF
-------------------------

The abstract LEF blocked every layer in use over the whole die, M7
included, so the chip could not have used the free M7 tracks.
``flow/lef_open_tracks.py`` replaces the M7 blanket with strips over the
used tracks and every M7 shape of the top's GDS that reaches a free
track's corridor. The open OpenROAD read the result back (one block,
587 pins, 19,023 M7 obstructions).

::

    M7 pitch 0.064 um, 6090 tracks, 4060 used by the top, 2030 free at x = 0.144 + k * 0.192 um
    free tracks open over the whole height: 1455 of 2030
    blocked stretches on free tracks: 16993, open length 98.7%

The 575 interrupted tracks lie under the M9 straps, where the via stacks
down to the tiles' M6 pins have 1.6 um M7 pads. Those pads are among the
DRC markers of the power grid, so the count will change with the grid.

Not checked
-----------

The hand-off GDS was not run through DRC or LVS here. It is the GDS that
``cpr_top-outline`` checked (drc failing in the power grid only, lvs
passing), and its SRAMs are empty cells. The opened LEF was read back but
not tried in a chip-level route. The tile's views were not compared with
the tile's timing, and only the ``func`` mode was compared, since the views
are written in it. The three SPEF files of a level hold the same
parasitics.

Final grid
----------

The run above was made on the top before its power grid was rebuilt. The
hand-off of the final databases was built by ``make signoff`` in a clean
checkout (runs/clean-signoff.rst). Its SDC checks and replays passed, and
its view comparison failed on clock-to-output at the ``dm_`` ports
(runs/handoff-view-check.txt):

::

    ss  early  291  392.5  394.1  8.7  dm_data[163] rise  FAIL
    ff  late  291  398.9  398.6  7.3  dm_data[224] rise  FAIL
    tt  late  291  494.2  493.9  7.8  dm_data[224] rise  FAIL
    result: FAIL

Setup and hold at the ``eq_`` ports agree exactly at every corner. The
clock-to-output tables hold four or five loads, and read by straight lines
at 10 fF they miss the timer's figure by up to 9.1 ps, over the 2%
tolerance on the shorter early figures. The tolerance was not changed, and
the miss stands in signoff/pending. The top's LEF now leaves 1,820 of the
2,030 free M7 tracks open over the whole height (runs/handoff-m7-tracks.txt),
against 1,455 before, because the tiles' stacks keep to used tracks.

