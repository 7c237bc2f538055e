Early sign-off of the placed levels
===================================

``signoff run signoff/NAME.toml --early build/NAME/4_place.def`` judged the
constraints and taps of both placed levels in both modes.

::

    cpr_tile: PASS lock, placement, exceptions, constrained; FAIL sdc (12 of 20)
    cpr_top:  PASS lock, placement, exceptions, constrained; FAIL sdc (16 of 20)

The first top run also failed ``derate`` in both modes:

::

    fail derate/func: fakeregfile_64x64 -early -cell_check, ... : the derate helps, by 10%

The SDC had derated the SRAMs' setup and hold checks by 0.90 early and 1.10
late. An early derate below 1 shortens a hold check, so it now grows both
by 10% (1.10 early and late). The next run passed ``derate``.

The items that still fail are all one kind: the sign-off configurations give
no port budgets for ports that the SDC constrains.

=========  =====================================================  ==========================================
Level      Ports without a ``[[timing.port]]`` entry               SDC as written (ns)
=========  =====================================================  ==========================================
cpr_tile   every port, both modes (input and output delay,         inputs [0.02, 0.565], outputs [0, 0.565],
           driver, load)                                           BUFx4_ASAP7_75t_R, 5 fF
cpr_top    ``rst_n`` (both modes)                                  [0, 0.376]
cpr_top    ``scan_in*``, ``scan_out*`` (both modes)                [0, 0.2]
cpr_top    ``eq_*``, ``dm_*`` in shift (the limits give func)      [0, 0.376], [0, 0.47]
=========  =====================================================  ==========================================

The tile's configuration also names ``ICGx1_ASAP7_75t_R`` as a macro with no
Liberty, so paths through the clock gates were not judged there.

Not run: everything that needs the clock tree, routing or extraction.

Rerun with the port entries
---------------------------

The configurations then gained a ``[[timing.port]]`` entry for every port
that the SDC constrains (at the tile, the 565 ps budgets of the specification,
"Timing budgets"; at the top, ``rst_n``, ``scan_en``, the scan ends and the
stream ports in the shift mode), and the tile's configuration stopped naming
the clock gate as a macro. The same placed databases (commit 294035f) then
passed every check that the early run makes:

::

    cpr_tile: PASS lock, placement, exceptions (3), constrained (19), sdc (20 of 20)
              timed_endpoints=9274 exceptions=2 excepted_endpoints=0
    cpr_top:  PASS lock, placement, exceptions (3), constrained (19), sdc (20 of 20)
              timed_endpoints=23062 exceptions=2 excepted_endpoints=0
