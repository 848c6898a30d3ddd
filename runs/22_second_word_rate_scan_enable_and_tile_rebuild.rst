Second-word rate, scan_en timing, utilization limit and a tile rebuild
=====================================================================

The combine held two pending second words, so an expert whose words are all
``second`` passed one word per (6 + L) / 2 cycles, L being the read-back
latency, whatever in_dim was. The top bench's workload run now adds two
windows after the 2048 x 2048 one: experts 0 to 7 with 8 tokens each, the
even ones writing only first partials and the odd ones only second words,
at in_dim 1024 (read-back answered in the cycle after the accepting edge)
and at in_dim 2048 (read-back at 17 cycles). Each expert's span is taken at
the activation port between the last beats of successive experts and held
to C x P x n.

Pending depth
-------------

Eight entries were tried first, with an adder in each entry and then with
one shared adder. Synthesized alone with the flow's script (ROWS 8), the
result unit came to:

.. list-table::
   :header-rows: 1

   * - top_result
     - cells
     - top, estimated from 44,407
   * - 2 entries, an adder each (before)
     - 12,523
     - 44,407
   * - 8 entries, an adder each
     - about 29,750 (whole top synthesized: 61,637)
     - 61,637
   * - 8 entries, one adder, binary selects
     - 24,281 (whole top: 56,225)
     - 56,225
   * - 8 entries, one adder, and-or selects, operand copied ahead
     - 20,159
     - about 52,000
   * - 4 entries, the same structure (committed)
     - 17,886
     - 49,569 (whole top synthesized)

The size check allows 51,000 cells (1.5 times the planned 34,000), so eight
entries do not fit. Four entries with one adder, and-or selects and the
operand of the next answer registered a cycle ahead were kept. Spans on
the top bench (Verilator), worst of each kind against C x P x n, and the
largest read-back latency at which every expert keeps it:

.. list-table::
   :header-rows: 1

   * - in_dim
     - C x P x n
     - 2 entries (before), latency 1
     - 4 entries, latency 1
     - 4 entries, bound
     - 8 entries, bound
   * - 512
     - 128
     - 346
     - 252 (second words)
     - none
     - 1
   * - 1024
     - 256
     - 387
     - 256
     - 6 (388 at 7)
     - 17
   * - 2048
     - 512
     - 512 (684 at latency 7)
     - 512
     - 17 (654 at 18)
     - 40

With the old RTL the workload run fails (experts 3, 5 and 7 at 387 of 256);
with four entries it passes, 256 and 256 at in_dim 1024 and 512 and 512 at
in_dim 2048 with the read-back at 17 cycles. ``expert_cycles`` stays 8,192
and ``window_cycles`` moves from 25,154 to 24,900. At ROWS 7 and 6 the in_dim
1024 window (P = 2) took 512 for both kinds with eight entries; four
entries were not run there. At in_dim 512 second words stay bound by the
pending entries, at about twice C x P x n, and with eight entries the
first-kind experts also stretched at latencies 3 to 5, since a read waits
for every earlier partial to be accepted. The 512 case is listed in
``signoff/pending``.

scan_en
-------

Both shift SDCs now leave scan_en free and give it an input delay of 1.0 to
1.5 ns after a clk edge at the top, and 1.0 to 6.97 ns at the tile (3 ns for
the tile's SE net). Read on the tile's tree stage database with placement
parasitics at SS, the SE net is a chain of about 20 buffers from the port
(2,058 ps from the port to the last SE pin). With the first trial budget of
400 ps it failed by 1,720.2 ps, and hold at the drain flops failed by 7.2
ps with a minimum delay of 0. On the committed budgets, setup from scan_en
has +879.8 ps and hold +992.8 ps. No top layout was built on the new
constraints, so the top's SE net and its arrival at the tile pins were not
timed.

Utilization check
-----------------

The check's limit is now the tile's 58% target. On a copy of the placed
tile filled to 59.0% with BUFx24 cells (``make phys-utilization-overfill``),
the check prints PASS with the old 0.60 limit and FAIL with 0.58, and the
target reports the expected failure.

Tile rebuild
------------

The build folder was lost again, so the tile was rebuilt alone from an
empty folder (``make tile-final``, 8 threads) at the flow of commit f84a552.

.. list-table::
   :header-rows: 1

   * - stage
     - runs/21
     - this rebuild
   * - placement
     - +53.3 ps, 54.7%
     - the same
   * - tree stage
     - setup +36.0 ps, hold -1.0 ps, 58.6 um2 hold buffers
     - the same
   * - global route
     - overflow 0, setup +15.8, hold +3.2 ps
     - overflow 0, setup +15.0, hold +2.1 ps, 5.4 min
   * - route
     - 0 violations, 170.8 min (16 threads on 15 cores)
     - 0 violations, 87.8 min
   * - repair stage
     - setup +2.8, hold +1.2 before repair; converged to 0 in 92.8 min
     - setup -7.9, hold +0.3, 6 slew misses before repair; 14 cells
       changed, 403 nets rerouted; stopped by the stage at 396 router
       violations after 73.8 min

The repair stage's route stayed at 396 violations for about 25 passes: 320
metal spacing, 31 shorts, 12 end-of-line keep-out, 8 cut spacing, mostly
on M1 and M2, and 323 of them name a clock net, beside the clock gates'
pins. The stage fails on them, so the leaf, hold and finish stages and the
tile's sign-off did not run, and the top was not laid out. The cause was
not found.

Function checks
---------------

``signoff run --only lock,design,bench,mutants`` on the top passes (bench 16
of 16 items, mutants 2 of 2 in 942 s), as do the coverage run and the early
runs of both levels on the new constraints. Five mutants survive (3, 4, 8,
91 and 108) and are listed in ``signoff/pending``; no better test was
written for them.
