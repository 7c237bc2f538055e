Release 4.0: crosstalk misses and the ECO that closes them
==========================================================

``make sp-own-checks`` on run sp-3 (the database before the ECO) times each
level, flat and merged, with and without the layout tool's crosstalk term.
Without the term every level passes and the calibration against sign-off
holds (within 0.1 ps at each level's bars). With it, four of the sixteen
bars miss (runs/sp/check-crosstalk-sp-3.txt):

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
measured, and neither was adopted, because the misses were closed by the
ECO below with 73 cells.

Run sp-7: a targeted ECO on the routed database
-----------------------------------------------

The misses are a handful of endpoints, so a change at those endpoints fits
them better than a margin on every path. sp/eco_crosstalk.tcl runs after
the final stage on the routed database. It puts a BUFx6f at the driver of
each setup endpoint, so the weak FAx1 sees only a short wire, and a BUFx2
beside each hold endpoint's register, ahead of its D pin. It then
legalizes the new cells, fills the rows again and routes the touched nets
incrementally. The endpoints come from sp-3's crosstalk check, every one
under +3 ps with the term (sp/eco_endpoints.txt, ``make
sp-eco-endpoints``): the one partial sum and 72 ``eq_`` registers.

On a copy of sp-3's database the ECO inserted 73 buffers, touched 146 nets
and left 0 routing violations. Sign-off's timing stayed at +47.0 ps of
setup and +6.9 ps of hold, and the crosstalk check passed at every level:

=======  ==========================  ==========================
Level    setup at SS, with the term  hold at FF, with the term
=======  ==========================  ==========================
top      +10.4 ps (sp-3: +10.4)      +3.9 ps (sp-3: -1.9)
flat     +7.2 ps (+1.9)              +2.9 ps (-3.0)
merged   +3.6 ps (-12.2)             +2.1 ps (-2.6)
=======  ==========================  ==========================

The top then has 145 hold buffers (73 and the 72 new ones) against 400,
and 73 cells more than sp-3. The ECO is a stage of the release: ``make
sp`` runs it after the final stage, so the released database is sp-3's
with the ECO (runs/release-4.0.rst).
