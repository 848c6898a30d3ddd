# sapphirine-moe

sapphirine-moe is the ternary mixture-of-experts FFN partition of the serving
accelerator, in ASAP7 at 1.0 GHz. For each window of up to 32 tokens it routes
every token to its two best of 16 experts, streams the tokens' INT8
activations down two chains of eight compute tiles that hold 2-bit-coded
ternary weights, and writes the gated, rounded sum of the two expert outputs
to the output buffer. It is built as one tile (`moe_tile`, hardened once and
placed 16 times in two rows) and a top (`sapphirine_moe`) with the router,
queues, sequencer, combine and register block in a column at the west end.

![top after detailed route pass 0 (runs/14): the west column, the trunk in the centre channel, 16 tile abstracts](runs/pictures/top_route.png)

![routed tile: weight store (north), trees, drain and chain slices, accumulators](runs/pictures/tile_routed.png)

The design is **not signed off**. The RTL is frozen (runs/10). The outline
declared there (877.014 x 205.2 um) takes the tile at 95.31 um, and the top
column, widened since for routing (runs/11, runs/14), makes it 900.774 x
205.2 um (184,839 um2).

The tile is signed off: its whole `signoff run` in both modes says
**SIGNOFF PASS moe_tile** (runs/15, commit `29cebcc`), with setup +19.0 ps
at SS and hold +1.1 ps at FF. It was placed at a density of 0.62 (runs/12),
repaired on its extracted route with a 2 ps hold margin (runs/13), and then
given copies of the drivers of its two slowest clock leaves, which brought
the clock pin slew at TT under the 60 ps limit (61.96 ps before), followed
by a hold repair round for two scan stitches that the copies had left 3.1
ps short (runs/15). Its build was not rebuilt from a clean checkout.

The top has had one whole `signoff run` in both modes (runs/11), on the
layout of runs/09, which was finished without its repair stage. It fails
in 11 checks and is open in one, and each miss is listed in `signoff/pending`.
Since then the flow has changed for each cause (runs/11 to runs/13): a
wider column, synthesis without FSM recoding and with the reset register
kept apart from its copies, fixed cells turned to their rows, the column's
flops kept in the column, its gated trees balanced, its clock fed from the
trunk beside tap 0, and each tile scan chain ended on a flop beside its
scan output. With the column now at 0.36 of its area, placed at 0.45 with
a site of padding, and the global route holding M2 and M3 back by 0.6 and
0.45 (runs/14), the top reaches global route with no overflow, setup
+10.1 ps and hold +5.0 ps, and its first detailed route pass leaves 13,696
violations after 93 minutes, against 22,463 before (runs/13). Its repair
stage now restarts the router around pins without access points; its
route's first pass left 17,269 violations and the stage was stopped in its
second pass (runs/15). The top has not been finished or judged by
`signoff run` since runs/11.

