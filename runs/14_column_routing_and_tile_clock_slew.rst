Column routing and the tile's clock pin slew
============================================

This pass looked into why the top's west column does not route, rebuilt the
top through ``make`` with the changes that followed, and added a second
repair round to the tile for its clock pin slew at TT. Commits 3dea783
onwards. The top ran at 7 threads and the tile at 8, side by side.

Why the column does not route
-----------------------------

The route of runs/13 (column at 0.42 of its area, placed at a density of
0.60) was taken apart with two scripts in a scratch folder: one bins the
router's markers in 5 um squares, the other bins the cell area of the
global route database in the same squares.

- The column's cells stood at 0.48 of its area on average after the tree
  and the repairs (7,190 um2 against 6,281 um2 synthesized), with 214 of
  its 5 um bins at 50 to 59% and 22 at 80% or more. The full bins hold
  the queue entries' clock gates and their BUFx12 tree buffers (495 of
  them in the column).
- Markers per bin rose with the bin's cell area: 18 at 30 to 39%, 33 to 34
  at 40 to 59%, 43 at 60 to 69% and 132 to 224 above 80%.
- The global route held M2 back by 0.25 and M3 by 0.2 only, against 0.45
  and 0.35 in the tile, so it put 19% of M2 and 24% of M3 to use while M6
  and M7 stayed at 6.7% and 2.0%. The markers were 11,778 on M2 and 5,855
  on M3 out of 22,463.

Global route probes on the tree database of runs/13 (``global_route
-allow_congestion``, no timing):

.. list-table::
   :header-rows: 1

   * - adjustment M2, M3, M4-M6, M7
     - overflow
     - M2 and M3 demand
   * - 0.25, 0.2, 0.1, 0.1 (runs/13)
     - 0
     - 194,840 and 312,689
   * - 0.45, 0.35, 0.2, 0.1
     - 0 after 3 extra iterations
     - 156,172 and 266,732
   * - 0.6, 0.45, 0.2, 0.1
     - 0 after 4 extra iterations
     - 121,465 and 226,926
   * - 0.6, 0.5, 0.5, 0.5
     - still over after 24 extra iterations, stopped

Pass 0 of the detailed route on the 0.6 and 0.45 global route of the same
database had 5,593 markers at its halfway mark after 30.8 minutes, against
9,375 after 33.8 minutes in runs/13, and was stopped there.

Three changes went into the next run:

- global route adjustments of 0.6 on M2, 0.45 on M3, 0.2 on M4 to M6 and
  0.1 on M7 (``TOP_ROUTE_ADJUSTMENT``);
- the column sized at 0.36 (85.374 um, a 900.774 um die) and placed at a
  density of 0.45. A placement probe at 0.60 on the wider column left a
  fifth of its bins nearly empty and the rest at 50 to 59%; at 0.45 most
  bins stood at 30 to 49% and the placement estimate was -4.6 ps;
- one site of padding on each side of every cell, since M2 end-of-line
  keep-out was the most common marker.

The wider column put trunk repeater ``clk_trunk_19`` on a tap cell, which
the tree stage's placement check caught (DPL-0033). Fixed clock cells now
step east until they are a site clear of every tap cell.

Top through make
----------------

``make top-route`` on the views of the tile of runs/13 (``TILE_INSERTION_PS``
271.8):

.. list-table::
   :header-rows: 1

   * - stage
     - runs/13 (column at 0.42)
     - this run (column at 0.36)
   * - outline
     - 888.678 x 205.2 um
     - 900.774 x 205.2 um
   * - placement
     - 50,022 cells, setup 0 ps (estimate)
     - 50,240 cells (47,950 in the column), setup -4.6 ps (estimate)
   * - tree stage
     - setup +3.6 ps, hold +3.0 ps, 1,393 hold buffers, tile pins 458.5 to
       464.7 ps
     - setup +3.2 ps, hold +2.7 ps, 535 hold buffers, tile pins 463.5 to
       469.6 ps
   * - global route
     - no overflow, setup +7.2 ps, hold +5.5 ps
     - no overflow, setup +10.1 ps, hold +5.0 ps, 5.2 minutes
   * - detailed route, pass 0
     - 22,463 markers, 110.6 minutes
     - 13,696 markers, 93.4 minutes

