Interface specification
=======================

sapphirine-moe is the mixture-of-experts FFN partition of the serving
accelerator. For each window of up to 32 tokens it picks two of 16 experts per
token, computes each expert's ternary projection of the token's INT8
activations, and writes the gated sum of the two expert outputs to the output
buffer. This note gives what is seen at the ports and registers of both levels:
the top (``sapphirine_moe``) and the tile (``moe_tile``, placed 16 times).

``ROWS`` is the number of output rows per tile (8 in this build, 6 and 7 are
also legal). Every width below that depends on it is given as a formula, with
the value for ``ROWS = 8`` in parentheses.

Derived sizes:

- ``P = ceil(out_dim / (16 ROWS))`` passes per expert (at most 16 at ROWS 8,
  19 at ROWS 7, 22 at ROWS 6).
- ``C = in_dim / 32`` chunks per token row (at most 64).
- ``PW = clog2(Pmax)`` bits of a pass index (4).
- ``AW = clog2(32 x 16 x Pmax)`` bits of a result address (13).
- ``K = ceil(out_dim / ROWS)`` result words per token.

Number formats
--------------

- Scores and gates are UQ0.8: an unsigned byte g stands for g / 256.
- Activations are INT8, two's complement.
- A trit is coded on two bits: ``00`` is 0, ``01`` is +1, ``10`` is -1 and
  ``11`` is read as 0.
- Partials are INT32. Final results are INT24, sign-extended to 32 bits on
  the port.

Function
--------

For one window the block computes, for every token slot ``s`` and every
output row ``o < out_dim``::

    y_e[s][o] = sum over i < in_dim of W_e[o][i] * x[s][i]

where ``W_e`` is expert ``e``'s ternary matrix (out_dim x in_dim) and
``x[s]`` the token's activation vector. The products with the gates are
integers with 8 fractional bits. The value written as final for row ``o`` is:

- two surviving experts ``e1 < e2`` with gates ``g1``, ``g2``:
  ``sat24(rne8(g1 * y_e1[s][o] + g2 * y_e2[s][o]))``;
- one surviving expert ``e`` with gate ``g``: ``sat24(rne8(g * y_e[s][o]))``;
- no surviving expert: 0.

``rne8(v)`` divides by 256 and rounds half to even. ``sat24`` clamps to
-2^23 .. 2^23 - 1. Because ``|y| <= 2^18`` and ``g <= 255``, the sum is below
2^27 and the clamp never acts for legal inputs.

Routing
~~~~~~~

A token's two experts are the one with the highest score and the one with the
highest score among the other fifteen. Equal scores go to the lower expert
index. Each of the two assignments is appended to its expert's queue (8
entries) in the cycle the token is routed, with the token's slot and the
expert's score as the gate. An assignment to a full queue is dropped and
counted in ``DROPS``. The first choice and the second choice are always
different queues, so both can be appended in one cycle. Queue entries are
numbered in arrival order, so entry ``q`` of expert ``e`` is the ``q``-th
assignment that expert ``e`` kept in this window.

The kind of an assignment is fixed at routing. When both survive, the one
with the lower expert index is ``first`` and the other ``second``. When one
survives it is ``only``.

Operation of a window
~~~~~~~~~~~~~~~~~~~~~

1. The window starts when its first score beat is accepted. The
   configuration that is pending in the clk domain at that moment is used for
   the whole window.
2. The block accepts exactly ``window`` score beats, one per token, in slot
   order 0, 1, ... After the last one, ``score_ready`` stays low until the
   window has ended.
3. The non-empty experts are then run in ascending index order. For each
   expert, passes ``p = 0 .. P-1``, chunks ``c = 0 .. C-1`` and queue entries
   ``q = 0 .. n-1`` are requested in that nesting order on ``act_req``, with
   the entry's slot and ``c``.
4. Each tile requests its weights for each expert on its own ``wgt_req``
   port, and the bank streams them (see weight streams).
5. Results are written on ``res``, one word per (slot, pass, tile) with at
   least one row below ``out_dim``. The order of words is free, except that
   for one address the ``first`` partial is written before the final word.
   Words whose rows all lie at or beyond ``out_dim`` are never written.
6. After every expert's results, the zero words of slots with no surviving
   expert are written, in slot, pass, tile order.
