Taps under the SRAM halos
=========================

The first top run stopped in detailed placement:

::

    [WARNING DPL-9532] 1197 of them are fixed and lie under a placement blockage,
      first PHY_EDGE_ROW_24_3_Left_1412.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The floorplan cut the rows around all macros with the tiles' small halo
(1.08 um east-west, 0.27 um north-south), placed taps and end caps, and then
laid hard placement blockages of 2 um around the SRAMs. The taps and end caps
beside the SRAMs lay under those blockages.

The floorplan now places the SRAMs first and cuts the rows around them with
their own 2 um halo, then places the tiles and lets the tap step cut the rest
with the tiles' halo. No blockage is left around the SRAMs, so the halo is
the absence of rows.

=================================  ===========  ===========
Figure                             Before       After
=================================  ===========  ===========
fixed cells under blockages        1,197        0
check_placement                    failed       clean
cells in a keep-out (own check)    not run      0
=================================  ===========  ===========
