sapphirine-moe specification
============================

sapphirine-moe is the mixture-of-experts FFN partition of the serving
accelerator, one per compute cluster. For each window of up to 32 tokens it
routes every token to its two best experts out of 16, streams the tokens'
INT8 activations past 16 compute tiles that hold ternary weights, and writes
the gated sum of the two expert outputs to the output buffer. The weight
banks sit above and below the partition, and the activation and output
buffers sit to the west.

The block is built in ASAP7 at 1.0 GHz as two levels. There are no macros,
and all storage is flip-flops.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - planned cells
   * - tile
     - ``moe_tile``
     - 16, hardened once
     - 24,000
   * - top
     - ``sapphirine_moe``
     - 1
     - 17,000 planned, about 20,000 expected (estimate)

The ports, registers, handshakes and reset behaviour seen from outside are
given in the Interface specification, and they are not repeated here.

Design
------

Data flow
~~~~~~~~~

A window passes through seven units.

- **Router** (top). It takes one token per score beat (16 scores in UQ0.8),
  keeps the two highest with ties going to the lower expert index, and
  appends (slot, gate, kind) to the two experts' queues. A queue has 8
  entries, and an assignment to a full queue is dropped and counted. The kind
  (``first``, ``second`` or ``only``) is fixed at routing.
- **Sequencer** (top). After the window's last token it runs the non-empty
  experts in ascending order. For each expert it loops over pass ``p``, chunk
  ``c`` and queue entry ``q`` and requests activation (slot, c). Each returned
  beat is tagged from a tag FIFO with (q, first, last, block end, expert,
  pass) and forked to both chains.
- **Chains**. Tiles 0 to 7 form the north chain and tiles 8 to 15 the south
  chain. Each tile has one two-entry register slice on the chain, so data and
  ready both cross each channel flop to flop.
- **Tile**. Each tile computes ``ROWS`` output rows of the current expert
  for the beat's token and accumulates them per queue entry.
- **Drain**. Each tile also has one two-entry slice on the drain, which
  flows west. It forwards its eastern neighbour's beats and inserts its own
  results. One drain beat is one tile's ``ROWS`` results for one entry, and
  it becomes one result word.
- **Combine** (top). It merges the two drains, looks up slot, gate and kind
  for the beat's entry, and multiplies ``ROWS`` INT24 lanes by the gate
  (eight 24 x 8 multipliers). ``first`` writes the unrounded INT32 product.
  ``second`` reads that partial back, adds, rounds half to even by 8 bits and
  saturates to INT24. ``only`` rounds and saturates the product alone.
  Slots that kept no expert get zero words at the window's end, and the last
  write carries ``res_last``.
- **Register block** (cfg_clk). It holds one configuration register with
  in_dim, out_dim and window size together, so a window never runs with half
  of an update, and the drop count and status.

The tile
~~~~~~~~

The tile holds a weight store of two blocks, each ``ROWS`` rows of 32 trits.
The current block serves the queue's tokens while the next one streams in on
the tile's own weight port. A block is released by the beat that carries
``block_end``.

A beat is processed in the cycle it leaves the tile's chain slice. This needs
the next tile to be ready, the beat's weight block to be present and, for a
``last`` beat, result entry ``q`` to be free. A stall therefore holds
everything upstream and nothing is lost. The tile pipeline is:

1. ``ROWS`` add/subtract trees select each of the 32 INT8 values by its trit
   and reduce them to a carry-save pair, which is registered.
2. A 14-bit carry-propagate add has its own stage, because the whole tree in
   one stage misses 1 ns at SS without SLVT.
3. The accumulate stage is a single-cycle read-add-write of 8 entries x
   ``ROWS`` x INT24 behind an 8-way entry select. A ``first`` beat writes the
   sum instead of adding it.
4. On a ``last`` beat the total goes to the result buffer (8 x ``ROWS`` x
   INT24), which frees the accumulator entry for the next pass at once.

The busy bit of result entry ``q`` is set when the ``last`` beat leaves the
slice, not when its total is written. It is cleared when the drain takes the
result. Setting it early closes the window in which the next pass could see
the entry free while the previous total is still in the pipeline.

Expert changes
~~~~~~~~~~~~~~

Each tile turns an expert command (expert, chunk count, pass count) into a
request to its bank. The window's first two commands travel as command beats
ahead of any data. Later, the command for expert e+2 rides in the tag of
expert e+1's first data beat, so it costs no chain cycle. The tile keeps a
two-entry request queue, so a command never waits on the bank, and the
weight store prefetches across the expert boundary.

