Flat timing annotation
======================

The flat timing check links the top with all eight tiles as netlists and
reads the top's SPEF and, with ``read_spef -path``, the tile's SPEF at each
tile instance. Until now every session listed 818 drivers without
parasitics and still passed. We ran it again on the final databases of
both levels (``make check-timing CHECK_STAGE=8_final``, with each level's
``final.spef``) to find out why.

Cause
-----

All 818 drivers are outputs of full adders (``FAx1``), 817 of them ``CON``
and one ``SN``, and none of them has a load. In each tile 83 of these
outputs sit alone on a net and 17 are left open. In the top the numbers are
7 and 11. A net with one pin has no wire to extract, so the extractor writes
no ``*D_NET`` for it, and an open pin has no net at all. Each level's SPEF
has fewer ``*D_NET`` entries than its DEF has nets, and the difference is
that level's count of single-pin nets:

=========  ===============  ===============  ================  ============
Level      nets in the DEF  ``*D_NET``       single-pin nets   open outputs
=========  ===============  ===============  ================  ============
cpr_tile   30,649           30,566           83                17
cpr_top    41,054           41,047           7                 11
=========  ===============  ===============  ================  ============

Eight tiles of 100 drivers and 18 in the top give the 818. Take one tile
net as an example. The DEF has the net with its driver alone and no route,
the netlist has the adder, and the session log listed its output in every
tile (``u_tile_0`` shown here, beside one of the top's open outputs):

::

    - _12145_ ( _36907_ CON ) + USE SIGNAL ;

     FAx1_ASAP7_75t_R _36907_ (.SN(_12146_),
        .A(_01075_),
        .B(_12050_),
        .CI(_12144_),
        .CON(_12145_));

    Found 818 unannotated drivers.
     _29065_/CON
     u_tile_0/_36907_/CON

The flow's tile SPEF maps the nets on either side and skips ``_12145_``:

::

    *11939 _12144_
    *11941 _12146_

The sign-off SPEF of the tile does map it (``*12298 _12145_``), but its
``*D_NET *12297`` is followed directly by ``*D_NET *12299``.

Names, escaping, bus brackets, the divider and the ``-path`` of the reader
are not the cause. The reader gave no warning of an unknown name. Escaped
names such as ``g_lane\[0\]\.rotated_x_q\[0\]\$_DFF_P_`` are annotated in
every tile through ``-path``. The 18 drivers in the top are missed as well,
and there the SPEF is read without ``-path``. The sign-off SPEF of both
levels lacks the same nets.

Fix
---

After reading the SPEF, the session writes the timer's annotation report to
a file of its own. Each listed driver whose net has no other pin and no
port, or which has no net, gets a net of zero capacitance from a small SPEF
that the session writes and reads (``<mode>_<corner>.open.spef``). Open
outputs first get a net named ``open_<instance>_<pin>``. That is the wire
these outputs really have, and it moves no slack, because the delay of an
output depends only on its own load, and these outputs drive nothing.

A second report (``<mode>_<corner>.annotation.rpt``) is then read line by
line by ``flow/check_timing.py``. Any unannotated or partially annotated
driver fails the session, as do a line of another form, a count that
differs from its list, or a missing report. A driver that has a load keeps
whatever the SPEF gave it.

Results
-------

Both runs read the final databases with the flow's ``final.spef`` for both
corners. Slacks are in ps.

======  ======  ===============  ===============  ==============  ==============  ===========  ===========
Mode    Corner  Setup WNS        Setup WNS        Hold WNS        Hold WNS        Unannotated  Unannotated
                before           after            before          after           before       after
======  ======  ===============  ===============  ==============  ==============  ===========  ===========
func    SS      +14.1            +14.1            +24.9           +24.9           818          0
func    FF      +252.3           +252.3           +10.1           +10.1           818          0
shift   SS      +9073.1          +9073.1          +24.9           +24.9           818          0
shift   FF      +9311.3          +9311.3          +10.1           +10.1           818          0
======  ======  ===============  ===============  ==============  ==============  ===========  ===========

TNS is 0 in every session, and no driver is partially annotated. The check
now passes with every driver annotated (runs/check-timing.txt):

::

    func ss: 818 drivers missing from the SPEF, 818 of them without load (output pins CON SN) given a net of zero capacitance; 0 unannotated and 0 partially annotated drivers left
    flat timing: pass (0 failed)

We also ran the check once with the SPEF that the last full sign-off runs
extracted for each level (``parasitics/SS.spef`` and ``FF.spef``, whose
contents are identical). The same 818 drivers were missing and were given
zero nets. Setup WNS was +18.8 ps at SS and hold WNS +9.7 ps at FF in the
functional mode, and shift mode held +23.8 ps (SS) and +9.7 ps (FF) of
hold.

Seen to fail
------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - Tile SPEF without the net ``_12144_`` (``_36906_/Y`` to ``_36907_/CI``)
     - 8 drivers without parasitics (``u_tile_0/_36906_/Y`` and the same pin in the other tiles), every
       session FAIL, exit 2
   * - The same SPEF, with the load test taken out of a copy of the session script
     - the zero nets leave those 8 drivers partially annotated
   * - A line of another form added to one annotation report
     - unparsed line 3, that session FAIL, exit 1
   * - One annotation report deleted
     - no annotation report, that session FAIL, exit 1

The last two were run on the judge alone, on copies of the session folder.
The first gave this report:

::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  tiles  unannotated  result
    func   ss           14.1        0.0       24.9        0.0      8            8  FAIL
    func ss: 8 drivers without parasitics (u_tile_0/_36906_/Y u_tile_1/_36906_/Y u_tile_2/_36906_/Y ...)
    flat timing: FAIL (4 failed)

Not covered
-----------

The sessions still read each level's one SPEF at both corners. We did not
rerun the check on the placed databases, without SPEF. Every driver is
unannotated there, so that run will now fail. The report's SPEF line names
the files of the first session only.