7. The window's last write carries ``res_last``. It is the window's end.

Every slot below ``window`` therefore gets exactly ``K`` final words, and a
slot with two surviving experts also gets ``K`` partial words before them.

The window ends when its ``res_last`` write has been accepted and the
tiles have drained every result, including the discarded results of tiles
whose rows all lie at or beyond out_dim. Those tiles still take their
padding weight beats and drain their results after ``res_last``. Window
turnaround: ``score_ready`` rises again within 4 cycles after ``res_last``
is accepted when every tile of the last pass has a row below out_dim, and
otherwise within 117 cycles after the later of that and the last weight
beat taken by any tile. The bound is the most a chain can still hold then:
17 chain beats, 3 tile stages, 80 queued results, 8 drain slices, 5 combine
stages and the 4-cycle turnaround. The first ``act_req_valid`` of a window comes
within 12 cycles after its last score beat is accepted.

Top ports
---------

All inputs are captured in a register at the edge and all outputs leave from
a register. Every handshake is valid/ready: a transfer happens on a rising
edge of ``clk`` where both are high. Once the block raises a valid, it holds
it and the data stable until the transfer. The block requires the same of its
partners.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous to clk, active low
   * - ``cfg_clk``
     - in
     - 1
     - register clock, 250 MHz or slower, down to 40 MHz, asynchronous to
       clk
   * - ``cfg_rst_n``
     - in
     - 1
     - register reset, synchronous to cfg_clk, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 10
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - scan chain outputs
   * - ``score_valid``, ``score_ready``
     - in, out
     - 1, 1
     - one token per beat
   * - ``score_data``
     - in
     - 128
     - score of expert ``e`` in bits ``8e+7 .. 8e``, UQ0.8
   * - ``act_req_valid``, ``act_req_ready``
     - out, in
     - 1, 1
     - activation request
   * - ``act_req_slot``
     - out
     - 5
     - token slot
   * - ``act_req_chunk``
     - out
     - 6
     - chunk ``c``, elements ``32c .. 32c+31``
   * - ``act_valid``, ``act_ready``
     - in, out
     - 1, 1
     - activation data, one beat per request, in request order
   * - ``act_data``
     - in
     - 256
     - element ``32c + k`` in bits ``8k+7 .. 8k``, INT8
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - result write
   * - ``res_addr``
     - out
     - AW (13)
     - word address ``s x 16 P + 16 p + t``
   * - ``res_data``
     - out
     - 256
     - lane ``r`` in bits ``32r+31 .. 32r``, row ``16 ROWS p + ROWS t + r``
   * - ``res_strb``
     - out
     - 8
     - lane ``r`` is written; high for ``r < ROWS`` with row below out_dim
   * - ``res_final``
     - out
     - 1
     - high for a final word (INT24 lanes), low for a partial (INT32 lanes)
   * - ``res_last``
     - out
     - 1
     - the window's last write
   * - ``rb_req_valid``, ``rb_req_ready``
     - out, in
     - 1, 1
     - read-back request
   * - ``rb_req_addr``
     - out
     - AW (13)
     - word address, as ``res_addr``
   * - ``rb_valid``, ``rb_ready``
     - in, out
     - 1, 1
     - read-back data, one beat per request, in request order
   * - ``rb_data``
     - in
     - 256
     - the word as written, lanes as ``res_data``
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - register request and acknowledge, on cfg_clk
   * - ``reg_write``
     - in
     - 1
     - high for a write
   * - ``reg_addr``
     - in
     - 2
     - register index
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid in the ``reg_ack`` cycle, zero otherwise
   * - ``wgt_req_valid[t]``, ``wgt_req_ready[t]``
     - out, in
     - 16, 16
     - weight request of tile ``t``
   * - ``wgt_req_expert``
     - out
     - 16 x 4
     - expert, tile ``t`` in bits ``4t+3 .. 4t``
   * - ``wgt_req_chunks``
     - out
     - 16 x 6
     - ``C - 1``, tile ``t`` in bits ``6t+5 .. 6t``
   * - ``wgt_req_passes``
     - out
     - 16 x PW (64)
     - ``P - 1``, tile ``t`` in bits ``PW t + PW-1 .. PW t``
   * - ``wgt_valid[t]``, ``wgt_ready[t]``
     - in, out
     - 16, 16
     - weight row beat of tile ``t``
   * - ``wgt_data``
     - in
     - 16 x 64
     - tile ``t`` in bits ``64t+63 .. 64t``, trit ``k`` in bits ``2k+1 .. 2k``

