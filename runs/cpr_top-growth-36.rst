Spine width and plain channels
==============================

With an allowance of 15% from the scan netlist, the first placed top came
out at 54.6% of the spine's rows, over the 52% that must hold on the final
database, and the channel check found 31 cells that were not repeaters:

::

    FAIL  utilization   54.6% (4353 of 7976 um2; place window 42% to 52%)
    FAIL  channels      widths 6.04 to 6.70 um, 31 cells other than repeaters, first remap16861

The area went into the wires that the top has to drive rather than into
logic: placement added 24% in buffers (583 port buffers, about 1,000
repeaters on long nets to the tiles and through the channels, 255 behind the
SRAM mask ties), and repair left the cell area nearly unchanged. We raised
the allowance to 36%, which is that growth plus about 6% for the clock tree
and the hold buffers at the SRAM inputs. The spine grew from 59.5 to 66.9 um
and the die from 388.4 to 395.8 um (2.07:1).

The cells in the channels were output-stage registers and rebuilt logic that
timing repair and legalization had put near the ``dm_`` pins. Placement now
moves any cell other than a buffer or inverter out of a channel to the
spine's edge after repair and legalizes again, until none is left (two rounds
here, 7 cells and then 1).

======================================  ==============  ==============
Figure                                  15%             36%
======================================  ==============  ==============
spine between tile columns (um)         59.454          66.852
spine rows (um2)                        7,976           9,397
spine utilization after placement       54.6%           46.8%
cells in channels, not repeaters        31              0
WNS / TNS (ps)                          +33.7 / 0       +46.6 / 0
======================================  ==============  ==============

The final utilization is not measured yet: it needs the clock tree and hold
repair.
