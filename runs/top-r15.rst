top-r15: two routed ECO passes and threshold swaps
==================================================

top-r15 is the routed ECO in three steps on the rebuild's detailed routes
(top-r8b's database, build from 85ed019), all at 6 threads:

1. the first pass, as in top-r10 (flow/mastic_cbuf/eco_route.tcl);
2. a second pass on an extraction of the first pass's routes
   (flow/mastic_cbuf/eco_pass2.tcl, ``TOP_ECO_PASSES=2``);
3. threshold swaps chosen from the sign-off's timing of the second pass
   (flow/mastic_cbuf/eco_swaps_2.tcl, written by scripts/eco/vt_swaps.tcl).

Steps 1 and 2 ran as one ``make top-final TOP_ROUTED_ECO=1
TOP_ECO_PASSES=2`` in a worktree whose build folder held the rebuild's
results up to detailed routing. Step 3 ran on that run's routed database,
with its fill cells removed, as ``TOP_ECO_FIRST_PASS=3``. The flow now runs
all three steps in one stage.

First pass
----------

The first pass reproduced top-r10 exactly:

* the same ECO lines (368 nets touched);
* the same router marker counts in every iteration, down to 0 in the
  seventh.

Second pass
-----------

The second pass:

* read setup -24.4 ps and hold -3.0 ps on the first pass's extracted routes,
  with the sign-off's hold constraints in place of the flow's repair
  margins;
* moved the drivers of the slow clock pins and the credit gate's leaf buffer
  to SL;
* sized two cells for setup;
* swapped the two HB4xp67 hold buffers that drove slew misses
  (``hold20367`` and ``hold20415``) for BUFx2 R;
* touched 270 nets.

Its hold repair stopped at -9.6 ps (RSZ-0064) on ``u_pool.g_overflow[1].
u_queue.entry[474]``, a register fed straight from the NE slice's output,
with the slices' early output delays derated by a further 3%. It inserted
no buffer there.

Detailed routing went from 4,281 markers after its first iteration to 7 in
its eighth, then to 2 over the remaining iterations up to the 64th (65
minutes in all). Both markers are M2 spacing between pool bank 1 and the
input net of a hold buffer placed 0.65 um from the bank's east edge
(``hold20441``).

``signoff run --only slack,electrical,parasitics -j 3 --out
build/signoff/r15t`` on that run:

* setup -11.7 ps at SS (4 endpoints, ``request_prev[2]`` into
  ``table_prev_valid``);
* hold -5.7 ps at FF (3 endpoints, NE slice into overflow queue 1);
* 2 slew pins, worst 478 ps at SS. A hold buffer on the NE slice's
  ``ovf_data[152]`` net, which crosses pool bank 1, took that net
  from the slice's output to a register 106 um away.

Threshold swaps
---------------

scripts/eco/vt_swaps.tcl (``ECO_STEP=setup``, paths under 5 ps at SS) chose
6 swaps, all on the worst path, and setup went from -11.7 to -6.1 ps in its
session. A second round found no L or R cell left on the failing paths. The
``check`` step at FF found none of the swapped cells on a failing hold path.
The list is flow/mastic_cbuf/eco_swaps_2.tcl.

Sign-off
--------

The whole ``signoff run signoff/mastic_cbuf.toml`` ran on top-r15 twice:

* in the worktree of the swaps run, at 6 threads (``-j 5``);
* again in the main checkout with ``--record`` (``-j 6``), after its build
  folder took top-r15's results.

The first run's verdict was SIGNOFF FAIL with 24 checks passing:

* it failed on routing, whose two markers had no row in signoff/pending
  then;
* it failed on record, since runs/signoff.csv still held top-r8b's setup
  figure.

The recorded run, with the routing row added to signoff/pending, gave
SIGNOFF OPEN with 24 checks passing. Open: routing, drc, slack, clocks and
electrical. Record was not applicable, since the run wrote its 20 figures
to runs/signoff.csv. Both runs gave the same figures:

.. list-table::
   :header-rows: 1

   * - figure
     - top-r8b
     - top-r15
   * - setup at SS
     - -30.0 ps (5 endpoints)
     - -6.1 ps (3), ``u_pool.g_overflow[1].u_queue.read_index`` into
       ``u_slice_nw/prd_req_ready``
   * - hold at FF
     - -13.9 ps (88 endpoints)
     - -5.7 ps (3), ``u_slice_ne/ovf_data[199]`` into overflow queue 1
   * - port skew at SS
     - 103.2 ps, 9 port registers over
     - passes
   * - clock pin slew at TT
     - 210.4 ps, 5 pins
     - 73.8 ps, 2 pins (``u_spill.u_read_data.entries[553]`` worst)
   * - slew at SS
     - 7 pins, worst 369 ps
     - 2 pins, worst 478 ps (``u_pool.g_overflow[1].u_queue.entry[152]/D``)
   * - routing
     - passes
     - 2 M2 spacing markers at pool bank 1's east edge
   * - drc
     - M4.W.3, 448 markers (the 'tool:' row)
     - the same 448
   * - static IR drop
     - 1.34% (VDD), 1.17% (VSS)
     - 1.35% (VDD, 9.43 mV), 1.18% (VSS, 8.26 mV)
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 0 and 107, as before)
   * - cell area
     - 9,262 um2
     - 9,286.2 um2

