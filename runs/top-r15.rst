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