Throughput
~~~~~~~~~~

At full queues one chain beat is used per cycle. For a 2048 x 2048 expert
projection with 8 tokens at ``ROWS = 8``::

    chunks  C = 2048 / 32        = 64
    passes  P = 2048 / (16 x 8)  = 16
    beats     = C x P x n = 64 x 16 x 8 = 8,192 cycles

The weight stream carries one 32-trit row per beat, so a block of 8 rows
arrives in the 8 cycles in which the 8 tokens use it. Both the chain and the
weight stream are then fully used, and any bubble shows in the figure. With
``n`` tokens below ``ROWS`` the expert is bound by the weight stream, at
``max(n, ROWS)`` cycles per chunk.

The drain is lightly loaded in normal operation. Per chain a pass gives 8
tiles x 8 entries = 64 drain beats in 512 cycles (12.5% of the drain). Both
chains share the one result port, which takes one word per cycle. A pass
gives ``16 n`` words in ``C x n`` cycles, so the block becomes bound by the
result port when ``C < 16`` (in_dim below 512). The busy bits then stall the
chain, and the smallest case (in_dim 32, one token) is the drain
back-pressure test.

A ``second`` word waits in an eight-entry result queue for its partial to
come back, for about 4 cycles plus the read-back latency L. Its read goes
out while partials of other addresses are still being written, and waits
only for a partial of its own address that has not yet been accepted on
``res``. Every product that arrives while a second word waits queues behind
it, first words too, and a product goes straight to the port only while the
queue is empty. The port therefore writes in product order at a fixed lag,
and a turn of the product stream from ``first`` to ``second`` words costs
no port cycle. This matters at in_dim 512, where the port is fully used and
can't make up a cycle that it loses.

Each entry is held for about ``4 + L`` cycles, so the queue passes
``8 / (4 + L)`` words per cycle against the ``16 / C`` that a pass gives.
Every expert therefore keeps ``C x P x n``, whatever the kind of its words
and the number of passes, while ``L <= C / 2 - 4``. The Interface
specification, section "Read-back", gives this bound for each in_dim.

Between windows the block idles while the last pass drains (128 words
through the combine), the next window's scores are routed and the first
weight blocks fill. We estimate about 160 cycles per window. The workload
prints it as ``FIGURE window_cycles``, and the turnaround limits at the ports
are in the Interface specification, section "Operation of a window".

Number ranges
~~~~~~~~~~~~~

A trit times an INT8 value lies in -128 .. +128, and +128 is reachable
(-1 times -128). The widths follow from that bound.

- Tree sum, one row of one beat: ``|s| <= 32 x 128 = 4,096 = 2^12``. The
  value +4,096 needs 14 bits in two's complement, so the tree sum is 14
  bits.
- Accumulator, one row over all chunks: ``|y| <= 64 x 32 x 128 = 2^18``.
  This needs 20 bits, so INT24 accumulation is exact at the largest
  dimensions.
- Partial: ``|g y| <= 255 x 2^18 < 2^26``, which fits the INT32 lane.
- Final: ``|g1 y1 + g2 y2| <= 510 x 2^18 < 2^27``. After the division by
  256 the magnitude is below ``2^19``, well inside the INT24 range of
  ``-2^23 .. 2^23 - 1``.

The INT24 saturation in the combine therefore cannot be reached from legal
inputs. It stays in the RTL because the function specifies it, and its
coverage exclusion cites this derivation.

Latency
~~~~~~~

An activation beat accepted at the ``act`` port passes the input register,
the fork register and then one slice per tile. It is in the slice of tile 7
and tile 15 ten cycles after acceptance (1 + 1 + 8), against the 11 cycles
allowed.

Rows per tile
~~~~~~~~~~~~~

``ROWS`` moves the size most. It is planned at 8, and 6 and 7 are accepted
with throughput in proportion. The RTL must be correct for all three. A pass
covers ``16 ROWS`` rows, the last pass of an out_dim that it does not divide
is partial, and ``res_strb`` masks the lanes beyond out_dim. Every width that
depends on ``ROWS`` is derived from it in ``moe_pkg``.

