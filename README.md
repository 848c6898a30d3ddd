# sapphirine-moe

sapphirine-moe is the ternary mixture-of-experts FFN partition of the serving
accelerator, in ASAP7 at 1.0 GHz. For each window of up to 32 tokens it routes
every token to its two best of 16 experts, streams the tokens' INT8
activations down two chains of eight compute tiles that hold 2-bit-coded
ternary weights, and writes the gated, rounded sum of the two expert outputs
to the output buffer. It is built as one tile (`moe_tile`, hardened once and
placed 16 times in two rows) and a top (`sapphirine_moe`) with the router,
queues, sequencer, combine and register block in a column at the west end.

![top routed on the RTL of 1451161 (runs/25): the west column and 16 tile abstracts](runs/pictures/top_routed.png)

![routed tile (runs/24): weight store (north), trees, drain and chain slices, accumulators](runs/pictures/tile_routed.png)

The design is **not signed off**. The RTL was frozen at runs/10 and changed
since in the combine's pending second words (runs/22, runs/25, runs/26) and to take
every port valid and ready off the data enables (runs/24).

The tile is signed off. Rebuilt from an empty build folder on a new machine
(`make tile-final`, 2 hours 16 minutes at 8 threads), its whole `signoff
run` in both modes says **SIGNOFF PASS moe_tile** (runs/24), with setup
+17.8 ps at SS and hold +3.0 ps at FF. Rebuilt again from an empty build
folder (1 hour 43 minutes), it passes again with setup +10.5 ps and hold
+2.3 ps (runs/26).

The top is not signed off. Its one whole sign-off run on a full layout
(runs/16) was on an earlier combine and tile. Setup and hold were met
there, but its detailed route had not converged, so the routing, DRC and LVS
items failed on the router's leftovers. The last top layout whose detailed
route finished is that of runs/25 (RTL of 1451161, route stage of
3e9d44e), with no router violation and no antenna net. Its repair stage,
finish and sign-off run did not run. On the current RTL (9bef775) the top
places at setup -1.9 ps and ends its tree stage at setup +2.8 ps and hold
+4.2 ps. Its route stage stops in the design repair after a global route
with no overflow, on a router error (GRT-0183) for one net into the centre
channel (runs/26). The repair stage, finish, the top's sign-off run, flat
timing and the project's top checks have not run on this RTL. The outline is 908.55 x 205.2 um (186,434
um2), against the 877.014 um declared at the freeze. Every open item is listed in `signoff/pending`.

## Targets and measured figures

Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup
uncertainty, hold at FF with 8 ps. Tile figures come from the tile of
runs/24 and its sign-off run, unless the row names runs/23. Top layout
figures come from runs/16, on the earlier combine and tile, unless the row
names a later run.

