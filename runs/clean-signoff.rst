Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit bb61019, with an empty
build folder. It rebuilt both levels from synthesis to GDS and the hand-off
views in about 7 minutes, then ran the sign-off command on the tile and the
top, and the project's own checks.

::

    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN cpr_top (not signed off): 28 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults
    fail drop/VDD: 6.3809 % (at most 2), 44.7 mV at u_delay_ram_2.u_ram (194.854, 55.392)
    fail drop/VSS: 5.6264 % (at most 2), 39.4 mV at u_tile_7 (309.042, 20.259)
    own-checks: check-floorplan-stage-top FAIL (channels, 1 cell other than repeaters, first remap17343)

The tile's ``record`` check passed, so its figures lie within 2% of
runs/signoff.csv, and the top's drop figures equal those of the run
``cpr_top-outline`` to the last digit. Every own check other than the top's
channel check passed (scan shift, flat timing, unwrap, latency, four-state
reset, slice retention, tile floorplan). The three misses are those on the
pending list, so the rebuild from committed files repeats the recorded
state. The make target exits non-zero because of the channel miss.
