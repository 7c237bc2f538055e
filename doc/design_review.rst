Design review
=============

The plan was reviewed before any design work by reviewers who took no part in
it and had only the requirements and the plan. Each case below was worked by
hand through the plan, and the plan was changed for each. A second set of
cases (S1 to S5) came from a later reading of the plan and the requirements.
The last column names the testbench run (``+test=NAME``) or the flow run that
covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The phase convention was loose. At B = 16 a carrier of +11.25 degrees
       puts the minimum at b = 6, and a rule that sets U congruent to b
       derotates by +33.75 degrees instead of -11.25. The pilot path had the
       same offset, and odd B made the centre phase a fraction.
     - high
     - h = floor(B/2), test phase b rotates by b - h steps, U is the
       derotator's own rotation, and the specification works the example.
     - ``phase_offsets`` (0, +11.25, -30 and +100 degrees, checked against
       the transmitted points in floating point, apart from the model); the
       model's self-test at B = 13, 15, 17 and 19.
   * - R2
     - Clock gates enabled by valid alone. A packet slot kept the previous
       block in the input registers, a read response left with stale data,
       and a gated block sum leaked the last frame into the next window.
     - high
     - Each stage's gate is enabled by all that the stage carries and by
       reset, and the window masks each block sum with its slot's valid bit.
       The clock gate's simulation model gates for real.
     - ``packets`` (every register and a word of each table written and
       read back in one-cycle gaps between full-rate frames, the response
       checked exactly 20 cycles later, and the next frame's first windows).
   * - R3
     - Reset behind a closed gate. Reset cleared the unwrap stage's valid bit,
       the gate closed, and U kept its power-up X until a pilot.
     - high
     - Reset enables every gate in front of a register that it clears.
     - The four-state reset check (from X, reset, a block in the first cycle
       after reset, no unknown control output); ``resets``.
   * - R4
     - A pipelined reset against one base counter. A block in flight during
       a one-cycle reset was read from the wrong delay-line word and left
       marked valid.
     - high
     - Reset is a flush at both levels. Every slot in flight is discarded,
       and the interface specification gives the exact cycles.
     - ``resets`` (resets of 1, 2 and 30 cycles in mid-traffic, each with a
       read just before, and a block or packet in the first cycle after).
   * - R5
     - A window with no metric returned index 0 and still moved U. Two
       half-way ties in a row slipped U by a quarter turn.
     - high
     - A has-metric bit per slot. U holds when no slot of the window has a
       metric, and a half-turn step is taken as -B/2.
     - ``metric_hold`` (code-3 headers of 16, 48 and 64 symbols and single
       code-3 blocks between gaps, at 0 and 28 degrees); ``review_cases``.
   * - R6
     - Word-granular pattern lengths. A 257-position pattern needed 4,112
       positions of whole words, and every lane took the wrong format after
       the first wrap.
     - medium
     - Pattern length in positions, one position per lane, word 0 and the
       previous word held in registers, one table read per block.
     - ``patterns_short`` (1, 5, 16, 17, 40 and 257 positions, and a length
       changed mid-frame); ``patterns_long`` (4,095 and 4,096).
   * - R7
     - The pilot table was indexed by pattern position, so a 64-position
       pattern with one pilot compared every pilot with one known point.
     - medium
     - The pilot sequence has its own counter and length. The counter
       returns to 0 at frame start and advances by the pilot flags of each
       block.
     - ``pilots`` (one pilot in 64 positions, a 1,024-entry sequence, a
       quarter-turn carrier jump).
   * - R8
     - Top area. A 45 um spine held at most 1,894 um2 of top cells at 52%,
       against about 2,900 um2 after scan and hold buffers, and counting the
       channels made 52% unreachable.
     - high
     - Top utilization is cell area over the spine's placeable area, SRAMs
       and halos excluded, and the spine is sized from the scan-swapped
       netlist.
     - The floorplan check at placement, on both levels.
   * - R9
     - Sizing before the scan swap. Each flop grows by 0.073 um2, which takes
       a tile from 56% to about 60% before taps, clock tree and repair.
     - medium
     - Both levels are sized from the scan-swapped netlist with stated
       allowances for taps, clock tree, hold buffers and repair.
     - The floorplan check after the scan swap and at placement.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Whether an empty slot beside a block moves U was open. At B = 16,
       after a long gap, blocks C and D without pilots, the empty slot
       before C sees the window {empty, empty, C} and could move U to +7,
       where the gated pipeline would not.
     - high
     - U is updated only in a slot that is itself valid, in the RTL and in
       the model alike.
     - ``review_cases`` (the C and D sequence after a long gap).
   * - S2
     - A packet read between two blocks of a frame replaced the format word
       that the next block takes from the previous read (length 40, a read
       of word 5 between the fourth and fifth blocks).
     - medium
     - The previous block's word and its address sit in registers loaded
       only by block reads and refreshed by writes to that address.
     - ``review_cases`` (reads of word 5 inside a 40-position frame);
       ``packets`` (packets inside a frame).
   * - S3
     - The top's static drop analysis was given no current for the eight
       tiles, so the top could meet its share with most of the block's
       current missing.
     - high
     - Each tile's power from the sustained workload is applied at its M6
       pins in the top's drop analysis, and the report's total current is
       checked to include all eight tiles.
     - Sign-off ``ir`` of runs ``cpr_top-outline`` and ``cpr_top-grid``
       (each tile at its own run's power, 217 mW in all) and the own check
       ``check-ir-spread``.
   * - S4
     - The constellation levels shared with the equalizer were not given, so
       the model's levels could differ from the equalizer's and every
       bit-exact test would still pass.
     - medium
     - The specification lists every format's points in input LSBs, and the
       slicer, model and stimulus all use that table.
     - ``mixed_formats`` and ``workload`` (formats checked lane by lane and
       points against the transmitted ones).
   * - S5
     - A read of the current phase returned U from some eleven slots before
       the block just ahead of the request.
     - medium
     - A ``PHASE`` read returns U after the slot just before the request,
       captured when the request passes the unwrap stage.
     - ``review_cases`` (a ``PHASE`` read right after a block);
       ``phase_offsets`` (a read after each offset).

Power-grid review
-----------------

The top's power grid was planned again from its currents (specification,
section Power grid), and that plan was read before its first layout by a
reviewer who had only the requirements and the specification. The reviewer
worked the cases below with a resistor model of one rail and the kit's rule
deck.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The drop analysis puts each tile pin's 3.2 mA at the pin's centre,
       through one or two one-cut stacks: 10 to 20 mV on the stacks alone,
       17 to 25 mV at the pin node in the model, over the top's 14 mV.
     - high
     - The grid is sized for the tile's current spread over its 208 stacks a
       rail. The analysis's loading is listed as a limit of the sign-off
       tool, and the project's own analysis with each tile's current spread
       along its pins stands in for that part, against the same 2%.
       Splitting the pins in the tile's LEF was proposed and not taken,
       because it changes the analysis's model and not the metal. Release
       4.0 adds an M8 rail over every tile pin, tied to it every 0.192 um,
       which carries the node's load to the straps, and meets 2% in the
       analysis as well.
     - Sign-off ``ir`` of run ``cpr_top-grid`` and the own check
       ``check-ir-spread`` on the same database; for release 4.0 sign-off
       ``ir`` of run ``clean-signoff-4.0c``.
   * - G2
     - The spine draws a third of the current on 17% of the area, so the
       bumps over it carry 16 to 26 mA and the mesh drops 6.4 to 10.4 mV at
       the delay-line files, over the 6 mV mesh share and the plan's 2 mV.
     - medium
     - The bump pattern's position is stated, and the budget is set along
       each path from a bump to a load (mesh and local part together).
     - Sign-off ``ir`` of run ``cpr_top-grid`` at the SRAMs and spine cells.
   * - G3
     - The plan gave M8 as a third of the layer everywhere, but over the
       tiles it is 2.0 um every 10.8 um (18.5%), and it did not say where the
       tile straps end against the spine's.
     - medium
     - The specification gives both pitches, the tile grids' replacement of
       the block's M8 over each tile, and the gap at the strap ends.
     - Sign-off ``drc`` of run ``cpr_top-grid``.
   * - G4
     - The spine's M7 pads stand 44 nm beside a track, so each blocks two
       tracks, and in some placements a free one. The tile stacks' wide V6
       cut gives them 288 nm M7 pads, which reach the free tracks on both
       sides of every M9 strap's centre over the tiles.
     - medium
     - The spine's pads lie between the two used tracks of a period, 68 nm
       or more from a free track's centre. From release 4.0 the tiles' pins
       are tied to M8 rails by columns of single V6 and V7 cuts, each with a
       32 nm pad on a used track.
       Releases 2.1 and 3.0 keep 1,780 of 1,988 free tracks open, a listed
       miss.
     - The floorplan check's ``M7 corridors`` item, which counts the free
       tracks that no M7 shape of the top reaches from edge to edge.
   * - G5
     - The budget left out V4 and the SRAM's added 3 mW, and put the spine's
       density and two SRAM figures a little low.
     - low
     - The currents table carries each SRAM's own figure plus 3 mW and the
       top cells' 26.1 mW, and the budget adds V4.
     - Sign-off ``ir`` of run ``cpr_top-grid``.

Bench gaps
----------

A reading of the benches against the specification found the cases below.
Each is now a run of a bench that counts at a release, and each was seen to
fail first against a broken expectation (runs/bench-gaps.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The pilot counter stayed below about 100 in every run, so its wrap at
       4,096 entries, the words above 63 and a length cut near the top of
       the count were never used.
     - medium
     - All 4,096 entries are written, the counter goes across its wrap and
       through every word, the length is cut to 99 at a count of 3,900, and
       words 64 to 255 are read back.
     - ``pilot_wrap``
   * - B2
     - No run sent packets between the blocks of a 4,096-position frame or
       read back what it wrote.
     - medium
     - Frames of 4,096 and 4,095 positions with a packet after every third
       block (writes to the word just read, the next word and word 0, table
       and register reads), then a read-back of every table word written.
     - ``patterns_long``
   * - B3
     - The 8QAM slicer mutant was caught by 2 of the 1,520 near-tie blocks.
     - low
     - 1,520 all-8QAM near-tie blocks with lanes on and just outside the
       inner-outer boundaries at the winning phase; 14 blocks catch it.
     - ``near_ties``
   * - B4
     - Six mutants of the tile's reset and valid pipeline were caught only by
       the tile's extra bench, which does not count at a release.
     - medium
     - The tile's sign-off runs the tile's own bench, and its power comes
       from tile 0's workload replayed at the tile's ports.
     - ``tile_resets``, ``tile_workload`` (tile)
   * - B5
     - Each reset alone in mid-traffic, with a block and a packet read in
       the first cycle after it ends, at both levels.
     - medium
     - No change needed; both runs now count at a release.
     - ``resets`` (top), ``tile_resets`` (tile)

Recovery plan review
--------------------

The plan for release 1.2 (specification, "Area and power recovery") was
read by a reviewer who had only the requirements and the specification,
and who worked each case below by hand, with cell sizes and the clock
flop's energy taken from the kit. The plan was changed for each row, and
the last column names the run or record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Registers matched by name alone: U[6:2] stored inverted has D = NOT f
       where the RTL has f, so its proof fails, and the fallback would give
       every register back its polarity and save nothing, with no error.
       The spare flops match no RTL register.
     - high
     - Synthesis writes a phase list, the proof reads it as inverted matches
       with ``scan_en`` at 0, spares are left out by their list, and a
       wrong entry must fail the proof.
     - runs/synthesis-recovery.rst: proofs with the phase list pass and a wrong entry fails; sign-off's RTL check rejects inverted registers, so none is inverted
   * - Q2
     - The cut needed is 6.57 mW. Inverters and hold buffers give at most
       7.3 mW, only if every register is stored inverted, and the spares
       cost 0.2 to 0.4 mW. Repeating placement as it is buys the 9,937
       buffers again.
     - high
     - The buffer step comes first, with the cause of placement's 365 ps
       miss traced and fixed at both levels; each step's saving is taken
       from its own run.
     - runs/placement-buffers.rst, runs/scan-spares.rst: the buffer step saved under 0.2 mW; the block misses 210.5 mW (listed)
   * - Q3
     - With spares and ties a tile goes from 56.2% to 56.7% and the top to
       52.0%, on an outline fixed at RTL freeze.
     - medium
     - Spares go in only after the buffer step frees area; utilization is
       reported with spares and ties.
     - runs/check-floorplan-cpr_*-8_final.txt of ``clean-signoff-1.2``, spares and ties counted;
       the buffer step freed more than the spares take at the top (49.2%, listed as missed,
       runs/placement-buffers.rst)
   * - Q4
     - Two rows of 13 clusters between the tile's slices do not fit (a
       cluster is 4.75 um wide, the three slice columns 4.05 um), and
       stacking them would move about 32 slice registers by more than 2 um
       (88% retention against 95%).
     - medium
     - A 13 by 2 grid over the whole tile core, inserted after the slice
       registers are placed and fixed.
     - ``clean-signoff-1.2``: spares at every stage, slice retention per tile (runs/slice-retention-8_final.txt)
   * - Q5
     - Clusters in the tile's eastern 62 um leave its west end 93 to 150 um
       from any spare.
     - medium
     - The same grid: no logic more than about 16 um from a cluster.
     - runs/scan-spares.rst (13 by 2 grid over the tile core)
   * - Q6
     - An extra stage on one ``dm_`` bit breaks the fixed latency, and a
       full stage needs 291 flops against 34 spare flops.
     - medium
     - Spares serve single-bit logic fixes; latency or port timing changes
       go as RTL changes under eco/.
     - specification only
   * - Q7
     - A spare flop on a gated leaf repeats the previous block's value when
       the slot behind it is a gap.
     - medium
     - Spare flops stay unclocked (tied), and the hand-off names each
       one's nearest leaf and nearest ungated leaf, so a fix joins the one
       that its function needs.
     - runs/scan-spares.rst: spare flops tied, the hand-off names the nearest leaf and the nearest ungated leaf
   * - Q8
     - Without the phase list, a fix that inverts D of a control bit stored
       inverted makes it reset to 1.
     - medium
     - The phase list is handed off with the spare list, and the
       specification works the example.
     - no register is stored inverted (runs/synthesis-recovery.rst), so no phase list is needed
   * - Q9
     - Hold-buffer counts disagreed between the plan's sections (1,405 by
       kind against 1,428 in all).
     - medium
     - All counts by kind from one named database, before and after.
     - runs/scan-spares.rst (hold buffers by kind on the final netlists of 1.1 and 1.2)
   * - Q10
     - Groups ordered along the chain's path leave about half of the steps
       between leaves capturing on a later leaf, up to 23 ps short of hold.
     - low
     - Groups follow from the latest clock arrival to the earliest.
     - runs/scan-spares.rst: 33 top hold buffers, all at scan inputs
   * - Q11
     - Whether the tiles restitch their chains was left open, which leaves
       640 hold buffers in the tiles.
     - low
     - Both levels restitch in their own flows.
     - runs/scan-spares.rst: the tile restitches its own chains (86 steps between leaves)
   * - Q12
     - A spare flop put to use with SE and SI tied low is a non-scan flop.
     - low
     - The fix threads it into the nearest chain and updates the chain list
       and parity.
     - specification only
   * - Q13
     - Clusters had no tie-high, and dont_touch does not stop detailed
       placement from moving a spare off its listed site.
     - low
     - A TIEHI in each cluster, spares FIXED once inserted, the list
       written from the final database.
     - runs/scan-spares.rst: a TIEHI in each cluster, spares fixed, the list from the final stage
   * - Q14
     - If the block-sum registers kept a sum through an empty slot, a
       window would count it twice.
     - low
     - No change: the window adder masks each block sum with its slot's
       valid bit (specification, "Partial, block and window sums").
     - ``packets`` (the first windows after one-cycle gaps)

