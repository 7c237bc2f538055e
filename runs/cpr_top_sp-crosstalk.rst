Release 4.0: crosstalk misses and the attempt to close them
===========================================================

``make sp-own-checks`` on run sp-3 (the released databases) times each
level, flat and merged, with and without the layout tool's crosstalk term.
Without the term every level passes and the calibration against sign-off
holds (within 0.1 ps at each level's bars). With it, four of the sixteen
bars miss (runs/sp/check-crosstalk.txt):

::

    level  mode   check         coupling 1  coupling 2     TNS 2  result
    flat   func   hold FF              7.0        -3.0     -22.8  FAIL
    merged func   hold FF              8.0        -2.6     -30.7  FAIL
    merged func   setup SS            41.4       -12.2     -12.2  FAIL
    top    func   hold FF              7.0        -1.9      -8.4  FAIL

The shift mode misses the same hold items. Release 2.1, with the same
repair settings, read +3.3 ps of hold and +8.8 ps of merged setup.

Diagnosis
---------

The setup miss is one endpoint. Bit 133 of ``u_tile_2``'s partial sums
leaves the tile at (161.35, 120.5) um, and row 1's pair register for it
stands at (218.3, 88.0) um, on the far side of the SRAM column beside the
tables. The pairs take the middle 39 um of the spine at rows 0 to 3, so
the sum tree's registers sit beside them. The adder chain between pin and
register ends in an FAx1 whose sum output drives the last wire itself:

::

     1    5.3  176.6  167.9 1085.6 ^ _42197_/SN (FAx1_ASAP7_75t_SL)
               176.6    8.3 1093.8 ^ u_sum_tree.g_row[1].pair_register[152]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                             -12.2   slack (VIOLATED)

At the top the same path keeps +10.4 ps with the term and the flat check
+1.9 ps, so the repair saw no miss there. The merged layout adds the
coupling to the tile's own wires along the tile's edge, which no level's
repair sees.

The hold misses are the registers of the ``eq_`` inputs. A channel wire
runs from the west pin to its register at the spine's west edge, and the
register's clock arrives about 21 ps after the mean arrival that the port
budget counts from. Without the term these paths keep +7.0 ps. The term
speeds the channel wire's early edge by about 9 ps, so the repair's hold
margin of 4 ps under the term (release 2.1's setting, which release 3.0
met with +2.2 ps) no longer covers them.

Attempts
--------

Two layout runs in their own checkouts raised the repair's margins in
every step of the top's flow. Each was timed by sign-off (``--only
parasitics,slack``) and by the crosstalk check at the top, flat and
merged levels, the tile's being unchanged.

=================================  ============  =============  =============
Figure                             sp-3          sp-5           sp-6
=================================  ============  =============  =============
setup margin, hold margin          0, 4 ps       25, 8 ps       25, 8 ps
SRAM clock levels above the leaf   6             6              8
crosstalk: worst setup, merged     -12.2 ps      +7.4 ps        +3.7 ps
crosstalk: worst hold, any level   -3.0 ps       +3.7 ps        +2.0 ps
sign-off setup / hold              +47.0 / +6.9  +72.3 / +10.4  +70.9 / +10.3
hold buffers at the top            73            734            504
spine utilization                  51.2%         52.5%          52.1%
final cells                        30,079        31,042         30,920
=================================  ============  =============  =============

Run sp-5 closes the crosstalk check at every level. Run sp-6 closes it but
for one flat setup item, -6.5 ps inside ``u_tile_4`` (a rotated
component into its distance register), where the top's changed clock
tree reaches the tile's registers differently; the merged level keeps
+3.7 ps. Both break the top's bar of at most 400 hold buffers. A hold margin of 8 ps makes the
repair buffer every path that keeps less than that under the term, not
only the channel inputs: sp-5 added 846 hold buffers over its steps, most
of them at the tree, and clocking the SRAMs two more levels earlier
(sp-6) left 230 fewer. Neither run's power was
measured, and neither was adopted, because the release was built and
signed off from a clean checkout of sp-3's settings in the time left.

What would close it
-------------------

The misses are a handful of endpoints, so a targeted ECO on the routed
database fits them better than a margin on every path: a buffer after the
one weak adder output, and a delay cell ahead of each ``eq_`` register
that misses (24 at most), both placed by script and routed incrementally,
as the ECO of release 1.3 did. That was not run in this release, and the
misses stay listed (signoff/pending, ``sp-check-crosstalk``).
