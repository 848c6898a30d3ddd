sapphirine-moe integration notes
================================

The chip carries eight copies of ``sapphirine_moe``, one per compute cluster.
Each is a hard block of about 787 x 190 um. The weight banks abut its north
and south edges, and the activation buffer, the output buffer, the score
source and the register host connect on its west edge. Every port behaves
as given in the Interface specification, section "Top ports". The
partners must keep to the same handshake rules.

Placement and power
-------------------

- The block is placed with its west edge toward the buffers and its north and
  south edges against the banks. Tiles 0 to 7 take their weights from the
  north bank and tiles 8 to 15 from the south bank, and each tile's pins lie
  within its own 88 um of the edge.
- The block uses M1 to M7 for signals everywhere, including over the tiles,
  and M8/M9 for its power mesh. Chip signals cannot be routed over it.
- Supplies are connected to the block's M9 mesh. The IR analysis of the block
  assumes a source on M9 every 50 um per rail, and a sparser feed must be
  analysed again. The block's share of the IR budget is 3% per rail (1% in
  the tile, 2% in the top).

Clock and reset pins
--------------------

.. list-table::
   :header-rows: 1

   * - pin
     - source at the chip
     - note
   * - ``clk``
     - cluster clock, 1.0 GHz
     - insertion to any flop 570 ps planned, 595 ps at most, skew 100 ps
   * - ``rst_n``
     - cluster reset, synchronous to clk
     - shared with the partners below, at least 4 clk cycles
   * - ``cfg_clk``
     - register clock, 250 MHz or slower, down to 40 MHz, asynchronous to clk
     - must run whenever the block is to start a window. It may stop while a
       window runs, and ``DROPS`` takes that window's drops when it runs
       again.
   * - ``cfg_rst_n``
     - register reset, synchronous to cfg_clk
     - at least 4 cfg_clk cycles, with clk running in at least the last 4
       clk cycles of it
   * - ``scan_en``
     - test controller
     - held low in functional operation

The partners balance their clocks against the block's insertion. The
planned figure is 320 ps to the tiles' clock pins and 250 ps inside the
tiles. The measured figure comes from the insertion and skew script on the
routed, assembled design and is delivered with the views.

Reset partners
--------------

``rst_n`` is the cluster reset. The weight banks, the activation buffer, the
output buffer and the score source must take the same ``rst_n`` as the block.

At a reset, every transfer that is outstanding on the score, activation,
weight, result or read-back ports is abandoned on both sides. The block
forgets its requests, and each partner must drop its own outstanding work at
the same reset:

- a bank drops the rest of its stream and any request it has accepted,
- the activation buffer drops unanswered requests and beats not yet taken,
- the output buffer drops unanswered read-back requests,
- the score source starts again from slot 0 of a new window.

A partner that keeps streaming across the reset shifts every later transfer.
For example, a bank that resumes at row 4,001 of expert 3 would be taken by
its tile as row 0 of the next window's first expert.

After ``rst_n`` the block fetches its configuration from the register block
before it accepts a score beat. ``cfg_clk`` must therefore run and
``cfg_rst_n`` must be released before the first window after a core reset
can start. The cycles in which each port becomes active again are given in
the Interface specification, section "Resets".

Register host
-------------

The register host sits on ``cfg_clk`` and uses the request and acknowledge
protocol of the Interface specification, section "Registers".

- A ``CONFIG`` write is acknowledged only after the clk domain has taken the
  value. ``reg_ack`` comes in the 7th cfg_clk cycle after the edge that
  first sees the write when the crossing is idle, by the 11th while a fetch
  is in flight, and it waits for as long as ``rst_n`` is asserted. The host must not time out a write while the core
  is in reset.
- A write applies to the next window that starts after its acknowledge. To
  change dimensions for a known window, the host writes ``CONFIG`` and waits
  for ``reg_ack`` before the score source offers that window.
- ``cfg_rst_n`` resets ``CONFIG`` and ``DROPS`` and abandons a request in
  progress, which is never acknowledged. The host should be reset by the
  same ``cfg_rst_n``. It lowers ``reg_req`` while ``cfg_rst_n`` is asserted
  and issues an abandoned request again afterwards.
- ``DROPS`` counts from the last ``cfg_rst_n`` and wraps at 32 bits. A core
  reset does not change it.

Score source
------------

The score source offers one token per beat in slot order. The block takes
exactly ``window`` beats and then holds ``score_ready`` low until the window
has ended with ``res_last``. The source may keep ``score_valid`` high with
the next window's first token, which is taken after the turnaround.

Activation buffer
-----------------

- The buffer answers every request accepted on ``act_req`` with one beat on
  ``act``, in request order. Beat data is elements 32c to 32c+31 of the
  slot's vector.
- The block keeps up to 16 requests outstanding. The chain runs at one beat
  per cycle while the buffer's latency, counted from the edge that accepts
  the request to the edge that can take its beat, stays below 14 cycles. A longer latency is legal but lowers
  throughput.
- Each (slot, chunk) is read once per pass of each of the token's experts,
  so up to 2 x 16 times per window at ``ROWS = 8``. The buffer must keep a
  window's activations unchanged from the window's first score beat until
  ``res_last``, which is 64 KiB for 32 tokens of 2048 elements.