Pilot-slip ECO review
---------------------

The plan of the pilot-slip ECO (specification, "Pilot-slip ECO", and the
flag's rows in the interface document) was read by a reviewer who had only
the requirements, the specification and that plan, after the spare cells
had been chosen by a trial run of the ECO stage and before any recorded
run. The reviewer worked the cases below by hand. The plan was then changed
as the Fix column says.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The interface table put the set one edge late. U and the two slip
       registers load at the end of cycle s + 14, so the flag loads at the
       end of s + 15: a read in s + 15 already sees it, and a clear in
       s + 15 clears it rather than meeting the set. The bench written from
       the first table failed on the RTL in the same three runs.
     - high
     - The interface moves to the design's timing: reads from s + 15 see
       the slip, a clear in s + 14 meets the set, clears from s + 15 clear.
       No register is added.
     - ``slip_read_edge``, ``slip_clear_edge``, ``slip_set_clear`` (each
       seen to fail on a design that sets one edge late)
   * - E2
     - The plan did not say which reset clears ``slip_check`` and the flag.
       With the port reset a one-cycle reset lets a pre-reset block set the
       flag for the first read after reset, and with the core reset
       missing from ``slip_check`` the compare sees U = 0 after reset.
     - high
     - Both take the core reset (the registered ``rst_n``): ``slip_check``
       loads 0 under it, and it clears the flag with priority over a set.
     - ``slip_reset`` (resets of 1, 2 and 30 cycles with slipping blocks
       in flight, reads in the first cycle after reset)
   * - E3
     - The used spares stayed on the spare list, where the spare check
       would fail them and the hand-off would offer them again.
     - medium
     - The ECO stage checks every unused spare against its tie net and
       writes the hand-off list without the 23 used cells; the equivalence
       proof pairs registers by function, not by name.
     - the ECO stage's spare check; ``make eco-equiv``; sign-off ``equiv``
   * - E4
     - Threading each flop at its nearest chain link can run a link from an
       earlier clock leaf into a later one, a hold risk that the ECO cannot
       buffer, and two unwrap flops reach across the SRAM column to their
       chains.
     - medium
     - Kept, with the shift mode's hold judged at every corner, and a pair
       of spare inverters named as the delay for a miss.
     - sign-off ``slack`` (shift, FF hold); ``check-scan`` on the ECO
   * - E5
     - The flag's next-state gate stood in cluster 19, about 90 um from the
       flag in cluster 10, so the flag's own loop and the clear crossed the
       SRAM column twice on X1 gates.
     - low
     - The flag's logic stays in clusters 10 and 12. Only the no-slip
       signal crosses, repeated by cluster 18's BUFx2.
     - sign-off ``electrical`` and ``slack`` on the ECO
   * - E6
     - Chains 0, 4, 8 and 10 change parity, while the plan still named
       chain 0 as inverting.
     - low
     - The plan and the integration notes give the new lengths and parity,
       and the ECO's chain list is handed off.
     - ``check-scan`` on the ECO
   * - E7
     - Bits 3:2 hold only for B = 12 and 20. At B = 16 a stepped U of 62 and
       an anchored 14 agree in bits 3:2.
     - low
     - Already so in the RTL, which takes bits t + 1 and t from
       ``NUM_PHASES``; the plan now says so.
     - specification only (B = 20 is the frozen size)
   * - E8
     - The plan had no hold step for the new short paths between free and
       gated clock leaves.
     - low
     - Hold is judged at the fast corner for every new endpoint, with a
       spare inverter pair as the delay for a miss.
     - sign-off ``slack`` on the ECO
   * - E9
     - The register-polarity section said both that the phase list is
       handed off and that it is not.
     - low
     - The stale bullet now says what would have been needed.
     - specification only

Derivative top review
---------------------

The plan of the derivative top (specification, "Derivative top") was read
by a reviewer who had only the requirements and the specification with
that plan, after runs narrow-1 to narrow-4 had sized the spine and before
the recorded sign-off. The reviewer worked the cases below by hand from
the specification's figures. The plan was then changed as the Fix column
says, and the spine was sized again (run narrow-5). The other cases that
the reviewer worked held: the SRAM column and its halos leave 13 to 22 um
of logic on each side, the south pins keep 34 M5 tracks between them, M7
keeps every third track, the ``dm_`` outputs and the partial sums get
shorter wires, the flag's compare reads registers and feeds only the flag
so it adds no depth to the unwrap loop, and 5,054 flops make segments of
315 and 316.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With the crosstalk buffers off, the top's M7 wires over the tiles
       couple to the tiles' M6 wires, which neither level's extraction
       sees, and each channel runs its 64 to 72 stream wires side by side
       for 161 um. A push-out there is invisible to sign-off and to the
       flat timing. The plan named only the wires over the tiles.
     - high
     - Not fixed in the layout: no limit asks for crosstalk and sign-off
       cannot measure it. The plan names all three groups of exposed
       wires, the integration notes hand them to the chip team's crosstalk
       analysis, and the release lists the block as without one.
     - ``check-crosstalk-bound`` (the top's coupling counted twice at SS
       and not at all at FF): the derivative reads -28.8 ps setup and
       -7.5 ps hold, release 1.3 -10.0 ps and +8.5 ps; listed in
       signoff/pending and the integration notes' open items
   * - D2
     - The spine was sized from one run on another width, the growth did
       not follow the plan's own formula ((3,943 - 94) / 3,547 - 1 = 0.085,
       not 0.087), narrow-3's width was not named, and the plan still
       quoted the window of 50% to 54%.
     - medium
     - Growth 0.085 from narrow-3's named width (64.692 um). A setting is
       kept only when the run at its width lands in 51% to 53%, which the
       floorplan check now holds for the derivative
       (``utilization_window``).
     - run narrow-5 (51.6%); ``check-floorplan`` on the final database,
       seen to fail on narrow-3b's (45.1%)
   * - D3
     - 15 bump columns give VDD 32 bumps and VSS 28, so each VSS bump
       carries 11.1 mA on average, VSS alone has a column over the SRAMs,
       and which rail gets the odd column depends on the chip's grid.
     - medium
     - The plan and the integration notes give the new pattern, and the
       project's drop analysis with the tiles spread runs for the pattern
       as drawn and with the rails swapped.
     - sign-off ``ir``; ``check-ir-spread`` both ways (runs/narrow/)
   * - D4
     - 34 spare clusters sized for release 1.1's top make 1.4% of the
       derivative's 29,000 cells, over the target of about 1%.
     - low
     - 28 clusters (a grid of 2 by 14), 336 cells with ties, 1.2% of the
       top's cells, as release 1.2 had.
     - ``check-floorplan`` (spare count); the hand-off's spare list
   * - D5
     - The plan did not say whether the chain balance or the clock leaves
       win where a leaf's flops fall into two segments.
     - low
     - The balance wins, and each segment groups its flops by leaf in order
       of arrival, as in release 1.2 (118 of 149 leaves there feed more
       than one chain). Shift hold across the group boundaries is timed.
     - sign-off ``slack`` (shift, FF hold); ``check-scan`` on the
       derivative