## Targets and measured figures

Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup
uncertainty, hold at FF with 8 ps. Tile figures come from the tile placed
at 0.62 (commit `e7ad91e`, runs/12), with its repair stage (commit
`60445f5`, runs/13) and its clock leaf copies and hold round (commit
`29cebcc`, runs/15), and judged by `signoff run`, top figures
from the top of runs/09 (commits `f0e2df0` to `a0c289b`) and its sign-off run
in runs/11, unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| expert figure, 2048 x 2048, 8 tokens | at most 8,192 cycles | 8,192 | top bench `workload` |
| window figure (workload) | recorded | 25,154 cycles | same run |
| core clock, tile | 1.0 GHz at SS | setup +19.0 ps at SS, hold +1.1 ps at FF, SIGNOFF PASS | runs/15 |
| core clock, top | 1.0 GHz at SS | setup -62.7 ps (a pending-entry clock gate's enable), hold -5.1 ps at FF, without the repair stage | runs/11 |
| tile cells | 24,000 planned, 48,000 locked | 30,841 synthesized, 34,416 routed | `make tile-synth`, runs/07 |
| top cells | 17,000 to 20,000 planned, 34,000 locked; sign-off's size check allows 1.5 times that synthesized (51,000) | 44,407 synthesized (`582ea11`), 50,240 placed | `make top-synth`, runs/14 |
| tile utilization | 58% | 57.5% routed | runs/12 |
| SLVT share | at most 28% | tile 19.6%, top 20.2% routed | runs/11 on runs/07 and runs/09 |
| hold buffers | under 8% of cell area | tile 1.75%, top 2.27% | runs/11 on runs/07 and runs/09 |
| channels | at most 10 um | 26 channels, widest 7.56 um | runs/11 on runs/09 |
| chain and drain wires | no jog, at most channel + 2 um | 1,204 of 6,958 nets with a jog, none too long | runs/11 on runs/09 |
| outline | about 4 : 1 | 848.34 x 197.1 um routed; 900.774 x 205.2 um with the new tile and column (4.4 : 1), routed to pass 0 | runs/09, runs/14 |
| tile insertion and skew | 250 ps budget | 221.1 to 311.3 ps, mean 271.9 ps, skew 90.1 ps (port driven by BUFx2); clock pin slew at TT within 60 ps (sign-off's clocks check) | runs/15 |
| top trunk | 320 ps budget | tile pins at 463.5 to 469.6 ps after the tree | runs/14 |
| insertion, flat | 595 ps, skew 100 ps | flat at SS: tile flops 634.9 to 687.4 ps, top flops 637.2 to 829.7 ps, skew 194.8 ps | runs/11 on runs/07 and runs/09 |
| adjacent tiles | within 20 ps | mean tile latencies within 4.8 ps, flat | runs/11 on runs/07 and runs/09 |
| tile-to-tile paths | setup and hold at both corners | all met flat: setup +210.5 ps at SS, hold +63.1 ps at FF | runs/11 on runs/07 and runs/09 |
| static IR drop | 1% tile, 2% top | tile 0.32%; top not measured: its grid check found VDD in pieces (14 trunk buffers turned wrong) | runs/12, runs/11 |
| coverage | 90% of lines and branches | 100% at both levels, 3 exclusions at the top | `make test-coverage` |

## Closed and open

Closed:

- Specification (doc/), reference model (model/), tile and top RTL at full
  size, tile and top testbenches, coverage at both levels (in CI).
- RTL freeze (runs/10), after the reset stage was repeated per tile column.
- Scan: flops are swapped at the floorplan and stitched after the tree into
  4 tile chains and the top's chains 8 and 9; chains 0 to 7 run through the
  tiles and end on a clk flop beside their scan output. The scan shift
  simulation passes on the tile routed at 95.31 um (4 chains of 1,444 and
  1,445 flops) and on the top's global route netlist (runs/13).
- The tile at its declared size to GDS, and its whole sign-off run in both
  modes (runs/11); SIGNOFF PASS on the tile with the clock leaf copies and
  the hold round (runs/15).
- The top to GDS and its first whole sign-off run in both modes (runs/11),
  with every miss listed.
- A repair stage between route and finish at both levels (`flow/eco.tcl`).
- The project's own checks for `make signoff`. Run on the routed pair of
  runs/07 and runs/09: SLVT share, hold buffers and channels pass, and the
  four-state reset simulation passes on the tile RTL, the tile netlist and the
  top netlist. Utilization passes on the new tile.

Open:

- The tile's build in `build/` was taken through its tree, route and first
  repair stages by script versions that differ from the committed ones in
  the hold repair call when no input hold uncertainty is set (runs/15);
  `make tile-final` from a clean checkout has not run. A hold margin on the
  input registers in the tree stage made the global route stage stop on
  GRT-0183 three times and is off (runs/13).
- The top's misses in `signoff/pending`, from the top of runs/09. The changes
  that answer them have been taken through `make` to the first detailed
  route pass (runs/14), not finished or judged by `signoff run`.
- The top's outline grows to 900.774 um with the wider column, past the
  877.014 um declared at the freeze.
- The top's detailed route: its first pass leaves 13,696 violations after
  93 minutes at 7 threads, 94% of them in the west column, mostly on M2
  (runs/14). The repair stage now routes on from there to convergence, and
  restarts around each pin that stops the router with DRT-1231 (four pins in
  two stops, runs/15). Its first pass left 17,269 violations after 87.6
  minutes; the stage was stopped in its second pass (runs/15), so whether
  and how fast the column converges is still open.
- The top has not been rebuilt on the tile with the clock leaf copies: its
  tree, route and repair stages use the tile views of runs/13, and the new
  views will run the top again from its tree stage.
- The top's trunk reaches the tile pins at about 460 ps at SS against its
  320 ps budget. Longer repeater spans gave the same figure in the
  placement estimate, which prices clock wires at M5's resistance; a routed
  trial has to judge them.
- Flat insertion is 829.7 ps at the top's own flops and 687.4 ps at the
  tiles' flops, over the 595 ps cap, with 194.8 ps of skew.
- Chain and drain nets: 1,204 of 6,958 have a jog in the channel; the cause
  is not found.
- The top's scan shift simulation passed on all 10 chains on the netlist of
  its global route (runs/13), not on a final netlist. The IR split has not
  run on a matching pair of final layouts.
- `make signoff` has not run end to end from a clean checkout. Detailed
  routing alone took 128 minutes at the tile (runs/12) and 173 minutes for
  two passes at the top (runs/09), so the whole run does not fit one working
  session yet.
- The top's `lvs` reports every tile row's n-well as having no tap, which
  the tile's own run on the same GDS does not. It stands as a `tool:` row,
  and signoff 1.6d gives the same (runs/12).

## Using it

The test command is `make test` (CI calls it through `.ci/run`). It runs the
model's own tests, `signoff run --only lock,design,bench,mutants` at both
levels, the tile's flow through placement with its floorplan and scan check,
the top's synthesis, `signoff run --early` at both levels, and coverage at
both levels.

| target | does |
|---|---|
| `make tile-place` | tile synthesis, floorplan, power grid, placement, checks |
| `make tile-counts` | first synthesis at ROWS 6, 7 and 8 |
| `make tile-final` | tile clock tree, scan stitch, route, repair stage, clock leaf split and its hold repair, fill, GDS, extraction |
| `make top-place` | tile views, top synthesis, floorplan, power grid, placement |
| `make top-final` | top trunk and trees, scan stitch, route, repair stage, fill, GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `make test-coverage` | line and branch coverage at both levels |
| `make sim-rows` | the top at ROWS 6 and 7 against the model |
| `make test` | the CI checks above |

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS counts), Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, the ORFS asap7 platform in `$FLOW_HOME`, and Python 3 with
numpy. `build/` holds every generated file and is never committed.