.. list-table::
   :header-rows: 1

   * - quantity
     - formula
     - ROWS 8
     - ROWS 7
     - ROWS 6
   * - passes at out_dim 2048 (Pmax)
     - ceil(2048 / (16 ROWS))
     - 16
     - 19
     - 22
   * - pass index bits (PW)
     - clog2(Pmax)
     - 4
     - 5
     - 5
   * - result address bits (AW)
     - clog2(32 x 16 x Pmax)
     - 13
     - 14
     - 14
   * - activation tag bits
     - 22 + 2 PW
     - 30
     - 32
     - 32
   * - drain tag bits
     - 11 + PW
     - 15
     - 16
     - 16
   * - drain data bits
     - 24 ROWS
     - 192
     - 168
     - 144
   * - result words per token at out_dim 2048
     - ceil(2048 / ROWS)
     - 256
     - 293
     - 342
   * - cycles per 2048 x 2048 expert, 8 tokens
     - 64 x Pmax x 8
     - 8,192
     - 9,728
     - 11,264
   * - throughput against ROWS 8
     -
     - 1.00
     - 0.84
     - 0.73

Note that the locked goal for ``FIGURE expert_cycles`` is 8,192, which only
``ROWS = 8`` meets. The tile's locked cell ceiling is 48,000, so we keep
``ROWS = 8`` even if the first synthesis lands above the planned 24,000
cells. The builds at 6 and 7 are kept correct and are compared with the
model (``make sim-rows``), but they are not signed off.

Storage
-------

All storage is flip-flops, clock-gated by bank through ``moe_clock_gate``
(an ASAP7 ``ICGx2`` or stronger, with its test enable from ``scan_en``).
Synchronizers sit behind ``moe_sync``. Bits below are for ``ROWS = 8``.

.. list-table::
   :header-rows: 1

   * - store
     - level
     - bits
     - formula
   * - weight store, current and loading block
     - tile
     - 1,024
     - 2 x ROWS x 32 x 2
   * - accumulators
     - tile
     - 1,536
     - 8 x ROWS x 24
   * - result buffer
     - tile
     - 1,536
     - 8 x ROWS x 24
   * - chain slice
     - tile
     - 572
     - 2 x (256 + 30)
   * - drain slice
     - tile
     - 414
     - 2 x (192 + 15)
   * - carry-save and sum registers
     - tile
     - 336
     - ROWS x (2 x 14 + 14)
   * - weight request queue
     - tile
     - 28
     - 2 x (4 + 6 + PW)
   * - result busy bits
     - tile
     - 8
     - 8
   * - expert queues
     - top
     - 1,920
     - 16 x 8 x (5 + 8 + 2)
   * - west edge registers
     - top
     - about 1,020
     - one per west port bit, clocks and test aside

The tile stores come to 5,454 bits, so with control and pipeline tags we
expect about 5,700 flops per tile. That is near a quarter of the tile's
cells and over two fifths of its area.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - shift period
     - logic
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - router, sequencer, combine, all tiles
   * - ``cfg_clk``
     - 4.0 ns, asynchronous to clk
     - 10 ns
     - register block

The modes are ``func`` and ``shift``. Full scan uses mux-D scan flops
(``SDFH*``, with inverting chains), and capture is timed by ``func``. Each
tile has 4 chains. At the top, chains 0 to 3 run through the north tiles in
series, chains 4 to 7 through the south tiles, chain 8 through the top's clk
flops and chain 9 through its cfg_clk flops. No chain crosses a clock domain
or ends on the first stage of a synchronizer.

Synthesis maps every flop to ``DFFHQN``, and the floorplan stage swaps each
for the ``SDFH`` of the same drive and flavour. The chains are stitched by
location once the clock tree is built. Each tile chain takes a quarter of
the flops by x, runs north along the west half of its strip and back south
along the east half, so it starts and ends beside the scan pins on the south
edge. Flops that share a leaf clock net follow each other in the chain, since
the skew between leaf nets is what the hold buffers of a shift path pay for.
In the tile this took hold repair from 2,749 buffers, with 28 ps still
missing, to 1,063 buffers and no miss.

Resets
~~~~~~

Both resets are synchronous and active low. The top registers ``rst_n``
twice. The second stage drives the top's own logic, and eight copies of it
(``g_column_reset``), one for each tile column, drive the tiles' ``rst_n``
pins. Each copy is placed in the centre channel under its column's two reset
pins, so the long run from the west end lies before the copy, not after it.
Every copy samples the first stage on the same edge as the top's own second
stage, and each tile registers its ``rst_n`` once more, so all tiles leave
reset in the same cycle. ``cfg_rst_n`` is registered twice in the cfg_clk domain.

