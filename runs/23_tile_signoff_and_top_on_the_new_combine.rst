Tile repair route, tile sign-off and the top on the new combine
===============================================================

Tile repair route
-----------------

The tile's repair stage of runs/22 stalled at 396 router violations, and
305 of them were metal spacing on the tree builder's root nets
(``CTS_NDR_*``, double spacing, 106 nets): 123 at 27 nm from a rail on M2
and 83 at 18 nm from a pin on M1, both legal at the default spacing. The
route stage had met the rule on the same nets with no violation left, but
the router of the routed database judged those wires by it, and no pass
after the seventh changed the count. The stage now takes the tree builder's
rules off before it routes again (``flow/eco.tcl``, commit 6b6a4e6), and
keeps the top's own trunk rule.

.. list-table::
   :header-rows: 1

   * - repair stage, same database and repair
     - runs/22
     - with the rules off
   * - cells changed, nets routed again
     - 14, 403
     - 14, 403
   * - violations after each pass
     - 2,003, 428, 396 (DRT-1231, restart), 2,938, 817, 734, 432, 421, 412,
       then 396 to pass 64
     - 1,645, 84, 34, 0
   * - time
     - 73.8 minutes, failed
     - 10.9 minutes

The clock leaf stage then found its slowest clock pin at 51.34 ps at TT,
under the split threshold of 54 ps, and stopped with an error, since it
expected a leaf to split. It now passes the database on unchanged (commit
d3c5744). The hold round changed no cell (setup +10.5 ps, hold +2.3 ps
on the extracted route, 4.8 minutes).

Tile sign-off
-------------

``make signoff-tile`` (``signoff run signoff/moe_tile.toml -j 8 --record``)
on the finished tile::

    SIGNOFF PASS moe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - last record (runs/19, in runs/signoff.csv before)
     - this run
   * - setup at SS
     - +19.0 ps
     - +10.5 ps (shift mode +55.7 ps)
   * - hold at FF
     - +1.1 ps
     - +2.3 ps
   * - scan_en in shift (3 ns share)
     - held constant, not timed
     - setup +427.1 ps at SS, hold +990.2 ps at FF
   * - cell area
     - 5,086.5 um2
     - 5,110.8 um2 (34,375 cells, utilization 57.96%)
   * - wire length
     - 284,975 um
     - 291,536 um
   * - power
     - 17.39 mW
     - 17.52 mW
   * - insertion at SS, clock pin slew at TT
     -
     - 209.5 to 290.0 ps (mean 250.9 ps), 51.3 ps
   * - IR drop, DRC markers
     -
     - 0.32%, 0

The project's checks on the same tile: utilization 0.5796 (limit 0.58),
SLVT share 0.1978, hold buffers 0.0145 of the cell area (1,020 BUFx2),
scan shift simulation of 4 chains with 0 unknown and 0 wrong samples.

Top on the new combine
----------------------

The tile's views were written from its final database and parasitics, one
corner a session. The top (49,569 synthesized cells with four pending
entries) grows its column to 93.582 um, so the die is 908.982 x 205.2 um.
With the west pins as before, placement met setup within 1.2 ps (56,704
cells) and the tree stage ended at setup +2.9 ps and hold +2.0 ps (12
threads; tile pins at 459.1 to 466.8 ps at SS on the stage's estimate). The
route stage's global route then had overflow after its first pass, and its
extra passes stopped on a router error::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (11, 181) usage=65439 limit=3300

A usage of 65439 is a negative count wrapped round. Probes of the same
database with congestion allowed:

.. list-table::
   :header-rows: 1

   * - probe of the tree stage database
     - result
   * - as the flow runs it
     - the same error, at extra pass 11
   * - tree builder's rules taken off (294 nets)
     - 50 extra passes, then 1,067 overflow left (M6 714, M4 119, M5 86,
       M2 62), 59 minutes

The 107 congested cells of the second probe lie at x 16.0 to 17.7 um and y
40 to 75 um, and name read-back and result data nets beside the queues'
append words. The queues sat at x 5.6 to 45.6 um and y 26.5 to 78.0 um, in
front of the read-back pins (y 20.6 to 57.3 um) and part of the result pins
(y 59.2 to 95.9 um), while the result unit lay at y 53.5 to 141.5 um, so
512 data wires crossed the queues. Pin orders tried, judged at placement
with a global route probe (no tree):

.. list-table::
   :header-rows: 1

   * - west pins, north half / south half
     - setup at placement
     - global route probe
   * - scores, activations / results, read-back, rest (before)
     - -1.2 ps
     - overflow after the tree (above)
   * - results, read-back / activations, scores, rest
     - -170.9 ps, result unit's head select through 27 ABC buffers; -197.4
       ps after the tree stage
     - no overflow, 4 extra passes
   * - read-back, results / activations, scores, rest
     - -305.8 ps
     -
   * - the second, ABC buffers removed
     - -147.7 ps, act_valid to the activation slice
     -
   * - scores, activations, read-back / results, rest
     - -147.8 ps, in the router
     - no overflow, 30 extra passes, 1,382,045 demand
   * - the last, ABC buffers removed (committed)
     - -102.5 ps, the head select and act_valid
     - no overflow, 29 extra passes, 864,237 demand

Removing ABC's buffer chains (3,681 buffers, ``remove_buffers`` before the
port buffers) took 37% off the global route's demand. The committed order
keeps the result ports in the south half and moves the read-back ports to
the south end of the north half (commit 41664f1).

