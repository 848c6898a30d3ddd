Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 01 first synthesis
     - 6d36e57
     - tile, top
     - synthesis
     -
     -
     -
     -
     -
     - 4,289 (tile), 5,773 (top)
   * - 02 tile, first placement
     - 6d36e57
     - tile
     - placement
     - -1,554
     - -2,833,644
     -
     -
     -
     -
   * - 02 tile, final placement
     - eba41a6
     - tile
     - placement
     - 0 (+67.4)
     - 0
     - +25.7 at SS
     - not run
     - not run
     - 4,838
   * - 03 top, placement
     - 9486a4d
     - top
     - placement (own check fails)
     - -41.3
     - -86.4
     - +20.4 at SS
     - not run
     - not run
     - 6,434
   * - 04 bench, mutants, coverage
     - 2b640ff
     - tile, top
     - RTL
     -
     -
     -
     -
     -
     -

   * - 06 scan chains and tile tree
     - 809445f
     - tile
     - clock tree
     - 0 (+32.6)
     - 0
     - +3.8 at FF
     -
     -
     - 5,135
   * - 07 tile route and sign-off
     - 04af70d
     - tile
     - GDS, whole sign-off run
     - -1.0 (extracted)
     - -1.0
     - 0.0 at FF
     - 0
     - 0 router violations; deck clean outside stock rules
     - 5,147
   * - 08 top trunk and global route
     - 04af70d
     - top
     - global route
     - -22.1
     - -42.6
     - +5.1 at FF
     - 0
     - not run
     - 141,013 with the tiles
   * - 09 reset copies, tracks, top route
     - a0c289b
     - top
     - detailed route, two passes
     - -34.0 (global route)
     - -1,499
     - +4.6 at FF
     - 0
     - 6,268 router violations after two passes
     - 140,897 with the tiles
   * - 10 RTL freeze
     - f0e2df0
     - tile, top
     - RTL
     -
     -
     -
     -
     -
     -
   * - 11 top sign-off run
     - e85f8e7
     - top
     - GDS of runs/09, whole sign-off run
     - -62.7 (extracted)
     - -4,579
     - -5.1 at FF
     - 0
     - 21 deck rules outside the stock set, 355 shorts
     - 7,515 without the tiles
   * - 11 tile at 95.31 um
     - 5ecf611
     - tile
     - GDS without the repair stage, whole sign-off run
     - +8.0 (extracted)
     - 0
     - -5.1 at FF
     - 0
     - 0 router violations; deck clean outside stock rules
     - 5,071
   * - 11 trial top, wider column
     - 5ecf611 onwards
     - top
     - clock tree (trial)
     - see runs/11
     -
     -
     -
     - not run
     - 7,074 placed
   * - 12 tile placed at 0.62
     - e7ad91e
     - tile
     - GDS without the repair stage, whole sign-off run
     - +18.0 (extracted)
     - 0
     - -8.3 at FF
     - 0
     - 0 router violations; deck clean outside stock rules
     - 5,074
   * - 12 trial tops a to f
     - c9a4079, 582ea11
     - top
     - clock tree; global route of trial e
     - +7.1 after the tree (f); -20.3 at global route (e)
     -
     - +3.7 after the tree (f)
     - 0 (e)
     - not run
     - see runs/12
   * - 13 top through make, tile views of runs/12
     - a72d4d8, b25b8c7
     - top
     - detailed route, pass 0
     - +7.2 at global route
     - 0
     - +5.5 at global route
     - 0
     - 22,463 router violations after pass 0, 96% in the column
     - 152,872 at global route
   * - 13 tile repair stage, 2 ps hold margin
     - 60445f5
     - tile
     - GDS after the repair stage, whole sign-off run
     - +19.1 (extracted)
     - 0
     - +1.2 at FF
     - 0
     - 0 router violations; deck clean outside stock rules
     - 5,086
   * - 14 top column at 0.36, adjusted global route
     - 003ee46
     - top
     - detailed route, pass 0; repair stage stopped on DRT-1231
     - +10.1 at global route
     - 0
     - +5.0 at global route
     - 0
     - 13,696 router violations after pass 0, 94% in the column
     - 152,931 at global route
   * - 14 tile clock pin round
     - 3dea783
     - tile
     - second repair round, not converged, taken out
     -
     -
     -
     -
     - 3 router violations held over 10 passes; 5,840 in the second try
     -
   * - 15 tile clock leaf copies and hold round
     - 29cebcc
     - tile
     - signoff run: SIGNOFF PASS
     - 0 (+19.0)
     - 0
     - +1.1 at FF
     - 0
     - 0 router violations
     - 5,086
   * - 15 top repair stage, uncapped route
     - 9e777e4
     - top
     - repair stage, pass 1 of its route, stopped
     -
     -
     -
     - 0
     - 17,269 router violations after the repair route's pass 0
     -
   * - 16 top on the signed-off tile
     - f857af5
     - top
     - signoff run: FAIL on stale pending rows, open on routing, drc, lvs, clocks, electrical
     - 0 (+10.3)
     - 0
     - +3.4 at FF
     - 0
     - 17,437 router violations after the repair route's pass 0; 10,008 in sign-off's check
     - 7,456
   * - 17 top grid over the tiles and reset copy tree (7 threads)
     - 20cd6ac
     - top
     - route, pass 0; finish on it without the repair stage
     - 0 (+5.4)
     - 0
     - -23.1 at FF, before the repair stage
     - 0
     - 14,139 router violations after pass 0
     -
   * - 17 clean rebuild, tile
     - 3ab6059
     - tile
     - repair stage, under way
     - 0 (+12.0 at global route)
     - 0
     - +3.6 at global route
     - 0
     - 0 after the route stage
     - 5,109 at global route
   * - 18 trunk on M5-M7, probe (7 threads)
     - 8db823b
     - top
     - route, pass 0, from the tree stage of run 17
     - 0 (+10.3 at global route)
     - 0
     - +5.4 at global route
     - 0
     - 13,833 router violations after pass 0
     -
   * - 19 clean rebuild, tile (new machine)
     - 81b1965
     - tile
     - sign-off, SIGNOFF PASS
     - 0 (+19.0)
     - 0
     - +1.1 at FF
     - 0
     - 0
     - 5,086.5
   * - 19 top route without a pass cap, trial (7 threads)
     - 2fe8f33
     - top
     - route, pass 8 (stopped in pass 9)
     - 0 (+10.4 at global route)
     - 0
     - +5.1 at global route
     - 0
     - 490 router violations after pass 8
     -
   * - 19 top on the rebuilt tile, route capped at pass 0 (12 threads)
     - 8337d93
     - top
     - route, pass 0
     - 0 (+10.2 at global route)
     - 0
     - +5.1 at global route
     - 0
     - 13,125 router violations after pass 0
     -
   * - 20 trial top, tree stage of 8bcca9c (7 threads)
     - 8bcca9c
     - top
     - route, pass 0 (stopped in pass 1)
     - 0 (+3.1 at global route)
     - 0
     - +5.1 at global route
     - 0
     - 13,018 router violations after pass 0
     -
   * - 20 tile with SLVT clock gates
     - d87ea31
     - tile
     - route converged (folder lost in the repair stage)
     -
     -
     -
     - 0
     - 0 router violations
     -
   * - 21 tile with SLVT clock gates, rebuilt
     - aa0cafb
     - tile
     - clock leaf split (stopped in its route)
     - 0 (+2.8 on the extracted route, before repair)
     - 0
     - +1.2 on the extracted route, before repair
     - 0
     - 0 router violations after the repair stage
     - 5,144.0 at global route
   * - 21 trial top on the new trunk (6 threads)
     - aa0cafb
     - top
     - route, pass 1 (stopped in pass 2)
     - 0 (+10.2 at global route)
     - 0
     - +5.2 at global route
     - 0
     - 1,707 router violations after pass 1
     -
   * - 22 tile rebuilt from an empty folder
     - f84a552
     - tile
     - repair stage (stopped by its route check)
     - -7.9 on the extracted route, before repair
     - 0 at global route
     - +0.3 on the extracted route, before repair
     - 0
     - 396 router violations after the repair stage
     - 5,129.3 after the tree
   * - 22 top synthesis, four pending entries
     - d2ae9f8
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 49,569 cells
   * - 23 tile repair stage, tree rules off
     - 6b6a4e6
     - tile
     - repair stage
     - -7.9 on the extracted route, before repair
     - 0 at global route
     - +0.3 on the extracted route, before repair
     - 0
     - 0 router violations after the repair stage (10.9 minutes)
     -
   * - 23 tile finish and sign-off
     - 8b9d0ab
     - tile
     - GDS, SIGNOFF PASS
     - 0 (+10.5)
     - 0
     - +2.3
     - 0
     - 0
     - 5,110.8
   * - 23 top, pins as before, new combine
     - d3c5744
     - top
     - global route (stopped on GRT-0228)
     - 0 (+2.9 after the tree)
     - 0
     - +2.0 after the tree
     - 1,067 on a probe with the tree rules off
     -
     - 7,870.2 at placement
   * - 23 top, read-back ports north, ABC buffers removed
     - 41664f1
     - top
     - placement
     - -102.5
     - -46,309.6
     -
     - 0 on a probe of the placement
     -
     - 7,631.8
   * - 23 top, the same, tree stage and global route
     - 41664f1
     - top
     - global route (stopped on GRT-0228)
     - -115.9 after the tree
     - -61,348.7 after the tree
     - +2.7 after the tree
     - overflow, not counted
     -
     -
   * - 23 top, tree root rules off after the tree
     - 54ce2ad
     - top
     - global route (stopped at its setup floor)
     - -372.6
     - -59,464.6
     - +3.7
     - 0
     -
     - 153,838.8 with the tiles
   * - 24 tile, rebuilt on a new machine
     - 52495c5
     - tile
     - sign-off (SIGNOFF PASS)
     - +17.8
     - 0
     - +3.0
     - 0
     - passed (sign-off)
     - 5,110.4
   * - 24 top, new RTL, tile views from the tile's tree stage
     - 62fbdb6
     - top
     - global route (stopped at its setup floor)
     - -121.1
     - -121.1
     - +5.3
     - 0
     -
     -
   * - 24 top, the same, scan ports beside the centre channel
     - 172d7b9
     - top
     - global route (stopped at its setup floor)
     - -39.4
     - -133.1
     - +5.0
     - 0
     -
     -
   * - 24 top, signed-off tile, registers held 1.62 um apart
     - bc42b71
     - top
     - global route (GRT-0116)
     - +4.8 after the tree
     - 0 after the tree
     - -21.4 after the tree
     - 386
     -
     - 7,343.2 at placement
   * - 24 top, signed-off tile, registers held 4.86 um apart
     - b198d2e
     - top
     - global route (stopped at its setup floor)
     - -136.1
     - -170.8
     - +4.0
     - 0
     -
     - 153,776.5 with the tiles
   * - 24 top, signed-off tile, repair round after the timing repair
     - 299e8ff
     - top
     - detailed route (started)
     - -9.8 at global route
     - -10.2 at global route
     - +4.0 at global route
     - 0
     -
     - 153,778.9 with the tiles
   * - 25 top, eight pending entries
     - f536e40
     - top
     - placement
     - -44.5
     - -1,205.7
     -
     -
     -
     - 8,066.7 without the tiles
   * - 25 top, products rounded ahead of the write select
     - 1451161
     - top
     - global route (stopped at its setup floor)
     - -93.5
     - -127.1
     - +5.2
     - 0
     -
     - 154,290.4 with the tiles
   * - 25 top, resistance-aware global route
     - 3e9d44e
     - top
     - detailed route (started)
     - +10.5 at global route
     - 0 at global route
     - +5.1 at global route
     - 0
     -
     - 154,245.8 with the tiles
   * - 26 tile, rebuilt from synthesis
     - 43a59b3
     - tile
     - sign-off (PASS)
     - +10.5
     - 0
     - +2.3
     - 0
     -
     -
   * - 26 top, in-order result queue
     - a0b4321
     - top
     - global route (design repair stopped, GRT-0183)
     - +2.8 after the tree stage
     - 0 after the tree stage
     - +4.2 after the tree stage
     - 0
     -
     - 8,065.6 without the tiles (placement)

Timing is at SS with 5% derates, 30 ps setup and 8 ps hold uncertainty and
ideal clocks up to run 05, and propagated clocks from run 06 on. Hold at FF
was not run before run 05.