Every valid, ready, request and ack output is forced low in any cycle in
which the logic behind it has its reset stage asserted, so no transfer
completes into logic in reset. The delays from the pins to the ports, the
effect of each reset alone and the minimum lengths are given in the
Interface specification, section "Resets".

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

A ``CONFIG`` write crosses to clk as held data with a four-phase request
and acknowledge. The cfg side loads the held data, raises the request one
cfg_clk cycle later, and lowers it when the synchronized acknowledge comes
back. The clk side copies the data into its pending register when it sees
the request and its own acknowledge low, then raises the acknowledge until
the request falls. ``reg_ack`` for the write waits for the acknowledge. The
pending copy becomes active at the next window start.

After ``rst_n`` alone the clk side has lost its copy. It raises a fetch
request and holds it as a level until it is answered, and the cfg side
answers by sending ``CONFIG`` over the same crossing. ``score_ready`` stays
low until the fetched value has arrived and become active. The clk side also
fetches after it sees ``cfg_rst_n``, and then holds off only the next window
start.

Drop count
~~~~~~~~~~

Drops cross to cfg_clk as two Gray-coded event counters, one for first
choices and one for second choices. Each steps at most once per clk cycle,
so a cfg_clk sample sees at most one bit in transit. The cfg side adds the
difference of successive samples into the 32-bit ``DROPS``. Up to 5 steps
can fall between two samples (4 clk cycles per cfg_clk period and one more
for the synchronizer), so each counter needs at least 3 bits for the
difference to be unambiguous. The counters are cleared only by the
synchronized ``cfg_rst_n``, so a reset of either domain alone causes no
multi-bit jump, and a register read never waits on the clk domain.

Floorplan
---------

The outline is a rectangle, about 787 x 190 um by the estimates below. At
RTL freeze it was declared as 877.014 x 205.2 um from the routed tile. The
top column was then widened twice for routing, which makes it 900.774 x
205.2 um (184,839 um^2, 4.4 : 1). It holds two rows of eight tiles with the top's
logic in a column at the west end.

Tile size
~~~~~~~~~

The tile is square, at 58% utilization. Its cell area is estimated from the
flop count and an average size for the rest of the logic.

::

    flops   5,700 x 0.365 um^2 (SDFHx1, 1.35 x 0.27 um)   = 2,080 um^2
    other  18,300 x 0.13 um^2 (adders and muxes, estimate) = 2,380 um^2
    cells                                                   = 4,460 um^2
    core    4,460 / 0.58                                    = 7,690 um^2
    side    sqrt(7,690) = 87.7 um, rounded up to 326 rows of 0.27 um = 88.02 um

The tile is now sized from the measured scan netlist instead, grown by the
9.16% that the first routed tile added, so that the routed cells fill 58%.

.. list-table::
   :header-rows: 1

   * - quantity
     - estimate
     - measured
   * - tile cells
     - 24,000
     - 30,841 synthesized
   * - tile cell area
     - 4,460 um^2
     - 4,715.6 um^2 scan netlist, 5,070.9 um^2 routed
   * - tile side
     - 88.02 um
     - 95.31 um (94.23 um core, 349 rows)
   * - tile utilization
     - 57.5%
     - 57.5% routed
   * - top cells
     - 20,000
     - 44,517 synthesized

Outline
~~~~~~~

The channels are 6 um between tiles, 8 um between the rows and 6 um between
the top column and the first tiles, all within the 10 um limit. The north
and south edges have 3 um strips of rows for the weight-port buffers.

::

    width   35 (column) + 6 + 8 x 88.02 + 7 x 6 = 787.2 um
    height  3 + 88.02 + 8 + 88.02 + 3          = 190.0 um
    aspect  787.2 / 190.0                       = 4.1 : 1

The top column is 35 um x 190 um (6,650 um^2). At about 20,000 cells and an
estimated 0.18 um^2 per cell it would be near 54% full. It is sized from the
top's synthesized cells instead: at 36% of 6,281 um^2 it is 85.374 um wide.
A column at 50% left its cells at 80 to 97% in places and did not route, and
one at 42% still left most of its bins at 50 to 69% after the clock tree. The port registers sit along the west
edge, and the chain heads and the combine sit on the column's east side next
to tiles 0 and 8.

