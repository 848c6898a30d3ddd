Scan chain ends, input hold margin and the top's route on the real tile views
=============================================================================

This pass ended the top's tile chains on a flop beside their scan outputs,
took the top through ``make`` from its views to detailed routing on the
views of the tile of runs/12, tried a hold margin for the tile's input
registers, and ran the tile's repair stage again with a 2 ps hold margin.
Commits a72d4d8 onwards. The top's back end ran at 7 threads and the tile's
at 8, side by side.

Scan chain ends at the top
--------------------------

On the top of runs/12 the global route stopped at its -40 ps floor on the
func-mode ``scan_out`` ports of tiles 7 and 15 (-49.9 ps): the last tile's
``scan_out`` pin drove the port 800 um away through 18 repeaters, inside the
port's 100 ps outside budget. The tree stage now ends each of chains 0 to 7
on the clk flop nearest its port's output buffer (``scan_end_on_flop`` in
``flow/scan.tcl``): the net into the output buffer goes to that flop's SI,
and its QN drives the buffer. The eight flops (all ``u_fork.u_tag_fifo``
entries beside the west edge) leave chain 8, which has 6,572 flops. The
chain file lists each of chains 0 to 7 with ``"tiles": 8`` and its end flop.

``tb/scan/scan_chains.py`` reads the new entries: a chain's length is the
tiles' chains plus the flops listed. It was run on hand-made netlists and
chain files in a scratch folder: the good file gives lengths 9 for chains 0
to 7, and it fails on a chain through 7 tiles (``chain 3 runs through 7
tiles, expected 8``) and on chain 8 with tiles (``chain 8 runs through 8
tiles, expected none``).

The scan shift simulation of the top (``make scan-shift-sim-top``, with the
netlist written from the top's global route database and the final tile
netlist and chain file of runs/12) passed on all 10 chains in 2,277 s:
chains 0 to 7 of 11,553 and 11,561 flops, chain 8 of 6,572 and chain 9 of
145, each with every flop seen and no unknown or wrong sample. It has not
run on the top's final netlist.

Top through make
----------------

``make top-route`` ran the views (one corner per session), the floorplan,
the grid, placement and the tree stage on the views of the tile of runs/12
(``TILE_INSERTION_PS`` 271.2), then the route stage:

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement
     - 50,022 cells, 47,715 of them in the column
   * - tree stage
     - 29 trunk buffers; tile pins at 458.5 to 464.7 ps at SS; column flops
       at 755.2 ps against the tiles' 732.7 ps, no delay buffer before the
       column root; 12 delay buffers before the reset copies' root; setup
       +3.6 ps, hold +3.0 ps with 1,393 hold buffers for 1,097 endpoints
   * - global route
     - no overflow, setup +7.2 ps, hold +5.5 ps, one pin over the slew
       limit (328.1 ps against 320 ps), 5.2 minutes
   * - detailed route, pass 0
     - 95 minutes at 7 threads, 22,463 violations
   * - detailed route, pass 1
     - 10% after 20 minutes, then stopped

At that rate the route stage's two passes would not have ended within the
working session, so the route stage now stops after pass 0
(``TOP_DRT_END_ITER`` 0) and the repair stage goes on from there, and the
route stage was run again that way (``make -o build/sapphirine_moe/5_cts.odb
top-route``): the same global route figures, and pass 0 again left 22,463
violations after 110.6 minutes of routing, with no antenna net. The
database was written with them (``6_route.odb``).

Where the violations sit (the router's report, binned by x in 50 um steps
with a script in a scratch folder): 15,715 at x below 50 um and 5,815 from
50 to 100 um, that is 96% in the west column; every other bin holds 9 to 212.
By rule: 8,061 ``Lef58EolKeepOut``, 4,596 to check again, 3,806 metal
spacing, 3,233 shorts; by layer: 11,778 on M2, 5,855 on M3, 2,725 on M4.
The column is placed at 0.42 of its area but the router cannot finish its
M2 and M3 there; that is the next thing to take apart, before another pass
is spent on it.

.. image:: pictures/top_route.png

The top was not finished, and its sign-off run was not repeated.

Input hold margin
-----------------

