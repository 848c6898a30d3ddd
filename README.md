# sapphirine-moe

sapphirine-moe is the ternary mixture-of-experts FFN partition of the serving
accelerator, in ASAP7 at 1.0 GHz. For each window of up to 32 tokens it routes
every token to its two best of 16 experts, streams the tokens' INT8
activations down two chains of eight compute tiles that hold 2-bit-coded
ternary weights, and writes the gated, rounded sum of the two expert outputs
to the output buffer. It is built as one tile (`moe_tile`, hardened once and
placed 16 times in two rows) and a top (`sapphirine_moe`) with the router,
queues, sequencer, combine and register block in a column at the west end.

![top after its repair stage's route (runs/16): the west column, the trunk in the centre channel, 16 tile abstracts](runs/pictures/top_route.png)

![routed tile: weight store (north), trees, drain and chain slices, accumulators](runs/pictures/tile_routed.png)

The design is **not signed off**. The RTL was frozen at runs/10 and changed
once since, in the combine's pending second words (runs/22). The outline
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
ps short (runs/15). A rebuild from an empty build folder on a new machine
(`make -k signoff-tile`, commit 81b1965) gives the same figures stage by
stage and its own SIGNOFF PASS moe_tile, with the same recorded figures
(runs/19).

The top was rebuilt on that tile's views and judged by a whole `signoff
run` in both modes (runs/16, from commit `f857af5` on). Setup and
hold are met at SS and FF, the RTL proof, equivalence, the grid, scan and
crossings pass, and every chain and drain net crosses its channel straight
since the supply stacks were taken out of the channels. It is
not signed off because its detailed route is not converged: both route
stages stop after their first pass, which takes about an hour at 12
threads, and the repair stage's route leaves 17,437 violations, 96% of them
in the west column. The router's shorts, the deck's markers there, the
clock pin slew of the column reset copies, 10 scan-enable pins 3.7 ps
over the slew limit at FF and the IR drop with the supplies fed at the
assumed bumps were the other misses of that run. Commit 20cd6ac gives the
top M7 straps over the tiles and a fixed tree for the reset copies: trials
on a new route of the top put the drop at the bumps at 1.33% and 1.16%
and pass the clocks check (runs/17), and no grid pad is wider than the deck
allows, but no whole run has judged them yet. A trial of the top's route
without the pass cap (runs/19) cleared the west column in a few passes and
left about 500 markers on the trunk's M4 and M5 drops and beside the
weight ports' tracks, whose causes commit 8337d93 removes; from commit
ee62500 both top routes run to convergence, which no whole run has done
yet. From commit d87ea31 the clock gates of both levels are SLVT and the
top's trunk runs on 0.16 um M6 and M7 wires with repeaters 200 um apart
(runs/20); the tile rebuilt with them converged in its route and repair
stage and was stopped in its clock leaf stage (runs/21), so neither level
has a sign-off run on them yet. A further rebuild of the tile from an empty
folder (runs/22) routed clean but stopped in its repair stage at 396 router
violations beside the clock gates, so the tile of runs/22 is not signed off
either. Every open item is listed in `signoff/pending`.

## Targets and measured figures

Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup
uncertainty, hold at FF with 8 ps. Tile figures come from the tile placed
at 0.62 (commit `e7ad91e`, runs/12), with its repair stage (commit
`60445f5`, runs/13) and its clock leaf copies and hold round (commit
`29cebcc`, runs/15), and judged by `signoff run`, top figures
from the top of runs/16 on that tile and its sign-off run, unless the row
says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| expert figure, 2048 x 2048, 8 tokens | at most 8,192 cycles | 8,192 | top bench `workload` |
| window figure (workload) | recorded | 24,900 cycles | same run (runs/22) |
| second-word rate | C x P x n from in_dim 512 | 256 at in_dim 1024 (read-back latency 1), 512 at in_dim 2048 (latency 17); 252 against 128 at in_dim 512, open | top bench `workload`, runs/22 |
| scan_en, shift | settled by the next edge after a change 1.0 to 1.5 ns after a clk edge | tile SE net +879.8 ps against its 3 ns share at its tree stage; the top not yet timed | runs/22 |
| core clock, tile | 1.0 GHz at SS | setup +19.0 ps at SS, hold +1.1 ps at FF, SIGNOFF PASS | runs/15 |
| core clock, top | 1.0 GHz at SS | setup +10.3 ps at SS, hold +3.4 ps at FF (sign-off) | runs/16 |
| tile cells | 24,000 planned, 48,000 locked | 30,841 synthesized, 34,416 routed | `make tile-synth`, runs/07 |
| top cells | 17,000 to 20,000 planned, 34,000 locked; sign-off's size check allows 1.5 times that synthesized (51,000) | 49,569 synthesized with four pending entries (runs/22); 44,407 (`582ea11`) and 50,240 placed before | `make top-synth`, runs/14 |
| tile utilization | 58% (the utilization check's limit) | 57.5% routed | runs/12 |
| SLVT share | at most 28% | tile 19.85%, top 20.47% | runs/16 (tile of runs/15) |
| hold buffers | under 8% of cell area | tile 0.98%, top 1.46% | runs/16 (tile of runs/15) |
| channels | at most 10 um | 26 channels, widest 7.56 um | runs/16 |
| chain and drain wires | no jog, at most channel + 2 um | all 6,958 nets straight, at most the channel + 0.126 um | runs/16 |
| outline | about 4 : 1 | 848.34 x 197.1 um routed; 900.774 x 205.2 um with the new tile and column (4.4 : 1), routed to pass 0 | runs/09, runs/14 |
| tile insertion and skew | 250 ps budget | 221.1 to 311.3 ps, mean 271.9 ps, skew 90.1 ps (port driven by BUFx2); clock pin slew at TT within 60 ps (sign-off's clocks check) | runs/15 |
| top trunk | 320 ps budget | tile pins at 463.5 to 469.6 ps after the tree (runs/14, runs/16); from commit d87ea31, 305.0 to 311.1 ps at SS with the trunk nets routed alone and extracted, not yet in a whole run | runs/20 |
| insertion, flat | 595 ps, skew 100 ps | flat at SS: tile flops 632.9 to 696.6 ps, top flops 665.6 to 738.4 ps, skew 105.4 ps | runs/16 |
| adjacent tiles | within 20 ps | mean tile latencies within 6.0 ps, flat | runs/16 |
| tile-to-tile paths | setup and hold at both corners | all met flat: setup +251.9 ps and hold +197.7 ps at SS, hold +63.7 ps at FF | runs/16 |
| static IR drop | 1% tile, 2% top, 3% in all | tile 0.32%; top 1.33% (VDD) and 1.16% (VSS) fed at the assumed bumps on the M7-strap grid, 1.650% in all on VDD (`--only power,ir` on the route of runs/17); 2.94% and 2.53% on the grid of runs/16 | runs/15, runs/17 |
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

- The top rebuilt on the signed-off tile, to GDS, with a whole sign-off
  run in both modes (runs/16): setup, hold, the RTL proof, equivalence,
  grid, crossings and coverage pass there, and every miss is listed.
- Chain and drain nets cross their channels straight: the supply stacks in
  the tile channels are removed after the grid is built (runs/16).
- The scan shift simulation passes on all 10 chains of the final top
  netlist, and the four-state reset simulation on the final tile and top
  netlists (runs/16).
- The tile bench checks the drain port's idle payload, which catches the
  mutant that survived in runs/15 (30 of 30 caught, runs/16).
- The tile from an empty build folder: `make -k signoff-tile` repeats every
  stage's figures and the sign-off run's recorded figures, SIGNOFF PASS
  moe_tile (runs/19).

Open:

- The top's detailed route. In runs/16 both route stages stopped after
  their first pass and the repair stage's route left 17,437 violations,
  96% of them in the west column; the routing, drc and lvs shorts rows in
  `signoff/pending` come from them. A trial route without the cap (runs/19,
  pre-route tile views, 7 threads) went from 13,818 violations after pass 0
  to 490 after pass 8 in 3.7 hours, with 18 left in the column after pass
  5; the rest were rectangle-only markers on the trunk's M4 and M5 drops
  and spacing markers between weight port wires and the strips' M5 straps.
  Commit 8337d93 removes both causes and from commit ee62500 the route
  stages run without a cap; no route has run with them to the end.
- The column reset copies' clock pins read up to 170.6 ps at TT against the
  60 ps limit (6 pins) in runs/16. From commit 20cd6ac they hang from a
  fixed tree with a buffer beside each copy, and `signoff run --only
  clocks` on the route of runs/17 passes all 16 items (worst clock pin
  27.2 ps at TT). No whole run has judged it yet, and its pending row is
  removed.
- Ten scan-enable pins in the queues read 323.7 ps at FF against 320 ps
  (runs/16). The repair stage now aims 20% under the limits, and has not
  run with it.
- Flat insertion reaches 738.4 ps at the top's own flops and 696.6 ps at the
  tiles' flops, over the 595 ps cap, with 105.4 ps of skew (runs/16). The
  trunk reaches the tile pins at about 465 ps at SS against its 320 ps
  budget. Its nets were routed on M4, not on M6 as planned (runs/17). From
  commit 8db823b the top's route stage holds the clock nets that drive
  clock cells to M5-M7, which puts the trunk on M6: on global route
  parasitics the tile pins see the clock at 367 ps at SS, against 403 ps
  with the trunk on M4 (runs/18). The tile's tree reaches its flops at
  229 to 314 ps at SS before route, and its latest paths carry four or
  five delay buffers of about 19 ps each that the tree builder added for
  balance (runs/19): meeting the cap takes time out of both levels.
  Commit d87ea31 makes the clock gates of both levels SLVT, which takes
  about 24 ps off the tile's tree (273.9 ps mean before repair against
  298.3 ps), and puts the trunk on 0.16 um wires with repeaters 200 um
  apart: routed alone and extracted, it reaches the tile pins at 305.0 to
  311.1 ps at SS (runs/20). The rebuilt tile's tree stage reaches its
  flops at 215.1 to 289.7 ps at SS (runs/21); added to the trunk's
  figure, that estimates about 600 ps at the latest tile flop, still at
  the cap. No flat run has timed it. A 0.288 um trunk left three times as
  many router violations as the 0.16 um one in a probe's first pass and
  was not taken (runs/21).
- Flat timing finds hold misses of 3.9 ps at SS and 33.6 ps at FF on
  `wgt_data` inputs, whose input delay counts from a reference register
  that the SDC picks among all flops: in flat timing a flop of another tile
  with an earlier clock. The top's own run meets hold there (runs/16).
  From commit 2fe8f33 the tree stage repairs these ports' paths with their
  minimum input delay at -45 ps (2,161 hold buffers on the trial of
  runs/19, setup unchanged); flat timing has not run on it.
- IR at the assumed bumps was judged only by `--only power,ir` runs on the
  new grid (1.33% and 1.16% on the route of runs/17, whose repair stage
  did not run), not yet by a whole run. Its pending rows are removed.
  Commit 8337d93 takes 132 M5 strap pieces out of the north and south
  strips (runs/19), which no IR run has seen.
- The grid's via stacks had 1.5 um M6 and 1.6 um M7 pads, over the deck's
  640 nm maximum width (1,356 markers, runs/16). From commit 20cd6ac no M6
  or M7 pad of the grid is wider than 0.544 um (runs/17), and the deck
  finds no maximum-width marker on a finish of the first route pass of
  runs/19. There it flags the trunk's double width on M6 and M7 as an even
  multiple of the minimum width (M6.W.3, M7.W.3, on the trunk's jogs), which
  the trunk rule still has to change. From commit d87ea31 the trunk
  takes the width table's 0.16 um on both layers; no deck run has judged
  it yet.
- `make signoff` has not run end to end from a clean checkout. From an
  empty build folder, `make -k signoff-tile` at commit 81b1965 rebuilt the
  tile with the same figures at every stage and SIGNOFF PASS moe_tile in
  4.1 hours (runs/19); the top's stages, its sign-off run and the project's
  checks have not run from it. With uncapped routes the top takes several
  hours more, so the rebuild goes on from its stamps. The rebuild at
  commit aa0cafb, with SLVT clock gates and a trial top beside it (16
  threads in all), took its route 170.8 minutes and its repair stage 92.8
  minutes, and was stopped in the clock leaf stage (runs/21).
- The top's outline grows to 900.774 um with the wider column, past the
  877.014 um declared at the freeze.
- The top's `lvs` reports every tile row's n-well as having no tap at the
  row's middle (2,800 wells), which the tile's own run on its GDS does not.
  It stands as a `tool:` row; signoff 1.6d gives the same on this layout
  (runs/16), also when run again (runs/18).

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
| `make top-power-sources` | the IR feed points at the assumed bumps, written to `signoff/sapphirine_moe.sources.toml` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels |
| `make -k signoff` | both levels to GDS, `signoff run` on each, then the project's own checks; `-k` goes on to the later judgements after a FAIL |
| `make test-coverage` | line and branch coverage at both levels |
| `make sim-rows` | the top at ROWS 6 and 7 against the model |
| `make test` | the CI checks above |

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS counts), Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, the ORFS asap7 platform in `$FLOW_HOME`, and Python 3 with
numpy. `build/` holds every generated file and is never committed.