Weight banks
------------

Each tile has its own request port and stream, and its bank answers it
alone.

- The tile sends one request per expert, in the order the experts run, and
  holds at most two that the bank has not accepted. The bank must accept a
  request while it still streams the previous one, because the tile
  prefetches the next expert's first block across the expert boundary.
- Each request is answered with exactly ``P x C x ROWS`` beats, where ``P``
  and ``C`` are one more than the request's ``passes`` and ``chunks``
  fields. The beats come in (pass, chunk, row) order, and beat (p, c, r) of
  tile ``t`` carries row ``16 ROWS p + ROWS t + r`` and columns 32c to
  32c+31.
- Rows at or beyond out_dim are padding. They must still be sent, with any
  legal code, and their results are discarded. A tile whose rows all lie
  beyond out_dim still receives its full count. A bank that sends only the
  real rows leaves the tile waiting and stops its whole chain.
- At full rate each tile takes one 64-bit beat per cycle, 512 bits per cycle
  from each bank side. A bank stall holds that tile and every tile upstream
  of it on its chain.

Output buffer
-------------

The block writes words of 8 lanes of 32 bits at address ``s x 16 P + 16 p +
t``. Lanes whose ``res_strb`` bit is low must be left unchanged. The address
space is ``32 x 16 x Pmax`` words, 8,192 words (256 KiB) at ``ROWS = 8``.

- A write accepted on ``res`` must be visible to any ``rb_req`` accepted in
  a later cycle.
- Read-back data must be returned in request order.
- The block requests only addresses whose partial write has already been
  accepted, and only when it has reserved room for the answer. ``rb_ready``
  is then high whenever a read is outstanding and never depends on
  ``res_ready``. The buffer may therefore serve reads and writes in one
  pipeline, and it may stall reads behind writes.
- The throughput figures hold for every window and pass count while the
  buffer answers a read-back within 4 cycles from in_dim 512 on, 12 cycles
  from in_dim 1024 on and 28 cycles at in_dim 2048, counted from the edge that accepts ``rb_req`` to the edge that can
  take ``rb_valid``.
- ``res_final`` marks a word's final value. After ``res_last`` every slot
  below ``window`` holds its final value in each of its words.
- The next window writes the same addresses again, and the block gives no
  minimum gap beyond the turnaround. The score source must offer the next
  window only once the output of the current one has been read out or moved
  to another half of a double buffer.

Scan
----

The block has full scan with mux-D flops. In shift mode ``scan_en`` is high
and the tester drives ``clk`` and ``cfg_clk`` in phase at 10 ns. The tester
changes ``scan_en`` 1.0 to 1.5 ns after a rising edge of ``clk``, and the
change reaches every SE pin and clock gate test pin before the next rising
edge, so capture may follow it by one shift period (10 ns). The shift
constraints time ``scan_en`` that way at both levels: the top passes it to
the tiles within 6.97 ns of the edge, and each tile keeps 3 ns for its own
SE net. Capture is timed by the functional constraints.

.. list-table::
   :header-rows: 1

   * - chain
     - runs through
     - length (estimate)
   * - 0 to 3
     - one tile chain in each north tile, tiles 0 to 7 in series
     - 11,552 or 11,560 flops (tile chains of 1,444 and 1,445)
   * - 4 to 7
     - one tile chain in each south tile, tiles 8 to 15 in series
     - 11,552 or 11,560 flops
   * - 8
     - the top's clk flops
     - 6,576 flops
   * - 9
     - the top's cfg_clk flops
     - 146 flops

A load of the longest chain takes about 116 us at 100 MHz. The chains
invert through ``SDFH`` flops, so the pattern generator must take the chain
order and polarity from the delivered netlist. The stitch step also writes
the order of each chain as ``scan_chains.json`` beside each level's final
database. No chain crosses a clock domain, and none ends on the first stage
of a synchronizer.

Tile identifiers
----------------

``tile_id[3:0]`` of each tile is tied to constants inside the top, 0 to 7
west to east in the north row and 8 to 15 in the south row. One tile GDS
therefore serves all 16 copies. The identifier selects the tile's rows of
each pass and fills the tile field of its drain beats, so a wrong tie shows
as a misplaced result word.

Hand-off views
--------------

The Makefile builds these views for both levels from the final routed
databases. Corners are SS (0.63 V, 100 C) and FF.

.. list-table::
   :header-rows: 1

   * - view
     - ``moe_tile``
     - ``sapphirine_moe``
   * - GDS
     - tile layout
     - top layout, with the tile placed 16 times
   * - LEF
     - abstract with pins and blockages
     - abstract with pins and blockages
   * - Liberty
     - timing model per corner
     - timing model per corner
   * - netlist
     - Verilog, after scan and ECO
     - Verilog, after scan and ECO
   * - SPEF
     - one for all corners
     - one for all corners
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

``make handoff`` collects them in ``build/handoff``. The kit has one
extraction model, so a single SPEF serves SS, TT and FF. Each Liberty model
is written in a session with one corner loaded. With
several loaded, every view gets the slow clock-to-output. The models are
also written from an SDC without a driving cell on the clock port, because
the model writer would otherwise add that cell's delay (about 25 ps in
ASAP7) to every arc.