| target | specification | measured | run |
|---|---|---|---|
| expert figure, 2048 x 2048, 8 tokens | at most 8,192 cycles | 8,192 | top bench `workload` |
| window figure (workload) | recorded | 24,900 cycles | same run (runs/22) |
| second-word rate | C x P x n from in_dim 512 | every expert of every window run at C x P x n: in_dim 512 at read-back latency 1 and 4 (workload window, two rotated windows of one and two passes, a paired two-pass window), 1024 at 1 and 12, 2048 at 1 and 28; a latency sweep holds to 4 at in_dim 512, 12 at 1024 and 28 at 2048 at 2 and 16 passes | top bench `workload`, runs/26 |
| scan_en, shift | settled by the next edge after a change 1.0 to 1.5 ns after a clk edge | tile: +427.1 ps setup at SS on its 3 ns share, hold +990.2 ps at FF (sign-off); top, on its tree stage estimate: farthest tile pin at 4.39 ns against 6.97 ns, cfg_clk flops +6,726.6 ps against one shift period, no routed top timed | runs/23 |
| core clock, tile | 1.0 GHz at SS | setup +17.8 ps at SS, hold +3.0 ps at FF, SIGNOFF PASS | runs/24 |
| core clock, top | 1.0 GHz at SS | setup -1.9 ps at placement, +2.8 ps and hold +4.2 ps after the tree stage (runs/26, route stage stopped); on the RTL of 1451161 +10.5 ps and hold +5.1 ps at global route (runs/25); setup +10.3 ps at SS, hold +3.4 ps at FF in the sign-off run of runs/16 | runs/26, runs/25, runs/16 |
| tile cells | 24,000 planned, 48,000 locked | 30,841 synthesized (runs/24), 34,375 routed (runs/23) | runs/24, runs/23 |
| top cells | 17,000 to 20,000 planned, 34,000 locked; sign-off's size check allows 1.5 times that synthesized (51,000) | 50,400 synthesized, 52,693 placed | runs/26 |
| tile utilization | 58% (the utilization check's limit) | 57.96% routed | runs/23 |
| SLVT share | at most 28% | tile 19.78%; top 20.47% | runs/23, runs/16 |
| hold buffers | under 8% of cell area | tile 1.45%; top 1.46% | runs/23, runs/16 |
| channels | at most 10 um | 26 channels, widest 7.56 um | runs/16 |
| chain and drain wires | no jog, at most channel + 2 um | all 6,958 nets straight, at most the channel + 0.126 um | runs/16 |
| outline | about 4 : 1 | 908.55 x 205.2 um placed (4.4 : 1) | runs/24 |
| tile insertion and skew | 250 ps budget | 211.8 to 288.6 ps at SS, mean 250.1 ps; clock pin slew 52.0 ps at TT against sign-off's 60 ps | runs/24 |
| top trunk | 320 ps budget | 305.0 to 311.1 ps at SS with the trunk nets routed alone and extracted; 462.6 to 470.3 ps at SS on the top's tree stage estimate, which gives every clock wire M5's resistance | runs/20, runs/25 |
| insertion, flat | 595 ps, skew 100 ps | tile flops 632.9 to 696.6 ps, top flops 665.6 to 738.4 ps, skew 105.4 ps, flat at SS on the trunk before commit d87ea31 | runs/16 |
| adjacent tiles | within 20 ps | mean tile latencies within 6.0 ps, flat | runs/16 |
| tile-to-tile paths | setup and hold at both corners | all met flat: setup +251.9 ps and hold +197.7 ps at SS, hold +63.7 ps at FF | runs/16 |
| static IR drop | 1% tile, 2% top, 3% in all | tile 0.31%; top 1.33% (VDD) and 1.16% (VSS) fed at the assumed bumps on the M7-strap grid, 1.650% in all on VDD (`--only power,ir` on the route of runs/17) | runs/24, runs/17 |
| coverage | 90% of lines and branches | 100% at both levels, 3 exclusions at the top | `make test-coverage` |

## Closed and open

Closed:

- Specification (doc/), reference model (model/), tile and top RTL at full
  size, tile and top testbenches, coverage at both levels (in CI).
- RTL freeze (runs/10). The first change since gives the combine pending
  second words with one shared adder (runs/22). The second takes every port
  valid and ready off the 256-bit data enables (runs/24). The third gives
  the combine eight pending entries, reads at allocation and a read wait
  on its own address only (runs/25). The fourth queues every product in
  order behind a waiting second word, so that a turn from first to second
  words costs no result port cycle at in_dim 512, and the workload run
  measures the second-word rate at in_dim 512, 1024 and 2048 and in three
  windows that turn at every token, each at read-back latency 1 and at the
  stated bound (runs/26).
- Scan: flops are swapped at the floorplan and stitched after the tree into
  4 tile chains and the top's chains 8 and 9; chains 0 to 7 run through the
  tiles and end on a clk flop beside their scan output. The scan shift
  simulation passes on the tile of runs/23 (4 chains of 1,444 and 1,445
  flops) and passed on all 10 chains of the top netlist of runs/16.
- scan_en is timed in shift mode at both levels, from 1.0 to 1.5 ns after a
  clk edge, with 3 ns of the period for the tile's own SE net (runs/22), and
  one shift period to the top's cfg_clk flops (runs/23).
- The tile from an empty build folder to GDS and SIGNOFF PASS moe_tile
  (runs/23, and again on a new machine in runs/24). The project's
  utilization, SLVT share and hold buffer checks and the scan shift
  simulation pass on the tile of runs/24 (runs/25).
- The utilization check takes its limit from the 58% target, and fails on a
  copy of the tile filled to 59% (runs/22).
- Chain and drain nets cross their channels straight (runs/16).

Open:

- The top's layout on the current RTL (runs/26). Placement and the tree
  stage meet setup and hold, and the global route has no overflow, but the
  design repair after it stops on GRT-0183 (heap underflow in the 3D maze
  route) for a net from a column repeater to a repeater at the west mouth
  of the centre channel. Without the resistance-aware global route the
  repair passes, and setup is then -166.8 ps, under the stage's -40 ps
  floor. The routing, DRC and LVS shorts rows in `signoff/pending`, from
  the unconverged route of runs/16, stand until a sign-off run judges a
  finished top.
- scan_en at the top is timed only on the tree stage's placement
  estimate, where the farthest tile pin sees it at 4.39 ns against the
  6.97 ns budget (runs/23). No routed top has been timed by a sign-off
  run, which times scan_en in shift mode on extracted parasitics at both
  corners (runs/25 routed, runs/26 stopped at global route).
- Flat insertion was 738.4 ps against the 595 ps cap, with 105.4 ps of
  skew, on the trunk before commit d87ea31 (runs/16). The 0.16 um trunk
  routed alone reaches the tile pins at 305.0 to 311.1 ps at SS (runs/20)
  and the tile's flops lie 209.5 to 290.0 ps behind its clock pin
  (runs/23), which puts the latest tile flop at about 600 ps. No flat run
  has timed it.
- Flat timing found hold misses of 3.9 ps at SS and 33.6 ps at FF on
  `wgt_data` inputs (runs/16). The top's tree stage now repairs those paths
  with their minimum input delay at -45 ps, which no flat run has timed.
- Ten scan-enable pins in the queues read 323.7 ps at FF against 320 ps
  (runs/16). The repair stage now aims 20% under the limits and has not run
  at the top since.
- IR drop at the top: 1.33% (VDD) and 1.16% (VSS) with `--only power,ir` on
  the route of runs/17. No whole run has judged the current grid.
- DRC at the top: no deck run has judged the 0.16 um trunk on M6 and M7.
- The outline is 908.55 um long, past the 877.014 um declared at the
  freeze (runs/24).
- The top's `lvs` reports every tile row's n-well as having no tap at the
  row's middle (2,800 wells), which the tile's own run on its GDS does not.
  It stands as a `tool:` row (signoff 1.6d, runs/16 and runs/18).
- Six of the top's mutants survive (3, 4, 5, 9, 91 and 108) on the RTL of
  9bef775, where the check catches 26 of 30 and 18 of 20 control mutants
  (runs/26). 3 rewrites a result queue entry's kind bit in the cycle of its
  read-back answer, after the only reader of that bit has passed the entry.
  On the RTL of runs/23 each of 4, 5 and 91 was run in lock step beside the
  RTL over 265 bench runs with no output difference. 9 was proved
  equivalent on the RTL of runs/24 and is undecided since. 108 takes the
  reset off the read-back request slice, which also clears on the early
  reset copy, so only a one-cycle rst_n pulse could show it. No test
  catches them (`signoff/pending`).
- `make signoff` has not run end to end from a clean checkout. The tile's
  part did (`make tile-final` and `make signoff-tile`, runs/23 and
  runs/24), and the tile was rebuilt from an empty build folder again in
  runs/26. The top's part reached its detailed route on the RTL of
  1451161 (runs/25) and its global route on 9bef775 (runs/26).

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