Crosstalk review
----------------

The crosstalk section of the specification ("Crosstalk") was read by a
reviewer who had only the requirements, the specification with that plan,
and the interface specification, after the analysis of release 2.0 and
before release 2.1's sign-off. The reviewer worked the cases below from
the specification's figures; the Covered by column names the run or check
that answers each. Cases that held: the channels fit the doubled spacing
(47 M6 and 63 M4 tracks in a 6.12 um channel against at most 75 nets of
one side), the channel nets close once about 38% of their coupling is
gone, cutting coupling cannot make the ``eq_`` inputs' hold with the term
worse than the term's own figure, no top M7 wire of release 2.0 lies over
a tile (three of release 2.1's do, row X2), scan
shift at 100 MHz has 9,772 ps for a path under 1 ns, the SRAM address
paths are inside the top's own repair, the blanket cures are rightly
rejected (36,678 cells against 29,793), and the clock nets need no shield
because the term moves no clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A path that fails only flat, such as ``u_tile_7``'s partial sums
       into the sum tree (+1.7 ps of hold without the term and -2.8 ps
       with it on release 2.0), is repaired at neither level, and a top
       hold margin of 4 ps instead of 10 ps leaves it failing.
     - high
     - Measured rather than assumed: the check runs flat and on the
       merged layout and fails on any negative slack there. The top keeps
       4 ps, since 10 ps puts the spine at 53.2% (run xtalk-7).
     - ``check-crosstalk`` flat and merged on release 2.1: hold at FF
       +3.3 and +4.2 ps, the partial sums +13.1 and +11.7 ps; setup at SS
       +18.1 and +8.8 ps
   * - X2
     - Two couplings are in no analysis: chip wires on the free M7 tracks,
       each of which runs beside a top M7 wire, and the top's channel
       wires beside the tiles' outermost wires at a tile edge.
     - high
     - The tile edges are extracted: the check's merged level takes the
       top's routed DEF with every tile's cells and wires in place and
       extracts it whole. It also holds three ``eq_`` wires of release
       2.1 that cross a tile on M7 for 40 um, whose repair buffers stand
       in the next channel. The free tracks are the chip's: the integration
       notes give the top's M7 wiring (1,834 nets, 23.5 mm, the longest
       144 um) and ask the chip's analysis to include its wires there.
     - merged level of ``check-crosstalk`` (2,848 nets joined at tile
       ports); integration notes, "Crosstalk"; the free tracks stay open
   * - X3
     - The hand-off views are written without the term, so a chip that
       times the block's ports from its Liberty misses the push that the
       block's own wires add.
     - medium
     - The integration notes give the ports' slack with the term against
       the SDC budgets and ask the chip to time the ports to those
       budgets, which the block meets with its crosstalk. Views written
       with the term were tried: the written tables and the session's
       own port timing parted by up to 99 ps, so they were not kept.
     - ``check-crosstalk`` top level, ``eq_`` and ``dm_`` classes;
       integration notes, "Crosstalk"
   * - X4
     - The layout tool's timer was said to read the ``dm_`` outputs about
       22 ps stricter than sign-off, which would appear as crosstalk.
     - medium
     - The check compares every endpoint under 40 ps with sign-off's own
       slack for it, by net class, without the term.
     - endpoint calibration: the stream channels read within +1.0 ps of
       sign-off on release 2.1, whose ``dm_`` setup paths have over 40 ps;
       on release 1.3 a ``dm_`` output reads 22.4 ps worse, as the case
       says, and the check's calibration fails there
   * - X5
     - The calibration compared only the worst slack, so a session a few
       ps more optimistic than sign-off on one class could pass a path at
       0 ps that fails.
     - medium
     - A class that reads more than 3 ps better than sign-off on a bar
       fails the check. The flat and merged levels have no sign-off
       figure and are not calibrated, which the report says.
     - endpoint calibration in ``check-crosstalk`` (best +1.0 ps, worst
       -11.2 ps on release 2.1)
   * - X6
     - The spine's utilization with the term's repair was not shown to
       stay within 51% to 53%.
     - medium
     - Measured on the final database. Hold margin 4 ps and the aim's
       layout parts left off keep it inside: 53.6% with a 10 ps margin
       (run xtalk-3), 53.3% with 4 ps and the parts on (xtalk-4).
     - ``check-floorplan`` on release 2.1's final database: 52.6%
   * - X7
     - The power of the tile's repair counts eight times, and nothing
       held the block to release 1.3's 216.85 mW.
     - medium
     - Measured by sign-off on the released workload. The tile's
       crosstalk repair adds 1,182 buffers (0.51 mW a tile, 4.10 mW in
       the block); the top's own power falls by 0.42 mW.
     - sign-off ``power``: 217.84 mW, over by 0.99 mW and listed
       (signoff/pending block-power-2.1)

