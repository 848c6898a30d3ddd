Tile route, GDS and sign-off
============================

The tile was taken from its tree (runs/06) through global and detailed
route, fill, GDS and extraction with ``make tile-final`` at 8 threads
(the tree of commit 809445f, route and finish scripts of commit 04af70d), and judged by a whole
``signoff run signoff/moe_tile.toml``.

Detailed route
--------------

The router needed nine passes and 184 minutes to reach a clean layout. The
first two passes took about 40 minutes each, while the machine also ran the
top's stages.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations
     - 12,232
     - 1,585
     - 1,226
     - 205
     - 32
     - 15
     - 8
     - 2
     - 0

Antenna check: 0 nets. Wire length 373.6 mm, most of it on M2 and M3.

Final figures (``6_final_summary.rpt``, extracted parasitics)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - worst setup
     - -1.0 ps (one endpoint)
     -
   * - worst hold
     -
     - 0.0 ps
   * - insertion, clk port to flops (min, mean, max)
     - 241.9, 282.1, 324.9 ps
     - 150.4, 179.0, 207.4 ps
   * - skew
     - 83.1 ps
     - 57.0 ps

The insertion is measured with the SDC's ``BUFx2`` on the clock port, which
puts about 43 ps ahead of the root buffer.

Whole sign-off run
------------------

``signoff run signoff/moe_tile.toml -j 6 --record`` took 27 minutes and
ended SIGNOFF FAIL before the pending list was written. With the list, the
same items are open (a run of ``--only grid,slack`` shows them as OPEN).
Passed: lock, design, bench (9 runs), coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, parasitics, corners, clocks,
constrained, sdc, exceptions, power (17.47 mW) and drc (36 of 100 windows,
nothing outside the 14 rules that stock blocks break). The misses:

- **grid, lvs, routing, ir.** The clock root buffer sat in its row flipped,
  so its M1 rails met the opposite supply (a VDD to VSS short at 45.0,
  0.81 um, and both of its supply pins cut off). IR drop could not be
  measured with the rails in two pieces. The tree script set ``MX`` by hand,
  and now takes the orientation of the row.
- **electrical.** 38 ``SE`` pins of ``u_chain.out_data`` are over the 320 ps
  slew limit at SS (worst 348.8 ps), in both modes.
- **slack.** One input path at SS, ``drain_in_valid`` to
  ``u_drain.drain_out_data[29]_reg/D``, misses by 1.0 ps.

Project checks on the routed tile
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation, 4 chains
     - pass: lengths 1,444, 1,445, 1,444, 1,445, polarity as expected
   * - SLVT share
     - 19.64% (6,758 of 34,416 cells), pass
   * - hold buffers
     - 1,228 cells, 89.5 um2, 1.75% of cell area, pass
   * - utilization
     - 63.3% of the core (fill and decap left out), fail above 60%
   * - clock-path slew
     - not applicable: no SDC sets a clock-path slew limit

ECO
---

A first ECO script (since replaced by the repair stage of runs/09) turned the root buffer to its row's orientation
and runs ``repair_design`` and ``repair_timing -setup`` on the extracted
parasitics, then routes the touched nets again (23 cells, 46 nets). Its
repair saw only 2 slew misses where sign-off reports 38. The run was stopped
at 20% of its detailed route to land the session, so the ECO has no result
yet. Its repair_design reports 2 slew misses because it counts nets, each
of which drives many of the 38 pins that sign-off lists.