Unused result lanes (``r >= ROWS`` or a row at or beyond out_dim) carry zero
data. A final lane holds the INT24 result sign-extended to 32 bits. A partial
lane holds the INT32 product ``g x y``.

Activation requests
~~~~~~~~~~~~~~~~~~~

The block keeps at most 16 activation requests outstanding (accepted on
``act_req`` and not yet answered on ``act``). ``act_ready`` is low while
none is outstanding, so an unrequested beat is never taken. With one
outstanding request per cycle and a buffer latency, counted from the edge
that accepts the request to the edge that can take its beat, below 14
cycles, the chain runs at one beat per cycle.

Weight streams
~~~~~~~~~~~~~~

Each tile sends one request per expert, in the order the experts run, and
holds at most two requests that the bank has not accepted. The bank must
accept a request while it still streams the previous one, and must answer
each request with exactly ``P x C x ROWS`` beats, in (pass, chunk, row)
order, on that tile's stream. Beat (p, c, r) of tile ``t`` carries trit ``k``
of row ``o = 16 ROWS p + ROWS t + r`` and column ``32c + k``. Beats for rows at
or beyond ``out_dim`` are padding: they must still be sent, their codes are
free, and their results are discarded. A tile whose rows all lie beyond
out_dim still receives its full count.

Read-back
~~~~~~~~~

For each ``second`` word the block reads back the ``first`` partial at the
same address, adds its own product, rounds and saturates. It requests an
address only after the partial's write has been accepted on ``res``, and it
requests only when it has reserved room for the answer, so ``rb_ready`` is
high whenever a read is outstanding and never waits on ``res_ready``. The
buffer must return read data in request order and must make a write visible
to every read request accepted in a later cycle.

The block queues up to eight words while second words wait for their
partials. The figures of the specification's "Throughput" section hold for
every window and pass count while the read-back latency, counted from the
edge that accepts ``rb_req`` to the edge that can take ``rb_valid``, is at
most:

.. list-table::
   :header-rows: 1

   * - in_dim from
     - read-back latency
   * - 512
     - 4 cycles
   * - 1024
     - 12 cycles
   * - 2048
     - 28 cycles

A longer latency is legal but lowers throughput.

Registers
---------

The register port is on cfg_clk. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until it samples
``reg_ack`` high. ``reg_ack`` is high for exactly one cycle per request. A
request is first seen at the edge where ``reg_req`` is sampled high after an
idle cycle or after an ack cycle, so the host may keep ``reg_req`` high
across an ack to start the next request, and a ``reg_req`` that is high
when cfg_rst_n ends is taken as a new request. Every read, and every write
other than a ``CONFIG`` write, is answered with ``reg_ack`` high in the second
cycle after the edge that first sees the request. A ``CONFIG`` write is
answered once the clk domain has taken the value into its pending copy. With
the crossing idle, ``reg_ack`` comes in the 7th cfg_clk cycle after the edge
that first sees the write, and while a fetch is in flight it comes by the
11th. The write also waits for as long as rst_n is asserted.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - bits
     - reset
     - description
   * - 0
     - ``CONFIG``
     - read/write
     - [5:0] IN_CHUNKS, [13:8] OUT_BLOCKS, [20:16] WINDOW
     - 0x001F3F3F
     - ``in_dim = 32 (IN_CHUNKS + 1)``, ``out_dim = 32 (OUT_BLOCKS + 1)``,
       ``window = WINDOW + 1``; other bits read 0
   * - 1
     - ``DROPS``
     - read
     - [31:0]
     - 0
     - assignments dropped at a full queue since cfg_rst_n, wrapping
   * - 2
     - ``STATUS``
     - read
     - [0] CONFIGURED
     - 0
     - 1 when the clk domain holds a configuration fetched since its last
       reset, 0 from cfg_rst_n until the fetch that follows it is answered;
       other bits read 0
   * - 3
     - reserved
     - read
     - none
     - 0
     - reads 0, writes are ignored and acknowledged