Orientation and placement inside the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The north row is placed R0 and the south row MX. Every tile's weight pins
then face its bank, and its clock pin faces the centre channel. Tiles are
numbered west to east, 0 to 7 in the north row and 8 to 15 in the south row.

Inside the tile the chain slice runs north to south through the middle, with
the trees on both sides. The accumulators and the result buffer sit beside
the trees, the weight store under the north edge, and the drain slice beside
the chain. Placement regions in the tile's floorplan script guide this.

Pins
~~~~

The east and west pins sit at matching offsets, so every chain and drain net
crosses its channel straight, no longer than the channel plus 2 um.

.. list-table::
   :header-rows: 1

   * - tile edge
     - signals
     - pins (ROWS 8)
     - layers
   * - west
     - ``act_in_*`` (256 + 30 + 2), ``drain_out_*`` (192 + 15 + 2)
     - 497
     - M4, M6
   * - east
     - ``act_out_*``, ``drain_in_*``, same offsets as west
     - 497
     - M4, M6
   * - north
     - ``wgt_req_*`` (2 + 4 + 6 + 4), ``wgt_*`` (2 + 64)
     - 82
     - M5
   * - south, middle
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``tile_id``
     - 15
     - M5

On an 88 um edge, 497 pins over two layers is one pin every 0.35 um on each
layer, that is one in 7 M4 tracks (48 nm pitch) and one in 5 M6 tracks
(64 nm pitch).

The top's west edge takes the clocks, resets, scan, scores, activation
request and data, results, read-back and the register port, about 1,050
pins on 190 um. The north and south edges take the weight ports of tiles 0
to 7 and 8 to 15, 82 pins above or below each tile.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

- Tiles route M1 to M6. The top routes M1 to M7, and over the tiles only M7.
  M8 and M9 carry power.
- The tile has M1/M2 rails and M5/M6 straps, with its power pins on M6.
- The top has an M8/M9 mesh over the whole partition. It drops to its own
  rows through M5/M6. Over each tile, M7 strap pairs at the M9 pitch cross
  every tile strap and every M8 strap and join them with single via layers.
  They take 12.5% of the M7 tracks there. Via stacks from M9 straight down
  to the tile straps gave 2.94% of drop and broke the deck's maximum width
  with their M7 pads.
- For IR analysis the supplies are fed as sources on M9 at an assumed bump
  pitch of 50 um per rail.

The static IR limit of 3% per rail is shared out between the levels, because
a tile's drop adds to the top mesh's drop above it. The tile gets 1% and the
top 2%, as in each level's limits file.

Clock structure
---------------

The clock enters at mid-height on the west edge. A scripted trunk of placed
SLVT buffers on M6, at double width and spacing, runs east in the centre
channel to a balanced binary tree with 8 taps. Each tap sits at a tile
column and drives the facing clock pins of its north and south tiles, about
4 um away. The top column's flops hang from a branch root in the middle of
the column, fed by a trunk buffer of its own beside tap 0, so that the
column's clock crosses the same trunk as the tiles' and scales with it from
SS to FF. The tree builder traces that branch through the column's clock
gates and balances the gated trees against the free ones, and delay buffers
in front of the root match the column's mean arrival to the tiles' flops
where it comes early.

The tree root sits midway between taps 3 and 4, at about 414 um. Every tap
is then about 743 um of wire from the port (414 um of trunk and 329 um of
tree). With a repeater about every 70 um, that is about 11 stages at about
28 ps each at SS (estimate), inside the trunk's budget. The built trunk
misses it. Its repeaters stand every 100 um, and the tile pins see the
clock at 463.5 to 469.6 ps at SS on the placement estimate after the tree.
The route stage holds every clock net that drives other clock cells to
M5-M7 (leaf nets take the signal layers), so the trunk runs on M6: on
global route parasitics the tile pins then see the clock at 367 ps at SS,
against 403 ps with the same trunk on M4 (runs/18).

.. list-table::
   :header-rows: 1

   * - segment
     - budget at SS
   * - clock port to tile clock pin (trunk and tree)
     - 320 ps
   * - tile clock pin to flop (root, gate, bank buffer, leaf)
     - 250 ps
   * - total insertion
     - 570 ps
   * - insertion cap
     - 595 ps
   * - margin
     - 25 ps

