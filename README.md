# sapphirine-moe

sapphirine-moe is the ternary mixture-of-experts FFN partition of the serving
accelerator, in ASAP7 at 1.0 GHz. For each window of up to 32 tokens it routes
every token to its two best of 16 experts, streams the tokens' INT8
activations down two chains of eight compute tiles that hold 2-bit-coded
ternary weights, and writes the gated, rounded sum of the two expert outputs
to the output buffer. It is built as one tile (`moe_tile`, hardened once and
placed 16 times in two rows) and a top (`sapphirine_moe`) with the router,
queues, sequencer, combine and register block in a column at the west end.

![top after global route: the west column, the trunk in the centre channel, 16 tile abstracts](runs/pictures/top_global_route.png)

![routed tile: weight store (north), trees, drain and chain slices, accumulators](runs/pictures/tile_routed.png)

The design is **not signed off**. The RTL is frozen (runs/10), with the
outline that 58% tile utilization gives declared there: 877.014 x 205.2 um
(179,963 um2). The layouts of this pass still use the smaller 91.26 um tile.

The tile is routed with no router violations and has a GDS and a whole
`signoff run` in both modes (runs/07). Its misses are in `signoff/pending`: a
clock buffer placed upside down in its row shorts the rails, 38 scan-enable
pins are over the slew limit, and one input path misses setup by 1 ps. A
repair stage on the extracted route (`make tile-eco`) turns the buffer and
repairs the rest; its run had not converged when these records were written
(runs/09).

The top has been routed through two detailed-route passes against the
routed tile's views. It has 6,268 router violations left, 5,934 of them in
the dense west column, and no antenna net (runs/09). Its repair stage and
sign-off run were not reached. It was finished without that stage
into a GDS, on which the flow reads -62.7 ps of setup at SS and -4.0 ps of
hold at FF.

## Targets and measured figures

Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup
uncertainty, hold at FF with 8 ps. Tile figures come from the routed tile of
commit `04af70d` (runs/07), top figures from the runs of commits `f0e2df0`
to `a0c289b` (runs/09), unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| expert figure, 2048 x 2048, 8 tokens | at most 8,192 cycles | 8,192 | top bench `workload` |
| window figure (workload) | recorded | 25,154 cycles | same run |
| core clock, tile | 1.0 GHz at SS | worst setup -1.0 ps (one input path), hold 0.0 ps at FF, extracted | runs/07 |
| core clock, top | 1.0 GHz at SS | -62.7 ps extracted without the repair stage (pending-entry clock gate enable), hold -4.0 ps at FF; -34.0 ps at global route | runs/09 |
| tile cells | 24,000 planned, 48,000 locked | 30,841 synthesized, 34,416 routed | `make tile-synth`, runs/07 |
| top cells | 17,000 to 20,000 planned, 34,000 locked | 44,517 synthesized, 50,322 placed | `make top-synth`, runs/09 |
| tile utilization | 58% | 58.0% of the scan netlist at the floorplan, 63.3% routed | runs/07 |
| SLVT share | at most 28% | tile 19.6% routed, top 17.9% placed | runs/07, runs/09 |
| hold buffers | under 8% of cell area | tile 1.75% (89.5 um2); top not measured | runs/06 |
| channels | at most 10 um | 6.372 um, centre 7.56 um | runs/03 |
| outline | about 4 : 1 | 848.34 x 197.1 um in this pass; 877.014 x 205.2 um declared | runs/09, runs/10 |
| tile insertion and skew | 250 ps budget | 241.9 to 324.9 ps, skew 83.1 ps (port driven by BUFx2) | runs/07 |
| top trunk | 320 ps budget | tile pins at 466.0 to 468.4 ps, estimated after the tree | runs/09 |
| insertion, flat | 595 ps, skew 100 ps | about 749 ps at the tile flops by estimate, not measured flat | runs/09 |
| adjacent tiles | within 20 ps | tile pins within 2.4 ps, estimated | runs/09 |
| static IR drop | 1% tile, 2% top | not measured: the tile grid check failed on one flipped cell | runs/07 |
| coverage | 90% of lines and branches | 100% at both levels, 3 exclusions at the top | `make test-coverage` |

## Closed and open

Closed:

- Specification (doc/), reference model (model/), tile and top RTL at full
  size, tile and top testbenches, coverage at both levels (in CI).
- RTL freeze (runs/10), after the reset stage was repeated per tile column.
- Scan: flops are swapped at the floorplan and stitched after the tree into
  4 tile chains and the top's chains 8 and 9; the scan shift simulation
  passes on the routed tile (4 chains, lengths 1,444 and 1,445).
- The tile's flow to GDS and its whole sign-off run in both modes.
- A repair stage between route and finish at both levels (`flow/eco.tcl`).
- The project's own checks for `make signoff`: scan shift and reset
  simulations, SLVT share, hold buffers, utilization, channels, chain and drain
  wires, IR split, clock-path slew, flat insertion, skew and timing.

Open:

- The tile's sign-off misses, each in `signoff/pending` with its figure,
  until the repair stage's run is finished and signed off again.
- The tile is at 63.3% utilization routed, over the 58% target. The
  declared outline sizes the tile for 58%, and the next pass rebuilds it.
- The top's 6,268 router violations (the column needs more room), its
  repair stage, sign-off run and the project checks that need its final files.
- The clock insertion is about 150 ps over the 595 ps cap by estimate: the
  trunk stages are slower than planned.
- The weight inputs reach the tiles 34 ps late at global route: their budget
  is taken from the column's mean clock arrival, which lies on a gated branch
  after the tiles' flops.
- `make signoff` has not run end to end from a clean checkout: the stages
  were run one at a time in one build folder (runs/09).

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
| `make tile-final` | tile clock tree, scan stitch, route, repair stage, fill, GDS, extraction |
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
