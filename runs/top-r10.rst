top-r10: routed ECO with locked neighbours
==========================================

top-r9's routed ECO (runs/top-r9.rst) left 214 router markers. Its
legalisation had moved cells that the repairs never touched, and their pins
lost access points or their old wires crossed the new ones. top-r10 is the
same ECO (flow/mastic_cbuf/eco_route.tcl) with two changes:

* every cell whose footprint the repairs left as it was is locked while
  the new and resized cells are legalised;
* the credit data registers' clock gate goes to ICGx2 (SL) instead of
  ICGx1 SL. A trial on top-r8b's extracted routes, before the threshold
  swaps, had put the late registers 31 ps earlier with the gate at ICGx2
  and the buffer below it at BUFx12f, all SL. In this run the buffer below
  the gate was SL already from the threshold swaps, and the ECO left it as
  it was.

It starts from the rebuild's detailed routes (build from 85ed019, 6
threads, ``make top-route top-final TOP_ROUTED_ECO=1`` in a worktree whose
build folder held a copy of the rebuild's results).

The ECO
-------

::

  ECO: setup -30.0 ps, hold -32.1 ps before the repairs
  ECO: 59265 cells locked for legalisation
  Total cells: 171 (moved by legalisation), max displacement 2.4 u
  ECO: 368 nets touched, 0 of them had wires

The repairs' own timing ended at setup -1.5 ps against an 8 ps margin and
hold -5.5 ps against a 4 ps margin (``u_spill.rbeat_data[151]``, which the
flow's repair constraints hold 20 ps early). The touched nets had no wires
left when the script came to clear them: the resizer and the placer had
already removed them. A count of the saved database found 393 nets without
wires, 25 more than the touched list.

Detailed routing started from 2,001 markers after its first pass and
reached 0 in its seventh (182, 120, 10, 5, 5, 0). The stage took 34
minutes at 6 threads and 28.3 GB. top-r9 had 214 markers left after 64
passes.

Sign-off
--------

``signoff run signoff/mastic_cbuf.toml --only
slack,clocks,electrical,parasitics -j 3`` in that worktree, so on
top-r10's folder. The routing check was left out then, to keep the run's
memory beside the next ECO run. It ran later on its own (``--only routing
-j 4``) and passed, 6 of 6 items, with 881,100 um of wire.

.. list-table::
   :header-rows: 1

   * - figure
     - top-r8b
     - top-r10
   * - setup at SS
     - -30.0 ps (5 endpoints)
     - -24.4 ps (5), ``u_pool_alloc.request_prev[2]`` into ``table_prev_valid``
   * - hold at FF
     - -13.9 ps (88 endpoints)
     - -8.9 ps (37), ``u_slice_ne/ovf_data[199]`` into overflow queue 1
   * - slew at SS
     - 7 pins, worst 369 ps
     - 4 pins, worst 557.6 ps at ``u_pool.g_overflow[1].u_queue.entry[364]/D``
   * - capacitance
     - met
     - 1 pin, ``hold20367/Y`` 23.25 fF against 23.04
   * - port skew at SS
     - 103.2 ps, 9 port registers over
     - 64.5 ps, 8 over (the credit data registers)
   * - clock pin slew at TT
     - 210.4 ps, 5 pins
     - 73.6 ps, 3 pins (``u_spill.u_read_data.entries[553]`` worst)
   * - router markers
     - 0
     - 0

What the misses show:

* The slew and capacitance misses are one new hold buffer, ``hold20367``,
  an HB4xp67 placed beside its driver at (249.9, 122.3) and driving
  ``entry[364]/D`` at (214.1, 123.8), 36 um away across the east pool bank.
  The fill stage does not load the flow's barred cells, so hold repair in
  the ECO could choose a cell that the rest of the flow may not use, and
  the slew rounds ran before the hold repair.
* The three clock pins over 60 ps at TT were over in top-r8b as well
  (``entries[553]`` at 73.6 ps in both sign-offs); the pending row had
  named only the leaf net of ``lane_valid[1]``.
  ``entries[553]`` hangs on the branch net above eight leaf buffers.
* The hold miss is on a slice output that the ECO's own timing put at
  -2.4 ps, inside its 4 ps margin but 6.5 ps short of the sign-off's fast
  corner.
* The ICGx2 gained 1.2 ps on the credit data registers against top-r9.

Outcome
-------

top-r10 closes none of the four items, but it is the first routed ECO
with no router markers, and it improved every timing figure but slew.
The next run (top-r12) bars the flow's barred cells in the ECO, mends slew
after the setup and hold repairs, repairs hold to 10 ps, sizes up the
drivers of slow clock pins and the buffer below the credit data gate, and
extracts and repairs a second time after routing.
