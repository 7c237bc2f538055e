Floorplan and slice checks
==========================

``make check-floorplan`` holds each placed level to the floorplan and scan
targets, and ``make slice-check`` measures the tile's bit slices. Both pass
on the placed databases:

::

    cpr_tile: pass (0 failed)   utilization 52.2%, 356 pins on the inner edge,
                                2 chains of 1094 flops, signals up to M6
    cpr_top:  pass (0 failed)   utilization 46.7%, 8 tiles (west N, east FN),
                                channels 6.04 to 6.70 um with repeaters only,
                                16 chains of 315 to 316 flops plus 1094 in the tile,
                                M7 tracks 4124 of 6185, every third free
    slices:   272 of 272 registers within 2 um of their sites (100%)

Each check was seen to fail. A copy of the top's DEF with ``eq_data[5]``
moved to the east edge:

::

    FAIL  pin side   584 of 585 on their edges (eq_* west, dm_* east, others south at the spine), first wrong eq_data[5]
    cpr_top: FAIL (1 failed)            exit 1

A site list with every tenth register shifted 3 um west:

::

    all                244 of   272   89.71%
    cpr_tile          89.71%  FAIL      exit 1

A missing DEF ends both scripts with an error and exit 1. Before the fixes
recorded in ``cpr_top-growth-36.rst``, the top's check failed on
utilization and channels, and the first chain trace failed on chains that
repair had rebuffered through inverter pairs, which the trace now follows.