Every field value is legal, so the configuration needs no check. The reset
value is in_dim 2048, out_dim 2048 and window 32.

Writes to read-only registers are acknowledged and ignored. ``CONFIG`` reads
return the last value written, or the reset value.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The clk domain keeps a pending copy of ``CONFIG`` and an active copy that the
running window uses. The pending copy becomes active when a window's first
score beat is accepted. A ``CONFIG`` write whose ``reg_ack`` comes before a
window's first score beat is accepted applies to that window, and one
acknowledged later may apply to that window or a later one. A window never
runs with part of a write.

After its own reset the clk domain fetches ``CONFIG`` again and keeps
``score_ready`` low until the fetched value has arrived and become active.
It also fetches again after it sees cfg_rst_n, and holds off the next
window start (not a running window) until that fetch is answered. The clk
domain sees cfg_rst_n through a copy taken from the pin's first cfg_clk
register through two clk stages, so the copy lags the pin by up to one
cfg_clk cycle plus 3 clk cycles, at both ends of the reset. A window that
starts within that lag after the pin falls may run with the old
configuration. For example, with cfg_rst_n falling just after a cfg_clk
edge, a first score beat accepted 7 clk edges later still starts a window
with the old configuration.

Drop count
~~~~~~~~~~

``DROPS`` counts first-choice and second-choice drops together. A read never
waits on the clk domain. A drop is visible in ``DROPS`` within 4 cfg_clk
cycles plus 4 clk cycles of the score beat that caused it. Successive reads
never decrease, except across cfg_rst_n. Drops of score beats accepted
while cfg_rst_n is asserted are not counted, and those of beats accepted
within the lag of the clk domain's copy after it rises (up to one cfg_clk
cycle plus 3 clk cycles, see "Configuration timing") may be lost. rst_n does
not change the count, and the drops of every score beat accepted before edge
0 of rst_n (see "Resets") are counted.

Resets
------

Both resets are synchronous and active low. Each is registered twice in its
domain. The tiles register rst_n once more, so every tile leaves reset in the
same cycle, one cycle after the top's logic. Every valid, ready and ack
output is low in any cycle in which the logic behind it is in reset, and no
transfer completes into logic in reset.

Counting from the first rising edge of clk at which rst_n is sampled low
(edge 0), the top's outputs are low from edge 1 on and the tile outputs
(``wgt_ready``, ``wgt_req_valid``) from edge 2 on. Counting from the first
edge at which rst_n is sampled high again (edge R), the top's outputs may
rise from edge R+1 on and the tiles' from edge R+2 on. ``reg_ack`` behaves
alike on cfg_clk: low from edge 1 of a cfg_rst_n and possible again from edge
R+1.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 4 clk cycles
     - clears the router, queues, sequencer, tiles and combine; abandons
       every outstanding transfer on the score, activation, weight, result
       and read-back ports; sets the pending and active configuration to the
       reset value and starts a fetch of ``CONFIG``; leaves the register
       block and ``DROPS`` as they are
   * - ``cfg_rst_n``
     - 4 cfg_clk cycles, with clk running in at least the last 4 clk cycles
       of it
     - sets ``CONFIG`` to its reset value and ``DROPS`` to 0, clears the clk
       domain's drop counters, abandons a register request in progress and
       makes the clk domain fetch the configuration before its next window;
       a running window completes with the values it started with
   * - both
     - 4 cycles of each clock, overlapping
     - the union of the two

rst_n is the cluster reset, shared with the weight banks, the activation
and output buffers and the score source. Each partner abandons its own
outstanding transfers at the same reset. The minimum lengths cover the two
reset stages and the synchronizers of the crossings (two stages each), with
one cycle of margin. A ``CONFIG`` write abandoned by cfg_rst_n leaves the
reset value in place. A write in progress when rst_n alone is asserted is
acknowledged once the clk domain is out of reset and has taken the value.

Tile pins
---------