Speed grade review
------------------

The plan of the 1.125 GHz speed grade (specification, "Speed grade at
1.125 GHz") was read by a reviewer who had only the requirements, the
specification with that plan and the interface specification, after the
analysis of release 2.1 at 888 ps and before release 3.0's sign-off. The
reviewer worked the cases below from the documents' figures. Cases that
held: the period and port delays round as stated (888.9 ps to 888 ps, 40%
is 355.2 ps, 50% is 444 ps), the delay line's read reaches a tile pin at
about 300 ps against 533 ps, hold does not depend on the period, and scan
shift at 100 MHz has over 9 ns for each path.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan gave the tile 355 ps of each crossing, but with 28 ps of
       setup uncertainty a crossing has 860 ps, so 533 ps at the top
       leaves 327 ps in the tile.
     - medium
     - The specification now states 327 ps. The constraints were
       already right: each level's check takes the uncertainty inside
       its own side.
     - sign-off ``slack`` of ``cpr_tile_fast`` and ``cpr_top_fast``, and
       the flat check, which times each crossing whole
   * - S2
     - The plan's list of the crosstalk check's levels named the tile,
       the top and flat only, and release 2.1's merged reading (+8.8 ps
       at 941 ps, so -44.2 ps at 888 ps) was its thinnest.
     - high
     - The check also times the merged layout, in both modes, setup and
       hold, with and without the term, with a bar of 0 ps. The
       specification now says so for release 3.0.
     - merged level of ``check-crosstalk`` on release 3.0: +5.2 ps
       setup at SS and +4.8 ps hold at FF with the term
       (runs/fast/check-crosstalk.txt)
   * - S3
     - The plan's flat figure at 888 ps (-11.6 ps) was more than 53 ps
       under the crosstalk table's flat +49.3 ps for release 2.1.
     - low
     - The two are different checks: -11.6 ps is the flat check's
       (release 2.1: +41.4 ps), and +49.3 ps the crosstalk check's flat
       session without the term. The specification names the check.
     - runs/fast-analysis.rst
   * - S4
     - Nothing held the top's check of the tile's minimum period, which
       fails by 8.5 ps on release 2.1's tile at 888 ps although the tile
       alone passes.
     - medium
     - The tile is laid out at 888 ps and its views written from that
       layout, so their minimum period follows its own paths; the top's
       sign-off checks it as one of its slack items.
     - sign-off ``slack`` of ``cpr_top_fast``: 36 of 36 items pass,
       the tiles' minimum period among them (run fast-6)
   * - S5
     - The requirements give 376 ps and 470 ps of port delay, and the
       plan scales them to 355 ps and 444 ps; a neighbour that keeps the
       old figures at 1.125 GHz leaves the block 21 ps and 26 ps less.
     - high
     - None in the block: the speed grade's limits state 355 ps and
       444 ps, the shares that the 1.0625 GHz part gives its neighbours.
       The integration notes give the ports' slack, so the chip can see
       what a neighbour's larger share would leave.
     - integration notes, "Release 3.0"
   * - S6
     - The spine had 29 um2 left under its 53% ceiling, and the repair
       at 888 ps would need more.
     - medium
     - Measured on every run (runs/fast-closure.rst). The top's repair
       already swaps thresholds (SLVT 26.4% against 20.5%), and the
       spine still reads 53.9%; the miss is listed.
     - ``check-floorplan`` on release 3.0's final top
   * - S7
     - Scaled with the clock, the drop from a bump to a delay-line file
       would be 14.4 mV against the top's 14 mV.
     - medium
     - The drop is measured again at 1.125 GHz, by sign-off at the
       tiles' single nodes and by the own analysis with each tile's
       current spread.
     - sign-off ``ir`` of ``cpr_top_fast`` (2.88% and 2.39% at the
       tiles' single nodes, listed as tool rows; every other pin at
       most 1.54%), ``check-ir-spread`` (1.54% and 1.23%, 1.03% and
       1.46% with the rails swapped) at 232.33 mW
   * - S8
     - The unwrap loop's margin was said to come from synthesis and from
       repair under the term, but release 2.1's figure already includes
       the repair, and no margin was asked for.
     - medium
     - The bar stays the specification's: at least 0 with and without
       the term. The loop is measured at the top, flat and merged.
     - ``check-unwrap`` (+169.9 ps), unwrap line of ``check-crosstalk``
       (+145.2 ps with the term, +173.9 ps without; over 40 ps flat and
       merged)
   * - S9
     - The interface specification gave ``clk`` as 1.0625 GHz only and
       did not list release 3.0 among the releases with ``pilot_slip``.
     - low
     - Both fixed.
     - interface specification, ports and ``STATUS``