By rule the markers are 4,555 end-of-line keep-out, 4,345 to check again,
2,018 metal spacing and 1,305 shorts; by layer 7,394 on M2, 2,701 on M3 and
1,998 on M4. 94% are still in the column. Per 5 um bin they are 17 at 30 to
49% of cell area and 28 at 50 to 59%, so the spreading and padding did less
than the adjustments. Measured against its area the column's first pass now
leaves fewer markers than the tile's (about 0.75 against 1.2 per um2), and
the tile's route took seven passes to converge (runs/12). The top needs the
same passes, at about an hour and a half each for the first, which is the
open item.

.. image:: pictures/top_route.png


Tile clock pin slew at TT
-------------------------

Sign-off of runs/13 read 61.96 ps at TT on four clock pins of one
accumulator leaf, against 60 ps. The leaf
(``clknet_3_1_0_u_accumulator.g_entry[2].u_west_accumulator_gate.gated_clk``)
has 21 flops between x 1 and 17 um and y 31 and 50 um, and its BUFx12 driver
stood at the leaf's north-east corner (17, 47): its own output slew was
19.9 ps, and the wire took the far pins to 62 ps.

A second repair round (``6_clock``, ``flow/eco.tcl`` with TT loaded as
well, in commit 3dea783) moved the driver of each leaf with a sink over
55 ps at TT to the median of its sinks, and the legalisation then placed it
there. On the repaired tile it found two leaves (61.96 and 55.24 ps) and
changed 11 cells in all. Neither reroute converged:

.. list-table::
   :header-rows: 1

   * - cells routed again
     - markers after each pass
     - outcome
   * - those touching a changed cell (128 cells, 248 nets)
     - 1,226 / 218 / 194 / 9 / 5 / 5 / 3, then 3 up to pass 16
     - stopped 137 minutes into the stage
   * - a 2 um neighbourhood (789 cells, 1,304 nets)
     - 3,982 / 322, and 5,840 at 90% of pass 2
     - stopped as diverging, 119 minutes into the stage

The round is taken out of the flow again (``flow/eco.tcl``,
``flow/extract.tcl`` and ``flow/tile_back.mk`` as in runs/13), so the tile
in ``build/`` and the committed flow are still those of runs/13, and the
clock pin slew stays a pending row. Moving a BUFx12 among the leaf's packed
flops disturbs the pin access of its neighbours.

A smaller edit was tried as a script in a scratch folder on the repaired
tile: ``insert_buffer`` puts a BUFx4f in front of the leaf's 13 sinks over
52 ps at TT, at their centroid (and one in front of the single such sink of
the second leaf), with every other cell locked. Legalisation moved only
the two new cells, and four nets were routed again. The router's passes
left 224 and then 180 markers. The run ended with this pass, before
the router converged, and the TT slew of the split leaf was not measured.

Top repair stage
----------------

The repair stage ran on the route above with the views of runs/13. It
inserted 49 buffers on 30 nets for slew and 53 hold buffers, and resized 34
cells (143 cells changed, 1,965 nets routed again). Its detailed route then
stopped three times on a pin without access points (DRT-1231), first on
``u_result.g_pend[1].entry_value[210]_reg/D`` and then twice on
``u_registers.drops[16]_reg/SI``, also after every wire within 2 um (7,219
nets) and then 8 um (27,424 nets) of a changed cell was removed, so the
stage failed and wrote no database.

A plain continuation of the detailed route (``detailed_route
-droute_end_iter 4`` on ``6_route.odb`` in a new session, no repair and no
cell changed) stopped at once on the same two pins with DRT-1231. So the
repair's placement is not the cause: the router finds no access point on
these pins when it reads the database with the first pass's wires. Both
flops (SDFHx1) have their neighbours one padding site or more away. With
the wires of the 266 nets on every cell within 2 um of the two flops
removed, the same continuation passed the router's set-up and began its
first pass. So the repair stage's retry has to remove the wires around the
pin that the router names, not around the changed cells; the router prints
the pin in its log, and the Tcl error carries only the message number.

Not run
-------

- The top was not finished, and neither level had a ``signoff run`` in
  this pass.
- The top's later detailed route passes: none ran, so how fast the column
  converges is not measured.
