Top sign-off run and the tile at the declared outline
=====================================================

This pass ran the top's first whole sign-off, on the layouts of runs/09, and
rebuilt the tile at the size declared with the RTL freeze. It also ran the
project's flat checks on that pair of layouts, and tried the wider column and
three clock tree changes on a trial top. Commits 5ecf611 onwards.

Top sign-off run
----------------

``signoff run signoff/sapphirine_moe.toml -j 6 --record`` ran on the top
finished without its repair stage (runs/09) and the tile of runs/07. It took
10,026 s, most of it in the deck, which ran on 340 of the die's 1,700
windows. The verdict::

  SIGNOFF FAIL sapphirine_moe (not signed off): 17 passed; failed: rtl,
  structure, crossings, grid, ir, drc, lvs, slack, clocks, electrical,
  levels; open: routing

Bench (16 of 16 items), coverage, mutants, gate simulation, equivalence with the
synthesized netlist, placement, macros, power (299.9 mW), corners,
parasitics, sdc, constrained and exceptions passed. Each miss has a row in
``signoff/pending``. The causes:

- **rtl.** 4,014 of 6,654 registers could not be paired with the RTL. Yosys'
  FSM pass had recoded the sequencer's 3-bit state into 6 one-hot bits and
  some counters and pointers with it, so their names and widths differ from
  the RTL's (``u_sequencer.state[5:0]`` against ``state[2:0]``), and every
  register that reads them fails the proof. The top is now synthesized with
  ``-nofsm``, which gives back the 3-bit state at the same size (44,421
  against 44,533 cells). Not yet judged by the check.
- **structure, crossings.** The configuration listed no crossing and not the
  15 reserved write data bits. Both are listed now, and ``signoff run --only
  crossings,structure`` passes (5 of 5 and 7 of 7).
- **grid, ir.** 14 trunk buffers stood upside down in their rows, so their
  rails met the opposite supply. The trunk script set each buffer's location
  and then its orientation, and ``setOrient`` moves the origin by a row (see
  the tile below), so a buffer turned MX landed one row lower. Fixed cells
  now take their row's orientation with the location set after it.