The tile is verified at its pins with the same handshake rules as the top.
``PW`` and the tag layouts are those of the package ``moe_pkg``.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - description
   * - ``act_in_valid``, ``act_in_ready``, ``act_in_data[255:0]``, ``act_in_tag``
     - west
     - chain beat from the west neighbour or the fork
   * - ``act_out_valid``, ``act_out_ready``, ``act_out_data``, ``act_out_tag``
     - east
     - chain beat to the east neighbour
   * - ``drain_in_valid``, ``drain_in_ready``, ``drain_in_data[24 ROWS-1:0]``, ``drain_in_tag``
     - east
     - result beats of the eastern tiles
   * - ``drain_out_valid``, ``drain_out_ready``, ``drain_out_data``, ``drain_out_tag``
     - west
     - result beats toward the combine
   * - ``wgt_req_valid``, ``wgt_req_ready``, ``wgt_req_expert[3:0]``, ``wgt_req_chunks[5:0]``, ``wgt_req_passes[PW-1:0]``
     - north
     - weight request to the bank
   * - ``wgt_valid``, ``wgt_ready``, ``wgt_data[63:0]``
     - north
     - weight row beats
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``tile_id[3:0]``
     - south
     - clock, reset, test, and the tile's index (0 to 15, tied at the top)

The activation tag (``act_tag_w = 22 + 2 PW`` bits, LSB first):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - has_data
     - the beat carries activations; low for a command beat
   * - 3:1
     - entry
     - queue entry ``q``
   * - 4
     - first
     - chunk 0: the sum is written, not added
   * - 5
     - last
     - chunk ``C - 1``: the total goes to the result buffer
   * - 6
     - block_end
     - last entry of the block: the weight block is released
   * - 10:7
     - expert
     - expert index
   * - 10+PW:11
     - pass
     - pass index
   * - 11+PW
     - cmd_valid
     - the beat carries an expert command
   * - 15+PW:12+PW
     - cmd_expert
     - expert of the command
   * - 21+PW:16+PW
     - cmd_chunks
     - ``C - 1``
   * - 21+2PW:22+PW
     - cmd_passes
     - ``P - 1``

The drain tag (``drain_tag_w = 11 + PW`` bits): tile in bits 3:0, entry in
6:4, expert in 10:7, pass in 10+PW:11. Drain lane ``r`` is bits
``24r+23 .. 24r`` of the data, INT24.

Each tile has one two-entry register slice on the chain and one on the drain,
so every tile pin is driven from a register and ``*_ready`` outputs are
registered. A chain beat leaves the tile's slice, and is processed by the
tile, in a cycle in which ``act_out_ready`` is high and, for a data beat, the
tile holds the beat's weight block and, for a ``last`` beat, the tile's result
entry ``q`` is free. A command beat leaves when ``act_out_ready`` is high and
puts its command into the tile's two-entry request queue, which sends it on
``wgt_req``. The tile's first two commands of a window come as command
beats, and each later one rides on the first data beat of the expert before.
On a command beat the data fields of the tag (entry, first, last,
block_end, expert, pass) are ignored, and on a data beat without a command
the command fields are. The tile forwards every beat unchanged on
``act_out``.

At the tile pin, the tile's outputs are low from the first edge after the
edge at which ``rst_n`` is sampled low, and may rise again from the first
edge after the one at which it is sampled high. With ``n >= ROWS`` entries and
a bank that keeps up, one data beat leaves per cycle; with fewer entries a
chunk takes ``max(n, ROWS)`` cycles. Forwarded drain beats can hold the chain
only when one chunk makes every beat a ``last`` beat.

Weight rows are taken into the tile's two-block store. A block is ``ROWS``
consecutive beats of the stream. The current block serves every beat until
one with ``block_end`` leaves; the next block then becomes current.

A ``last`` beat marks result entry ``q`` busy when it leaves the slice. Its
total is in the result buffer two edges later, and the tile offers it on the
drain (``drain_out_valid`` high from the third edge when the drain slice is
free) as one beat with tag (tile_id, q, expert, pass). The entry is free
again when the beat is taken into the drain slice. Beats from ``drain_in``
are forwarded unchanged. A tile alternates between forwarding and inserting
when both wait, and keeps the order of its own beats. The order of beats of
different tiles on the drain is free.

Latency: a chain beat accepted at the top's ``act`` port is in tile 7's and
tile 15's slice 9 edges after the accepting edge (its tenth cycle, counting
the one in which it was accepted) when nothing stalls. The ready inputs
(``res_ready``, ``act_req_ready``, ``rb_req_ready``) drive the load enables
of the output registers rather than a register of their own.