Single-port memory set review
-----------------------------

The plan of release 4.0 (specification, "Single-port memory set") was read
by a reviewer who had only the requirements, the specification with that
plan, the interface specification and the kit's views of the SRAMs. The
review ran while the first layout (run sp-1) was being placed and routed,
so its fixes went into the later runs. The reviewer worked the cases below
from the documents' figures and a cycle model of the plan's schedule.
Cases that held: the write and the read of a cycle differ in parity in the
``func`` mode through resets of 1, 2 and 30 cycles with a block or a packet
in the first cycle after each, a read response in row 0's pair never meets
a block, no unknown reaches a control output after reset through the
pair's read selection, the read path from a pair to its row's tile pins
takes about 330 ps against 565 ps, the write pins have wide setup margin,
the static drop with ten SRAMs at 3 mW each estimates near the top's 2%,
each pair needs about half the M6 tracks across it, and the die and
latency are as planned.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - The spine formula gives each SRAM its own 2 um halo, but the two
       SRAMs of a pair share a 2 um gap and pairs 1 and 2 overlap the
       tables' halos, so the floorplan cuts about 275 um2 less than the
       formula counts. With the plan's growth the spine would land at
       50.2% to 51.2%, at the window's floor.
     - medium
     - The width stands, since the measured growth is larger than 8.5%:
       the first routed run read 51.9% and the final one 51.2%, both in
       the window. The specification says why.
     - ``check-floorplan`` on the final top (runs/sp)
   * - SP2
     - The plan gave the SRAMs with halos as 2,015 um2 for the tables,
       6,259 um2 in all and 3,620 um2 in release 2.1, which would give a
       77.51 um spine. The LEF sizes give 1,522, 5,765 and 3,104 um2, the
       only figures that reproduce the plan's 74.844 um and 59.130 um.
     - low
     - The specification gives the LEF's figures. The floorplan script
       always took the sizes from the LEFs.
     - the floorplan's size report (spine 75.006 um, die 397.710 um
       wide)
   * - SP3
     - The plan's reset table ignored the registered reset: after a
       one-cycle reset the next cycle still writes a slot at W = w + 1
       and reads one at R = w - 10, and W is 0 only from the cycle
       after. Its text said nothing is accessed then.
     - low
     - The table now follows the registered reset cycle by cycle. Those
       accesses are of slots in flight, on different SRAMs, and their
       valid bits clear on the way.
     - ``resets`` (resets of 1, 30, 1, 30 and 2 cycles, each followed
       by a block or a packet) with the bank assertion in every run
       (``make sp-runs``)
   * - SP4
     - In the ``shift`` mode the slot bits and both addresses are scan
       flops with any values, so about one shift cycle in eight a row
       asks one SRAM for a read and a write. The plan's "whatever the
       enables" held only in ``func``.
     - low
     - The delay-line control holds every SRAM's enables low while
       ``scan_en`` is high, so the SRAMs are idle in shift. The
       specification says so.
     - the scan shift check through every chain on the final netlists,
       and the equivalence proof of the final netlist in ``func``
   * - SP5
     - The interface specification did not list release 4.0 among the
       releases that have ``STATUS.pilot_slip``.
     - low
     - Fixed.
     - interface specification, ``STATUS``; the flag's nine runs on
       release 4.0's RTL and gate netlists
