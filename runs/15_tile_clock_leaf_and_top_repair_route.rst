Tile clock leaf copies and the top's repair route
================================================

This pass added a stage to the tile for its last sign-off miss, the clock
pin slew at TT, and let the top's repair stage route on past the pins that
stopped it in runs/14. Commits 9e777e4 onwards. The tile ran at 8 threads
and the top at 7, side by side.

Router restart around the named pins
------------------------------------

``flow/drt.tcl`` keeps the router's messages while ``detailed_route`` runs
(``utl::teeStringBegin``). On DRT-1231 it reads the pins that the router
named, removes the wires of every net on a cell within 2 um of each pin's
cell, and routes again, at most five times. The repair stage
(``flow/eco.tcl``) and the new clock leaf stage use it.

On the top's repair stage (143 cells changed, 1,965 nets routed again, as
in runs/14) it went as follows:

.. list-table::
   :header-rows: 1

   * - attempt
     - stopped on
     - where
     - nets cleared
   * - 1
     - ``u_registers.drops[16]_reg/SI``,
       ``u_result.g_pend[1].entry_value[210]_reg/D``
     - before the first pass
     - 266
   * - 2
     - ``u_result.u_res_slice.out_data[158]_reg/SI``,
       ``u_result.u_res_slice.out_data[212]_reg/D``
     - about a quarter into the first pass
     - 323
   * - 3
     - none; the first pass ended and the second was under way when the
       stage was stopped
     -
     -

Pins can lose their access part way through a pass as well, so each such
stop costs the pass's time up to that point.

A stepped route, tried and taken out
------------------------------------

On a routed database the router runs its first three passes in its
incremental mode. A variant of ``flow/drt.tcl`` ran the router one pass at
a time (``detailed_route -single_step_dr`` and ``drt::step_dr``), with one
pass in that mode and then the router's own passes 3 onwards, which rip up
only around violations, to save two of the long passes. Because an edit to
``flow/eco.tcl`` had changed the tile repair stage's stamp, ``make`` ran
that stage again with this variant:

- its first pass left 4,284 violations, the same count as the router's own
  first pass in the repair stage of runs/13, on the same input;
- its second pass, in the mode that rips up around violations, stood at
  2,299 at 90% after 33 minutes, where the router's own second pass had
  left 477 in 35 minutes (runs/13).

Passes that rip up only around violations mend thousands of them far more
slowly than the router's windowed passes, so the variant was taken out and
the stages call ``detailed_route`` as before. The rerun of the tile's
repair stage was stopped; its database (``6_eco.odb`` of runs/13,
sha256 ``edfdcf8e``) was kept, since the edit changes only the DRT-1231
branch, which the tile's run did not take (no DRT-1231 in its log), and the
rerun's first pass left the same count as the original's.

Tile clock leaf copies
----------------------

``flow/clock_leaf.tcl`` (``make tile-leaf``, between the repair stage and
finish) extracts the repaired route in a session of its own and reads it at
TT alone. Each clock leaf whose slowest sink is within 6 ps of the 60 ps
limit gets a copy of its own driver, fed from the same net and placed at the
centroid of the sinks over 50 ps, which it takes over. A copy rather than a
buffer in series keeps those sinks' insertion delay near their neighbours'.
Only the copies move in legalisation, and the three nets of each split lose
their wires.

.. list-table::
   :header-rows: 1

   * - leaf
     - sinks
     - slowest at TT
     - sinks moved
     - copy placed at
   * - ``clknet_3_1_0`` of ``g_entry[2].u_west_accumulator_gate``
     - 21
     - 61.96 ps
     - 13
     - (4.37, 40.77) um, centroid (4.81, 40.28)
   * - ``clknet_3_5_0`` of ``g_entry[5].u_west_accumulator_gate``
     - 8
     - 55.24 ps
     - 1
     - (9.83, 57.78) um, centroid (10.79, 57.92)

Both copies are BUFx12 (SL), like their drivers. On global route
parasitics the split leaves' sinks read at most 26.3 ps at TT. The router's
passes left 291, 182, 179, 3 and 0 violations (23.0, 24.7, 8.7, 7.6 and 0.7
minutes), 68.5 minutes in all, with no pin cleared.

Finish on the split route (``STAGE_FINISH_DB`` 6_leaf.odb) reported setup
+19.1 ps at SS and hold -3.1 ps at FF, insertion 221.0 to 311.1 ps (mean
271.7 ps) and skew 90.1 ps at SS. A ``signoff run --only clocks,slack`` on
that layout (``--out`` of its own, 2 cores, 23 minutes):

