Reset copies, south-row tracks and the repair stage
===================================================

Three faults found in the runs of runs/07 and runs/08 were fixed before the
top was routed: the reset net to the far tiles, the M6 tracks of the mirrored
tiles, and the tile's misses at sign-off. Commits f0e2df0 onwards.

Reset to the far tiles
----------------------

With views from the routed tile, the reset path from ``core_reset_n_reg`` to
``rst_n`` of tiles 7 and 15 was 32.3 ps short at global route, and the
route stopped at its floor of -30 ps. The register stood in the column and
its net ran about 750 um through 14 repeaters (660 ps).

The second reset stage is now repeated once per tile column
(``g_column_reset``, eight registers marked keep, which synthesis keeps apart
because ``flow/synth.tcl`` gives the kept signals' registers the keep
attribute). Each copy samples the same first stage on the same edge, so the
reset timing seen at every port is unchanged. The top bench (16 runs) and
coverage pass on the change. The tile's netlist came out byte for byte the
same after the synthesis script changed.

``flow/top_place.tcl`` moves each copy, and the inverter behind its QN, into
the centre channel under its column's two ``rst_n`` pins. The first try moved
only the flop. Its inverter stayed where global placement had put it, 600 um
away, and the path went out and back.

.. list-table::
   :header-rows: 1

   * - placement
     - worst setup (ps)
     - worst to tile pins (ps)
   * - one reset register (runs/03 floorplan, routed tile views)
     - -32.3 at global route
     - -32.3
   * - copies, inverter left behind
     - -80.6
     - -80.6
   * - copies with their inverters
     - -2.6
     - +138.8

On the column's clock tree the copies held every column flop back to the
farthest copy: the column's flops arrived at 618.9 ps before delay matching,
against 314.4 ps without the copies, and one matching buffer then jumped them
to 1,018.6 ps (setup -224.8 ps, hold -210.5 ps). The copies now have a tree
of their own (``clk_column_reset``), whose root stands beside the column's
and moves behind the same delay buffers.

M6 tracks of the south row
--------------------------

The first top route printed DRT-0418 ("has no pins on routing grid") for all
496 M6 pins of each mirrored tile. The tile's M6 pins sit at one residue of
the 64 nm pitch, and a mirrored tile puts them at another. The floorplan's
search over the centre channel can align the M4 pins of both rows, and it
can be shown that no channel height aligns M4 and M6 together (the two
conditions differ modulo 16 nm).

The top now has two M6 track patterns: the north row's offset above the
middle of the centre channel, and the south row's below it, at least one
pitch apart where they meet. After the change, none of the 7,936 M6 tile pins
is off a track. A trial detailed route of the database of runs/08 with the
split tracks (6 threads, stopped at 20% of its first pass) against the first
route (10 threads):

.. list-table::
   :header-rows: 1

   * - first pass
     - 10%
     - 20%
   * - one M6 pattern
     - 14,403 violations
     - 18,551
   * - south-row pattern
     - 6,051
     - 6,083

Repair stage on the extracted route
-----------------------------------

``flow/eco.tcl`` is a stage between route and finish at both levels
(``6_eco.odb``). It reads the routed database with parasitics that
``flow/extract.tcl`` wrote in a session of its own, turns any cell that is
upside down against its row, runs repair_design aiming 15% under each slew
and load limit, repair_timing for setup and hold, legalizes only new and
resized cells, and routes the touched nets again. A pin that loses its access
points (DRT-1231) has its cell's nets unrouted, and the route runs again.

Two faults were found while it was written:

- The first orientation test compared names and turned 335 cells: the root
  buffer and the east end caps of 334 rows, which are mirrored left to right
  and keep their rails. Only a cell that is upside down is turned now.
- Extraction in the same session dropped the router's patches, and the
  router then found 511,268 violations at 30% of its first pass. Extraction
  now runs in its own session.

Top tree and route
------------------

The top was rebuilt from synthesis (44,517 cells of its own) with 10 threads
for the tree and route, against views from the routed tile of runs/07.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - setup -2.6 ps (TNS -2.6 ps), worst to tile pins +138.8 ps, 50,322 cells, SLVT 17.9%
   * - tree, delay matching
     - column flops 374.1 ps before, 752.2 ps after 11 buffers, tile flops 749.3 ps
   * - tree, after repair
     - setup +2.9 ps, hold +3.8 ps, tile pins at 466.0 to 468.4 ps
   * - global route
     - overflow 0, setup -34.0 ps (TNS -1,499 ps), hold +4.6 ps, 14.1 minutes

