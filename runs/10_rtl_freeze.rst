RTL freeze and outline
======================

The RTL is frozen at commit f0e2df0, the last commit that changes ``rtl/``.
From here on an RTL change needs a reason from a report, a review or a
failing test, and that reason goes into the change's commit message and
into a record here.

What the frozen RTL has passed
------------------------------

- Top bench, 16 runs, including the workload (``FIGURE expert_cycles 8192``,
  ``FIGURE window_cycles 25154``), and the tile bench (``signoff run --only
  bench`` at both levels).
- Line and branch coverage at 100% of the points that are not excluded, at
  both levels. The top has three exclusions with their reasons in
  ``signoff/sapphirine_moe.coverage.toml``, among them the derivation that the
  INT24 clamp of the result rounding cannot act.
- Mutants, equivalence, crossings and gate-level simulation at the tile, from
  its whole sign-off run (runs/07; the tile's RTL is unchanged since).

A mutant run of the top on the frozen RTL (``signoff run --only
lock,design,mutants -j 2``, 2,382 s) passed with six survivors noted. Four
are the survivors of runs/04. Two are new, both in the tile's RTL, and have
no better test yet:

- the clock of tile 5's west accumulator gate inverted
  (``rtl/moe_clock_gate.sv`` line 9);
- ``sum_last`` stuck at 0 in the enable of tile 10's accumulator entry 4
  (``rtl/tile_accumulator.sv`` line 156).

The changes since the first full pass, each with the report that asked for
it:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - drain-take count registered (809445f)
     - a -267 ps path in the synthesized top (runs/06)
   * - accumulator clock gates split west and east (c6d7b9a)
     - the tile's clock tree (runs/06)
   * - reset stage repeated per tile column (f0e2df0)
     - the reset net to tiles 7 and 15, 32.3 ps short at global route (runs/09)

Outline
-------

The tile is to be sized so that its routed cells fill 58% of its core. The
routed tile of this pass has 5,147.5 um2 of cells (fill and decap left out,
taps counted, ``make physical-checks``), which is 63.3% of its 90.18 um core.
At 58% the core is 8,875 um2, so its side is 94.23 um (349 rows) and the tile
is 95.31 um square with its 0.54 um margins.

With the floorplan rules of ``flow/top_floorplan.tcl`` (tile pitch of the
tile plus 6 um on the 0.432 um lattice, 3.51 um edge strips, the present
7.56 um centre channel, the column at 50% for the top's 6,282 um2 of
synthesized cells, and the 3.24 um east strip), the outline is:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die width
     - 877.014 um
   * - die height
     - 205.2 um
   * - die area
     - 179,963 um2 (4.3 : 1)
   * - tile
     - 95.31 x 95.31 um, pitch 101.52 um
   * - channels
     - tiles 6.21 um, centre 7.56 um

The layouts of this pass use the smaller tile (91.26 um, 848.34 x 197.1 um,
167,208 um2), so they do not yet meet the 58% target. The tile's
utilization stays a listed miss until the tile is rebuilt at the declared
size. The figures are computed from the formulas of the floorplan scripts,
not from a floorplan run at the new size.