On the committed order the tree stage (12 threads) ends at setup -115.9
ps (TNS -61,348.7 ps) and hold +2.7 ps, with 21 trunk buffers and the tile
pins at 459.1 to 466.8 ps at SS on the stage's estimate. The worst paths
are the result unit's head select (``pend_head`` to the result slice) and
``rb_valid`` to the read-back slice's enables, each fanning out to the 256
data bits of a slice. The route stage's global route stopped again on
GRT-0228 (edge (52, 182), usage 65437) in its extra passes, so the tree
and repair buffers bring back overflow that the placement probe did not
have. No detailed route ran on the new combine.

Probes of that tree stage database show the cause of the overflow after the
tree: with the tree builder's rules taken off (293 root nets), its global
route ends with no overflow, in 3.2 minutes without the SDC and in 4.4
minutes with it (1,532 clock nets held to M5 to M7, 30 extra passes, 18.9%
of the capacity used). The top's tree stage now takes those rules off
before it writes its database, as the tile's repair stage does.

With that change (commit 54ce2ad) the route stage ran again on the same
tree (setup -115.9 ps and hold +2.7 ps once more). Its global route ended
with no overflow in 4.8 minutes, after 30 extra passes. Repair on global
route parasitics (19.8 minutes, 98.6 um2 added) left::

    overflow 0
    setup_worst_ps -372.6
    setup_tns_ps -59464.6
    hold_worst_ps 3.7
    FAIL: setup slack -372.6 ps at global route is below -40 ps

The worst paths run from ``act_valid`` (450 ps input budget) to the enables
of the activation slice's 256 data flops. On this pin order the activation
pins lie at y 144.7 to 181.5 um, while the fork spans y 10.3 to 148.8 um.
The stage stops at its floor before detailed routing. Each of the three
worst groups on the new combine (the result slice's head select, the
read-back slice's enables and the activation slice's enables) is one signal
that fans out to a 256-bit slice within a cycle. Which group binds depends
on where the placer puts that slice.

A further trial, outside the committed flow, widened the column
(utilization 0.32, die 920.646 um) on the committed pin order and took the
tree builder's rules off at the end of the tree stage. Its placement missed
setup by 267.5 ps (act_valid to the activation slice) and its tree stage's
repair started from -528.5 ps, so it was stopped there.

scan_en at the top
------------------

Timed on the committed tree stage database with placement parasitics at SS
and the shift constraints, the top's SE net reaches the farthest tile pin
(tile 7) at 4,393.4 ps, of which 1,036.4 ps is the reference register's
clock latency and 1,500 ps the input delay: 1,857 ps of net through 26
buffers, within the 6.97 ns that the tile's own constraints allow. Hold
from scan_en has +894.4 ps. The same run showed the paths from scan_en to
the cfg_clk scan flops under the 1 ns clk to cfg_clk crossing bound, which
the 1.5 ns input delay alone exceeds (-2,273.4 ps). The shift constraints
now bound those paths by one shift period, since the tester drives both
clocks in phase in shift mode (commit afc6c37): +6,726.6 ps on the same
database. Early runs on the synthesized netlist (9 exceptions, the new
bound left out for want of cfg_clk SE pins) and on the committed placement
(10 exceptions) pass their constraint, exception and SDC checks.

Mutants
-------

The top's mutants check was run again (``-j 3``, 1,295 s): 27 of 30 and 18
of 20 caught, the same five survivors as in runs/22. Each was simulated in
lock step beside the unmutated RTL over the 12 bench runs and 41 further
runs (random cases 3 to 14, the reset, stall, back-pressure, padding and
drop runs at more seeds), comparing every output on every cycle: no output
differed in any of the 265 runs, although each mutant's logic was reached
(4,705 early loads for mutant 3, 627 extra writes for mutant 91, 177,687
cycles of a different search result for mutant 8). An induction proof
(ABC pdr) shows mutant 8 unobservable for every input sequence after reset,
and mutant 108 for every reset pulse of two cycles or more, the
specification asking for four; with one-cycle pulses allowed it finds a
difference at frame 17, and the unmutated RTL fails the bench on that
stimulus too. The proofs of mutants 3 and 91 did not finish in 10 minutes.
No bench change catches any of the five, so none was made, and the
``mutant_survivors`` row in ``signoff/pending`` gives each one's reason.

Not run
-------

The tile's clock leaf split (no leaf near the limit), the top's detailed
route, repair stage, finish and sign-off run, flat timing and the top's
scan_en timing on a layout.