- **clocks, electrical.** The column reset copies' branch root was left
  PLACED, and the tree builder moved it 450 um east (slew 815.6 ps at its
  input, 121.3 ps at TT on the copies' clock pins). The root is FIRM now.
- **routing, drc, lvs shorts.** The router's violations in the west column
  (runs/09): 21 deck rules outside the stock set, 355 shorts.
- **lvs wells.** 2,672 n-wells are reported without a tap, each at the
  middle of a tile row (tile-local x 45.63 um, the centre of the 90.18 um
  core), that is every row of all 16 tiles. The tile's own run on the same
  GDS reports none. We take this to be the check at the top not counting the
  taps inside a macro's GDS, and list it as a ``tool:`` row.
- **slack.** Setup -62.7 ps (a pending-entry clock gate's enable), hold
  -5.1 ps at FF (act_data inputs); the repair stage was not run.
- **levels.** The tile's run says FAIL.

Flat checks on the same pair
----------------------------

``make physical-checks`` and ``make reset-x-sim`` ran with the tile's files
of runs/07 (copied aside before the tile was rebuilt). The top's scan shift
simulation could not run: the tile's chain file had already been rewritten by
the new tile.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - tile 19.6%, top 20.2%, pass
   * - hold buffers
     - tile 1.75%, top 2.27% of cell area, pass
   * - channels
     - 26 channels, widest 7.56 um, pass
   * - utilization
     - tile 63.3%, fail
   * - chain and drain wires
     - 1,204 of 6,958 nets with a jog, fail
   * - clock tree, SS
     - tile flops 634.9 to 687.4 ps, top flops 637.2 to 829.7 ps; insertion
       829.7 ps, skew 194.8 ps, fail
   * - flat timing, SS
     - tile to tile setup +210.5 ps, hold +208.7 ps; whole design setup
       -62.7 ps, hold -13.0 ps
   * - flat timing, FF
     - tile to tile hold +63.1 ps; whole design hold -29.0 ps
   * - clock-path slew
     - not applicable, no SDC limits clock-path slew
   * - IR split
     - fail, no IR figure at either level
   * - reset X
     - pass on the tile RTL, the tile netlist and the top netlist

The jogs are in the channel. The router leaves the pin's M6 track for the
track two pitches away, through two M5 stubs, on about 82 of the 497 nets of each
channel, though nothing else lies on the straight track there. The cause is
not yet found.

Tile at the declared outline
----------------------------

The floorplan now sizes the core for the scan netlist grown by 9.16%, the
growth from scan netlist to routed cells in runs/07, at 58%. That gives the
94.23 um core and 95.31 um tile of runs/10. Everything else was unchanged,
including the global placement density of 0.70.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/07 (90.18 um core)
     - this run (94.23 um core)
   * - placed utilization
     - not recorded
     - 54.5%
   * - setup, hold at global route
     - +10.6 ps, +3.1 ps (runs/06)
     - +17.1 ps, +4.3 ps
   * - global route use of M2 / M3 / M4
     - 53.8 / 63.9 / 58.1%
     - 49.9 / 57.4 / 53.7%
   * - violations after passes 0 to 3
     - 12,232 / 1,585 / 1,226 / 205
     - 11,100 / 1,539 / 1,013 / 48
   * - passes to a clean route, minutes
     - 9, 184
     - 8, 170

The larger core barely changed the router's work. A first pass run again
alone from the global route, with its report kept, left 11,105 markers:
3,704 rechecks, 3,003 Lef58EolKeepOut, 1,790 spacing and 1,526 shorts, 44%
of them on M2. By x they peak at 10 to 30 um and 70 to 80 um, which are the
accumulator columns. In 5 um bins after the
tree, most of the core sits at 55 to 80%, but the accumulator columns reach
86 to 94%. A placement at a density of 0.62 (from the same power grid, not
taken further) left no bin over 75%, and the flow now places at 0.62.

The route was finished into a GDS without the repair stage
(``STAGE_FINISH_DB=6_route.odb``) while that stage ran, and ``signoff run
signoff/moe_tile.toml -j 5 --record`` judged it in 1,678 s::

  SIGNOFF FAIL moe_tile (not signed off): 20 passed; failed: slack;
  open: grid, routing, ir, lvs, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - runs/07
     - this run, without the repair stage
   * - routed utilization (``make phys-utilization``)
     - 63.3%
     - 57.5%
   * - setup at SS
     - -1.0 ps
     - +8.0 ps
   * - hold at FF
     - 0.0 ps
     - -5.1 ps, 57 endpoints (tile inputs into the chain's skid register)
   * - slew over the 320 ps limit
     - 38 pins at SS, worst 348.8 ps
     - 10 pins at FF, worst 326.4 ps
   * - insertion at SS (min, mean, max)
     - 241.9, 282.1, 324.9 ps
     - 228.8, 271.8, 313.8 ps
   * - power
     - 17.47 mW
     - 17.18 mW

The clock root buffer is upside down again, in the first row (y 0.54 um)
turned MX for the second. The tree script set its location in the second row
(y 0.81 um) and then its orientation, and OpenDB's ``setOrient`` moves the
origin: a cell at y 0.81 um turned MX lands at y 0.54 um. The same happened to
the top's trunk buffers, and to every cell that the repair stage turned. The
scripts now set the orientation first, or the location again after it. The
row check (``turn_to_rows`` in ``flow/common.tcl``) runs in the repair stage
and after each tree. On this tile's database it turns the root buffer to R0
and leaves it at y 0.54 um. The tree stage, run again on the same placement
with the fix, puts the root buffer at y 0.81 um turned MX in its MX row, and
the row check then finds nothing to turn.

The repair stage then ran on the route (8 threads). It changed 228 cells and
routed 2,006 nets again (the neighbourhood is now 0.5 um instead of 2 um),
and its route went from 5,843 violations after the first pass to 1,958 at
90% of the second, 40 minutes a pass. It was stopped there once the
``setOrient`` fault was found, since it had turned the root buffer with the
old code, which moves it a row.

Trial top on the wider column
-----------------------------

A trial top was built from the same synthesized netlist with views of the
new tile's clock tree database (no route), the column sized at 0.42 and
placed at 0.60. The die is 888.678 x 205.2 um (182,357 um2), the column
73.278 um wide.

.. list-table::
   :header-rows: 1

   * - 10 um bins in the column
     - runs/09 (0.50, placed at 0.70)
     - trial (0.42, placed at 0.60)
   * - highest bin after placement
     - 0.80
     - 0.74
   * - highest bin after the tree
     - 0.97
     - 0.88

The trial's tree stage first showed setup -114.7 ps on 1,838 endpoints,
all from input ports. The SDC's port budgets count from a reference register
that it takes at the mean clock arrival when it is read. Read before the
delay matching, it took a column reset copy, which the matching then moved
to 867.7 ps while the column's flops were matched to 747.0 ps. Read again
after matching, setup came to +0.7 ps.

Hold then missed by 58.5 ps on 1,601 endpoints, and repair stopped at its 8%
buffer cap. The misses are shift paths from plain flops into flops behind
clock gates: the fork's data gate put its 256 flops 128 ps after their
neighbours at FF. Two changes followed:

- The clock gates hang from a branch root of their own on the entry net,
  beside the column's and the reset copies' roots, and each root gets its own
  delay buffers (137 gates, 4,155 flops behind them).
- The gate branch is matched by its latest gate, and every other gate gets
  delay buffers in front of its clock pin for its own shortfall.

The gate branch did not pay. The four trials up to this point gave:

.. list-table::
   :header-rows: 1

   * - trial
     - setup after repair (ps)
     - hold endpoints before repair
     - hold buffers
     - hold after repair (ps)
   * - gates on the column's tree, SDC read before matching
     - -114.7
     - 557
     - 2,000
     - +3.3
   * - the same, SDC read again after matching, same session
     - +0.7
     - 1,601
     - 4,588 (8% cap)
     - -58.5
   * - gate branch and gate delays, SDC read twice
     - +4.1
     - 1,939
     - 4,645 (8% cap)
     - -42.0
   * - gate branch and gate delays, SDC read in a new session
     - -0.2
     - 1,968
     - 4,644 (8% cap)
     - -42.0

Read a second time in one session, the SDC worsened hold at the ports by
31 ns in total (-2.1 against -33.4 ns on one database), which is why repair
now runs in a session of its own. In that fresh session the reference
register is a column flop at 749.3 ps, as intended. The gate delays matched
each gate's mean to within 10 to 20 ps at SS, but they are chains of
buffers, whose delay falls more from SS to FF than that of the column tree's
long leaf wires: at FF the fork's gated flops came to 428 ps against 534 ps
at a plain flop beside them, and hold got worse. The gate branch and the gate
delays were taken out again. The column's flops, gated ones included, are
matched as one group as before, and only the reset copies keep a branch and a
delay chain of their own.

The last trial ran the scripts as committed (the column's flops matched as
one group, the reset copies on their own chain, repair in a session of its
own): setup -3.3 ps, and hold still -54.9 ps after repair stopped at the 8%
cap (1,664 endpoints before repair, 4,587 buffers). So the good hold of the
first trial came from its late port reference, which made every input
arrive late. The misses that remain end at the 256 flops behind the fork's
data gate, which see the clock about 130 ps after their neighbours at FF: scan
hops from neighbouring flops, and the queue entries' data into
``u_fork.chain_data``. Their gate needs an earlier clock (a tap on the column
root's delay chain, for example), and the chain stitching should cross
between a late branch and an early one as few times as it can. Neither is
done yet.

Not run
-------

- The top was not routed again: the trial stopped after the tree stage, and
  its trunk buffers were placed by the scripts before the ``setOrient`` fix.
- The tile has no repair stage output and no sign-off run on one, and the top
  was not rebuilt on the new tile.
- The top's scan shift simulation and the IR split (no matching pair of final
  layouts, no IR figure at either level).
- The mutant check was not run again after the bench change below; CI runs
  it.
- ``make signoff`` from a clean checkout.

Mutant survivors
----------------

The six survivors of the top's mutant run were worked through against the
RTL, each also as a mutated copy running beside the real unit through every
bench run:

- ``incoming_valid_next`` stuck at 1 in tile 0's weight store drops
  ``wgt_ready`` with 16 rows stored and none released, a state that a steady
  bank never reaches. The workload test now pauses each bank after its first
  two blocks and requires ``wgt_ready`` high until a tile has taken 2 ROWS + 1
  rows. With the mutation the bench fails (``tile 0 lowered wgt_ready with 16
  rows stored and no block released``); without it the expert and window
  figures are unchanged.
- The inverted clock of tile 5's west accumulator gate, the request queue's
  ``tail`` loaded every cycle in tile 8, ``occupied[1]`` stuck at 0 in the
  sequencer's search, and ``sum_last`` stuck at 0 in tile 10 are equivalent at
  the top's ports: the copies never differed at their outputs, although the
  mutated logic was exercised (up to 3,024 accumulator writes, 634 to 16,975
  differing search cycles per run).
- ``rst_n`` stuck at 1 in the read-back slice differs only after a one-cycle
  reset pulse, shorter than the specified four cycles, and the real design
  also fails that stimulus.
