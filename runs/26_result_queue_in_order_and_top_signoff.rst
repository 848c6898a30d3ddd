Result queue in product order, and the top laid out on it
=========================================================

The build folder was empty at the start of this run, so the tile was
rebuilt from synthesis (`make tile-final`, 8 threads) on the RTL of runs/24,
and the top from synthesis on the RTL below.

Second-word rate at in_dim 512
------------------------------

At in_dim 512 (C = 16) a pass gives one word per cycle to the result port,
so a port cycle that idles is lost for the rest of the window. The combine
wrote a first word in its arrival cycle and a second word about 4 + L
cycles later, after its read-back. Each turn of the product stream from
first to second words left the port idle for a cycle while no sum was
ready, and the workload window with four such turns was the only one run.

The workload run gains three in_dim 512 windows (records 4 to 6): token s
ranks experts s mod 8 and (s + 1) mod 8 at one and at two passes, so
experts 1 to 6 turn at every token, and the paired window at two passes.
Each runs at read-back latency 1 and at the bound. On the RTL of 43a59b3
at L = 1 they fail:

.. code-block:: text

   FIGURE rotated_512x128_span 229
   FIGURE rotated_512x256_span 357
   FIGURE paired_512x256_span 348
   rotated_512x128_span, rb_latency 1, expert 3 (mixed words) 229 of 128, expert 5 (mixed words) 229 of 128, expert 7 (second words) 229 of 128
   paired_512x256_span, rb_latency 1, expert 7 (second words) 348 of 256

The fix (9bef775) queues every product that arrives while a second word
waits, first words too, so the port writes in product order at a fixed lag
of about 4 + L cycles. A product goes straight to the port only while the
queue is empty. Reads are issued in entry order and step over entries that
need none, a FIFO of entry numbers names the entry of each answer, and a
read also waits while a first word of its own address is still queued.

Each entry is held for about 4 + L cycles, so the queue passes 8 / (4 + L)
words per cycle against the 16 / C that a pass gives, and the rate should
hold while L <= C / 2 - 4. A latency sweep of the bench (largest L at which
every expert keeps C x P x n) agrees:

.. list-table::
   :header-rows: 1

   * - window
     - 43a59b3
     - 9bef775
   * - rotated, in_dim 512, 1 pass
     - none (229 at L = 1)
     - 4
   * - rotated, in_dim 512, 2 passes
     - none (357 at L = 1)
     - 4
   * - paired, in_dim 512, 2 passes
     - none (348 at L = 1)
     - 4
   * - paired, in_dim 1024, 2 passes
     - 14
     - 14
   * - paired, in_dim 1024, 16 passes
     - 12
     - 12
   * - paired, in_dim 2048, 2 passes
     - 33
     - 32
   * - paired, in_dim 2048, 16 passes
     - 28
     - 28

The bounds that the Interface specification states were 2, 18 and 41
cycles, measured on one-pass windows only. They are now 4, 12 and 28
cycles, which hold at every pass count swept. The bench runs the workload's
paired windows at those bounds. On the RTL of 43a59b3 the workload run at
the new in_dim 512 bound fails (expert 6 at 273 against 128, L = 4).

Function checks on 9bef775 (`signoff run --only`):

- lock 2/2, design 14/14, bench 16/16 (expert 8,192 cycles, window 24,775)
- every span at C x P x n: 128 at in_dim 512 (L = 1 and 4), 256 at 1024
  (L = 1 and 12), 512 at 2048 (L = 1 and 28), and 128, 256 and 256 in the
  three turning windows at L = 1 and 4
- top synthesis: 50,400 cells without the tiles (48,968 on 43a59b3), within
  the size check's 51,000. Folding the queue's input select into one shared
  select before the entries took it from 50,922 to 50,400.

Layout
------

The tile was rebuilt from synthesis to GDS at 8 threads on the RTL and
scripts of runs/24 (`make tile-final`, 1 hour 43 minutes). The flow's own
final report gives setup +10.5 ps at SS and hold +2.3 ps at FF. The whole
sign-off run of the rebuilt tile (`signoff run signoff/moe_tile.toml -j 8`)
ends with the same slacks:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 82 s
   PASS  drc          3 of 3 items passed, 484 s
   SIGNOFF PASS moe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The slacks differ from those of runs/24 (+17.8 ps and +3.0 ps) on the same
RTL and scripts, which shows that the tile's flow does not repeat exactly
across machines or sessions.

The top on 9bef775 and that tile (`make top-final`, 4 threads for
placement and 12 for the later stages):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 50,400 cells without the tiles
   * - placement (481 s)
     - setup -1.9 ps, 52,693 cells, 50,261 of them in the column
   * - tree stage (325 s)
     - setup -103.8 ps before repair, +2.8 ps after (53 cells resized,
       230 buffers); hold -89.7 ps on `rb_data` into `u_result.rb_word`
       before repair, +4.2 ps after, with 2,100 hold buffers
   * - route stage, global route (7.8 minutes)
     - no overflow, 676,741 um
   * - route stage, design repair
     - stopped in its first pass: ``[ERROR GRT-0183] Net net4018: heap
       underflow during 3D maze routing``

net4018 runs from a repeater in the column (`wire4019`, at 100.6 um,
141.75 um) to a repeater that the placer put at the west mouth of the
centre channel (`wire4018`, at 108.81 um, 103.14 um), between the west
ends of tiles 0 and 8, which drives `act_in_data[227]` of tile 8. Two
trial runs of the stage's first steps from the same tree stage database
did not give a way through, and neither was made part of the flow:

- global route without ``-resistance_aware`` passed the design repair, but
  setup stood at -166.8 ps after it, under the stage's -40 ps floor, as in
  runs/25 (-93.5 ps, with the reset spine on M2);
- `wire4018` moved into the column and legalized (to 102.98 um, 102.87
  um): the global route then ended with overflow (GRT-0116).

The hold repair at the tree stage is new on this layout. In runs/25 the
same stage ended at hold -2.3 ps on an input port. Its 2,100 buffers sit on
the `rb_data` inputs of the read-back word register, which this change did
not touch. The cause was not found in this run.

Not run on this layout: the route stage's timing repair and detailed route,
the repair stage, finish, the top's sign-off run (so `scan_en` in shift on
extracted parasitics), flat timing and the project's top checks.