- clocks: every item passes, and the pending row for the clock pin slew
  fails only because nothing fails under it any more;
- slack: setup +19.1 ps; hold -3.084 ps at FF in both modes, on two scan
  shift paths launched from sinks that moved to a copy,
  ``accumulators[431]`` to ``accumulators[228]/SI`` and
  ``accumulators[1044]`` to ``g_entry[1].west_result[55]/SI`` (-0.5 ps).

A copy drives fewer sinks than the leaf's driver did, so their clock comes
a few picoseconds earlier, and a scan stitch out of them has nothing to
spare. A second repair round (``make tile-hold``: ``flow/eco.tcl`` on the
split route, with its own output name ``6_hold``, hold margin 1 ps) found 7
endpoints and inserted 7 hold buffers, routing 178 nets again (87 cells
with their neighbours).

The round's router left 850, 213, 190 and 0 violations (30.8, 25.3, 8.3
and 8.7 minutes), 77.6 minutes in all, with no pin cleared and no antenna
net. Finish on ``6_hold.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - runs/13
     - split only
     - split and hold round
   * - setup at SS
     - +19.1 ps
     - +19.1 ps
     - +19.0 ps
   * - hold at FF (finish report)
     - +1.2 ps (sign-off)
     - -3.1 ps
     - +1.0 ps
   * - insertion at SS, min / mean / max
     - 221.5 / 271.8 / 311.3 ps
     - 221.0 / 271.7 / 311.1 ps
     - 221.1 / 271.9 / 311.3 ps
   * - skew at SS
     - 89.8 ps
     - 90.1 ps
     - 90.1 ps

The whole ``signoff run signoff/moe_tile.toml -j 14 --record`` on that
layout (11.2 minutes) says **SIGNOFF PASS moe_tile**: 26 checks pass and 8
are not applicable (frozen, macros, antenna, rebuilt, levels, goals,
faults, record). Its figures, written to ``runs/signoff.csv``: setup +19.0
ps, hold +1.1 ps, cell area 5,086.5 um2, wire length 284,975 um, power
17.39 mW, 24,194 timed endpoints. The ``mutants`` check passes with one
survivor that it names: the clock inverted at the CLK pin of
``g_entry[7].u_west_result_gate`` (from ``rtl/moe_clock_gate.sv`` line 9),
which no bench catches; no test was added for it in this pass.

Stamps
------

A stage's stamp now lists the settings that the stage reads instead of the
hash of the whole settings file, so an edit elsewhere in that file (a
comment, a new stage) reruns nothing. The stamps of the tile's tree, route
and repair stages and of the top's tree and route stages were written anew
by hand for this change, with their databases kept. The tile's tree to
repair databases were built by versions of ``flow/tile_cts_repair.tcl`` and
``flow/route.tcl`` that differ from the committed ones in the hold repair
call when no input hold uncertainty is set; a rebuild of the tile from a
clean checkout has not run.

Top repair stage
----------------

``make top-eco`` on the route of runs/14 and the tile views of runs/13,
with the router's passes no longer capped (``TOP_ECO_DRT_END_ITER`` empty):

- repair as in runs/14: 41 slew violations found, 49 buffers in 30 nets,
  11 cells resized for slew, 63 setup endpoints repaired with 34 cells
  resized, 53 hold buffers; 143 cells changed and 1,965 nets routed again;
- the router's first pass on the third attempt took 87.6 minutes at 7
  threads (peak 28.5 GB) and left 17,269 violations, against 13,696 after
  the route stage's own first pass: by rule 7,460 end-of-line keep-out,
  1,159 end-of-line spacing, 3,635 metal spacing, 3,000 shorts, 1,121 to
  check again and 886 cut spacing; 8,997 of them on M2;
- its second pass stood at 10% after 15 minutes, and the stage was stopped
  there to leave the cores to the tile's sign-off; it wrote no database.

Two stops on DRT-1231 cost the stage about 35 minutes before its first
pass could run through. The top's route therefore still needs its later
passes measured: at the first pass's pace, a pass over the column takes
an hour and a half or more at 7 threads.

Not run
-------

- The tile views and everything at the top after placement were not rebuilt
  on the tile with the leaf copies: the top's repair stage runs on the views
  of runs/13, and its stamps will run the top again from the tree stage once
  the views are rebuilt.
- No ``signoff run`` of the top, and no layout picture of the tile was
  drawn again: the split and the hold round changed 9 cells.