The reset paths to the tiles no longer appear among the misses. The worst
paths at global route are the weight inputs to the tiles (``wgt_data`` to
the tile pins, -34.0 ps). Their 400 ps budget is counted from the column's
mean clock arrival, which the helper takes at a flop on a gated branch of
the column (803.6 ps), while the tiles' flops see the clock at about
749 ps. The reset copies' tree root had been moved by the tree builder to
the copies' centre, 450 um east, so the column's last delay buffer drove that
wire as well (232 ps of slew at the column root). The root is now fixed in
place, which has not been run yet. The flow also times the chain's return
from the east copies to the column at 1 GHz with ``scan_en`` free (-30.4 ps);
sign-off times those links only in shift mode, at 10 ns.

``-droute_end_iter 1`` runs two passes, 0 and 1, not one. Detailed routing
took 173 minutes at 10 threads and left 6,268 violations, with no antenna
net (``6_route_summary.rpt``).

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
   * - violations
     - 26,526
     - 6,268

Of the 6,268 markers, 5,934 lie in the west column, almost all on M2 to M4
(Lef58EolKeepOut 2,437, metal spacing 1,401, shorts 1,050). The rest are in
the centre channel (188), the edge strips (83) and the tile channels (63).
The column was sized for its synthesized cells at 50%, and the tree and
repair brought it about 4,000 hold buffers more, so the next pass needs a
wider column before more router passes.

Top finish without the repair stage
-----------------------------------

With no time left for the repair stage's passes, the routed database was
finished directly (``STAGE_FINISH_DB=6_route.odb``, 3 minutes): fill, DEF,
netlist, a merged GDS with the tile's GDS of runs/07, and one extraction.
The flow's own figures on the extracted top with the tile views
(``6_final_summary.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup at SS
     - -62.7 ps (TNS -4,579 ps), ``u_result.pend_head[0]_reg`` to the enable
       of the pending-entry clock gate ``u_result.g_pend[0].u_gate``
   * - worst hold at FF
     - -4.0 ps (TNS -19.2 ps), the register port's inputs on cfg_clk
   * - mean clock arrival at the top's clk flops
     - 694.2 ps at SS, 480.4 ps at FF

The GDS carries the 6,268 router violations and the runs/07 tile with its
upside-down root buffer.

A partial sign-off run on it (``signoff run signoff/sapphirine_moe.toml
--only lock,placement,routing,antenna -j 12``, 15 minutes) gave SIGNOFF FAIL:
placement passed (4 of 4), antenna is not applicable on this kit, and routing
failed 35 of its 39 items, for example 1,170 Lef58EolKeepOut markers on M2,
206 cut-spacing markers on V3 and 33 cut shorts on V2, nearly all in the
column. The whole run in both modes was not made.

Tile repair stage
-----------------

``make tile-eco`` at 5 threads on the routed tile of runs/07 (commit
a0c289b): the root buffer was turned, repair_design inserted 9 buffers on 8
nets at the 15% margin, repair_timing found no setup miss and inserted 28
hold buffers. With the 38 changed cells and their neighbours within 2 um,
3,142 cells and 4,881 nets lost their wires.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
   * - violations
     - 10,435
     - 1,157

Each pass walks the whole tile (about 40 minutes at 5 threads), and the
unrouted neighbourhood was far larger than the changes, so the route had to
clean up nearly a seventh of the tile's nets. The third pass was stopped at 70% (888 violations) to keep memory for the
top's route, which with both runs left under 5 GB free. Finish, GDS and a new
sign-off run of the tile were not reached. A 2 um neighbourhood is more than the one pin that stopped the
router needed; a smaller one, with the router's report of the failing pin
read from its log, is the better next step.

Not reached
-----------

In this session the top's repair stage, hand-off views and sign-off run, the tile's repaired GDS and sign-off run, and
the project's checks that need the final files of both levels (flat timing,
flat insertion and skew, chain wires, IR split, top scan shift, reset
simulation on the final netlist). ``make signoff`` was not run end to end
from a clean checkout.