The tile of runs/12 had hold +3.6 ps after the global route stage and
-8.3 ps at FF in sign-off, on 101 endpoints: 82 ``u_chain.skid_beat``
registers behind ``act_in_data`` and ``act_in_tag``, 17
``u_weights.incoming_row`` registers behind ``wgt_data``, and two inside
the accumulator. An input's budgets count from the register nearest the
mean clock arrival, which the SDC picks again in every session: in
sign-off it was ``u_accumulator.accumulators[468]_reg``, whose clock came at
159.8 ps at FF against 190.1 ps at ``skid_beat[16]``.

The tree stage can now give the registers that the input ports reach
through logic alone (1,129 at the tile, 1,673 at the top) a larger hold
uncertainty on their clock pins while it repairs hold, with their SI pins
left out of hold, and then repair all paths again with the SDC's own
(``repair_hold_two_pass`` in ``flow/common.tcl``). A probe on the routed
tile showed the pin uncertainty taken in full (``skid_beat[16]`` from
-8.25 ps to -20.25 ps at 20 ps) and removed again.

- **Tile, 20 ps.** The tree stage ended at setup +17.5 ps and hold -1.8 ps,
  with 1,520 hold buffers (2.1% of the cell area, against 3.2% in runs/12).
  Its global route stage then stopped in three runs inside hold repair, on
  ``GRT-0183`` (heap underflow during 3D maze routing) on the clock net
  ``clknet_0_u_weights.g_row[3].current_clk``, once with the input pass at
  global route too, once with a plain repair, and once with a second repair
  after the error, which then stopped at the end of the incremental route on
  ``GRT-0171``. So the margin is off again (``TILE_INPUT_HOLD_UNCERTAINTY``
  empty) and the committed tile flow is the one that built the tile of
  runs/12. A first try that left the SI pins in had made 2,263 endpoints
  miss before repair, nearly all of them SI pins.
- **Top, 20 ps,** on a scratch copy of the tree stage with stand-in views:
  hold buffers in front of ``res_ready``'s fanout cost its 500 ps input
  budget 26.5 ps of setup (-26.5 ps, -3.8 ns in all) after the tree. The top
  runs with the margin off.

Tile repair stage with a 2 ps hold margin
-----------------------------------------

The repair stage (``flow/eco.tcl``, ``STAGE_HOLD_MARGIN`` 2, 8 threads)
ran on the route of runs/12 and the extraction that ``make tile-eco``
had written from it in runs/12, in a scratch folder, with
the settings that ``make tile-eco`` passes. It inserted 4 buffers for slew
and 151 hold buffers for 151 endpoints, and routed 1,378 nets again (876
cells with their neighbours), against 282 cells and 2,434 nets with the
5 ps margin in runs/12. Its detailed route converged in six passes with no
DRT-1231 this time:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations left
     - 4,284
     - 477
     - 392
     - 6
     - 1
     - 0
   * - minutes
     - 38
     - 35
     - 18
     - 12
     - 1
     - 4

111.6 minutes of detailed routing in all, no antenna net. The database was
copied into the tile's build folder and taken on by ``make -o
build/moe_tile/6_eco.odb tile-final`` (fill, GDS, extraction) and ``make
top-views``. The finish stage's own figures on the extracted layout: setup
+19.1 ps at SS, hold +0.8 ps at FF, insertion 221.5 / 271.8 / 311.3 ps at SS
(mean 271.8 ps), skew 89.8 ps.

``signoff run signoff/moe_tile.toml -j 6 --record`` (1,219 s) then said::

  SIGNOFF FAIL moe_tile (not signed off): 24 passed; failed: slack, clocks

- **slack** fails only because the pending row for the tile's hold had
  nothing left under it: hold is +1.2 ps at FF (``hold_slack_ns``
  0.001165), setup +19.1 ps at SS. The row is removed.
- **clocks** fails on clock pin slew at TT in both modes: 4 of 5,778 pins
  over the 60 ps limit, ``u_accumulator.accumulators[1044]``, ``[1051]`` to
  ``[1053]``, at 60.3 to 62.0 ps. The same route before the repair stage
  had 57.9 ps at worst (runs/12), so the reroute around the new cells
  lengthened that leaf net. The repair stage loads the SS and FF corners
  only and so does not see this limit at TT. It is listed in
  ``signoff/pending``.
- Everything else passes, the deck on 36 of the 100 windows, IR drop and
  the grid, LVS, the electrical limits and power (17.38 mW).

With the pending file changed, ``signoff run signoff/moe_tile.toml --only
slack,clocks -j 6 --out build/signoff/pend_tile_s6`` gave slack 30 of 30
items passed and clocks open on the listed row.

The layout picture of the tile is drawn again from this database.