Every other check passes, as for top-r8b: lvs, gatesim, equiv, bench,
coverage (99.38% of lines, 99.04% of branches), power, placement and the
rest.

Mending step (top-r15m)
-----------------------

The mending step (flow/mastic_cbuf/eco_mend.tcl, ``TOP_ECO_MEND=1``) ran
on the swaps run's database with ``TOP_ECO_FIRST_PASS=3``. Its first three
starts stopped before any edit, on faults in the step itself:

* a buffer cell given as a list of two library cells;
* twice, signal 11 while walking the pins of timing paths after the worst
  slack had been read.

The timing is now read in a session of its own. The fourth start then
chose, from the extracted routes:

* a BUFx4f at the NE slice's ``ovf_data[152]`` pin;
* 22 hold buffers for overflow queue 1 registers fed straight from slice
  outputs (-7.3 to 3.9 ps in its timing);
* a 1 um move for ``hold20441``.

It routed 48 nets again. The machine's memory stopped its detailed routing
(signal 9) while the first whole sign-off ran beside it.

A fifth start made the same choices. Its detailed routing went from 1,173
markers after the first iteration to 186, 65 and 34, then held at 32 in
the fourth to sixth:

* 12 M3 and 2 M4 spacing;
* 9 shorts on M3, M5 and M6;
* 2 cut spacing and 1 end of line.

It was stopped there, to leave the memory to the recorded sign-off run
beside it. The step has no finished run, and it stays off
(``TOP_ECO_MEND=0``).

Own checks
----------

Run in the main checkout on top-r15 and slice-r8-eco:

* ``make check-vt``: passes, SLVT 7.9% of 59,565 top cells.
* ``make check-scan-shift``: passes, 20 chains and 40,611 flops at the top.
  The gate-level models first lacked the ICGx2 that the ECO puts on the
  credit data gate, and the top's build stopped. ICGx2 and ICGx3 were added
  to scripts/gatesim/clock_gate.v.
* ``make check-latency``: passes, pool read 4 to 7 cycles, credit 3.
* ``make check-nested-drc``: passes, 0 markers.
* ``make check-flat-timing``: fails as listed. Setup is -73.3 ps at SS
  (``mem_bvalid`` into ``u_spill.responded``). Hold is -6.0 ps at SS and
  -24.4 ps at FF, the NE slice into overflow queue 1.
* ``make check-idle-power``: fails as listed, idle cells at 38.01% of full
  load (21.53 mW against 56.64 mW).

* ``make check-bus-plan``: fails as listed, on the slice's feedthroughs
  (142 of 464 with at least 95% of their length on M6, as on top-r8); the
  top's own rows pass.