The tile's 250 ps includes the clock gates, so ``moe_clock_gate`` uses an
ICG of at least x2 drive followed by a bank buffer. Each accumulator entry
has one gate pair for the west rows and one for the east rows, so that a
gated tree never spans the tile. A fixed ``BUFx16f`` beside the tile's clock
pin drives the run to the tree root at the centre of the tile. Insertion is measured
at SS without the OCV derate, and the derated figure is reported beside it.
Skew over all flops of both levels must stay within 100 ps, and adjacent
tiles should be within 20 ps because hold across a channel is the exposed
case. The project's own script measures insertion and skew flat across both
levels.

Timing plan
-----------

Setup is closed at SS (0.63 V, 100 C) with 30 ps uncertainty and 5% OCV, and
hold at SS and FF with 8 ps. LVT and RVT are free, SLVT is at most 28% of
cells at each level, and hold buffers must stay under 8% of cell area.

Paths
~~~~~

- Tile: chain slice to the trees and the carry-save register, the 14-bit
  add, then the sum register through the 8-way select and the 24-bit add
  back to the accumulators. Every tile input goes straight into a register
  and every output leaves one.
- Top: top-two selection over 16 scores (pipelined as needed), queue lookup,
  the 24 x 8 multipliers in two stages, and the round and saturate stage.

Port budgets
~~~~~~~~~~~~

Every top input is captured in a register at the edge and every output
leaves from one. The weight ports are registered inside the tiles, 3 um
from the edge across the strip.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - input and output delay
   * - scores
     - ``score_*``
     - 450 ps
   * - activation request and data
     - ``act_req_*``, ``act_*``
     - 450 ps
   * - weight streams
     - ``wgt_*``, ``wgt_req_*``
     - 400 ps
   * - results
     - ``res_*``
     - 500 ps
   * - read-back
     - ``rb_req_*``, ``rb_*``
     - 500 ps
   * - register port
     - ``reg_*``
     - 1.6 ns on cfg_clk

Channel crossings
~~~~~~~~~~~~~~~~~

Setup across a channel is easy. A slice flop's clock-to-output at SS is
about 95 ps (SDFHx1, 20 ps clock slew, 3 fF) and the wire adds about 20 ps,
against a cycle of 1,000 ps less 30 ps uncertainty, 20 ps skew and about
40 ps of OCV.

Hold is the narrow case. The worst pair is tiles 3 and 4, whose clocks part
at the tree root. Below the root each has 329 of the 743 um of wire (about
140 ps at SS) and the 250 ps tile tree, so 390 ps at SS. We take FF delays
as half the SS figures, as the clock-to-output of the slice flop scales,
which gives 195 ps below the root at FF.

.. list-table::
   :header-rows: 1

   * - item
     - FF estimate
   * - hold time of the capturing SDFHx1
     - 5 ps
   * - uncertainty
     - 8 ps
   * - skew between adjacent tiles
     - 20 ps
   * - OCV, 5% of 195 ps on the launch and the capture side
     - 20 ps
   * - needed
     - 53 ps
   * - clock-to-output of the launching slice flop (1.4 to 5.8 fF)
     - 38 to 55 ps
   * - pin, channel and pin wire
     - 5 to 10 ps
   * - available
     - 43 to 65 ps

We therefore expect hold buffers on many crossing bits. They are placed in
the receiving tile, so all 16 copies carry them. Two ``HB1xp67`` cells
(0.058 um^2 each) on each of the tile's 497 crossing inputs would add 58 um^2,
about 1.3% of the tile's cell area, well under the 8% cap.

The tile SDC budgets its edge ports from the crossing. Data must cross the
channel by 500 ps after the clock edge at the tiles' clock pins. The
launching tile's insertion counts against its output half and the capturing
tile's insertion is credited to its input half, because both flops hang from
copies of the same tile tree. For hold, the minimum input delay is the tile's
own minimum insertion at FF plus the minimum clock-to-output, less the 20 ps
skew and the OCV allowance, taken from the first clock tree. Without that
credit every input would be padded for the whole tile insertion. The flat
timing run checks the crossings themselves.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The two clocks are asynchronous, and each crossing gets a datapath-only
maximum delay in place of a false path.

- Configuration data (cfg_clk to clk) is limited to one clk period, because
  the clk side samples it no earlier than two clk edges after the request
  is first captured.
- The Gray counters (clk to cfg_clk) are limited to one clk period, so that
  a sample sees at most one bit in transit.
- The request and acknowledge levels, the fetch level, ``STATUS`` and the synchronized
  resets pass through ``moe_sync`` and are limited to one period of the
  faster clock to bound their latency.
