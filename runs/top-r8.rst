top-r8 and its ECO
==================

top-r8 is the first top run from the committed flow with the slice views in
supply pieces (``make slice-abstract`` on slice-r8-eco, then
``make top-abstract``, 6 threads). It adds to top-r6 the pieces, the M6 pair
over the free list's register file and the second repair at global routing,
now to a setup margin of 20 ps (9301d4d).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - top-r6
     - top-r8
   * - after the tree, hold buffers
     - 1,846
     - 78
   * - global routing, overflow
     - 0
     - 0
   * - global routing, setup / hold (flow)
     - -13.2 / -15.9 ps
     - +6.1 / +5.6 ps
   * - detailed routing
     - 69 min, 0 violations
     - 93 min, 2 violations
   * - sign-off timing, setup at SS
     - -77.7 ps (55 endpoints)
     - -43.3 ps (24)
   * - output setup at SS
     - -18.9 ps (85)
     - -8.5 ps (11)
   * - hold at FF
     - -22.8 ps (214)
     - -15.7 ps (109)
   * - slew at SS
     - 84 pins, worst 742 ps
     - 50 pins, worst 415 ps
   * - port skew at SS
     - 83.1 ps
     - 102.5 ps

The top-r8 sign-off figures come from ``signoff run --only timing`` on the
routed database before the ECO (build/signoff/r8_timing).

Detailed routing stopped at two M2 spacing markers against the west bank's
pin edge, from one net (``net13928``) that runs from a buffer in the strip
along the bank's edge to two loads near its south end:

::

    violation type: Metal Spacing
        srcs: inst:u_pool.g_bank\[0\].u_bank.u_macro net:net13928
        bbox = (199.9960, 128.9340) - (200.0110, 128.9520) on Layer M2

top-r7 stalled at two markers of the same kind at the same edge. Rerouting
that one net (incremental global route, its wire destroyed, then detailed
routing) gave 11 markers after the first pass. It was stopped there after
12 minutes and is not in the flow.

The worst setup path runs from ``u_pool_alloc.request_prev`` to
``u_pool_alloc.table_prev_valid``. Its launch flop hangs behind a clock gate
and is clocked 128 ps after the capture flop, which sits on the
register tree. The worst hold paths run from the credit lanes' counts
(``u_credit.g_lane[0].count``) to ``u_credit.crd_data``, whose gate's branch
adds about 90 ps. Their data paths are already made of R cells and hold
buffers.

Threshold ECO
-------------

scripts/eco/vt_swaps.tcl chose 261 threshold swaps in timing sessions set up
from the sign-off's own extracted parasitics, one corner and mode at a time:

* setup: every L or R cell on the paths under 5 ps at SS to SL, in two
  rounds (200 and 12 cells),
* slew: the L or R drivers of the 50 pins over the limit to SL (36 cells),
* hold: SL or L cells on the hold paths under 2 ps at FF one step slower
  (11 cells), and the two buffers of the ``crd_data`` gate's branch to SL.

In those sessions the swaps took setup at SS from -43.3 to -29.1 ps and hold
at FF from -15.7 to -14.4 ps. The generated list (flow/mastic_cbuf/eco_swaps.tcl)
is run before fill by flow/mastic_cbuf/eco.tcl, as for the slice, and fill,
GDS and the views were redone (``make top-abstract``).

Sign-off
--------

``signoff run signoff/mastic_cbuf.toml -j 8 --record`` (build/signoff/mastic_cbuf)
on top-r8 with its ECO, after the slice's own run had been repeated on its
views with the supply pieces (SIGNOFF PASS, 27 checks). The first top run
failed on ir and routing only because signoff/pending still had the IR rows
and had no routing row. With the rows brought up to date the run was
repeated: SIGNOFF OPEN, 24 checks pass, with routing, drc, slack, clocks and
electrical open.

.. list-table::
   :header-rows: 1

   * - check
     - top-r6
     - top-r8 with its ECO
   * - setup at SS
     - -77.7 ps (55)
     - -29.1 ps (6)
   * - output setup at SS
     - -18.9 ps (85)
     - met
   * - hold at FF
     - -22.8 ps (214)
     - -14.4 ps (102)
   * - slew at SS
     - 84 pins, worst 742 ps
     - 7 pins, worst 369 ps
   * - port skew at SS
     - 83.1 ps
     - 102.5 ps (9 port registers)
   * - clock pin slew at TT
     - 87.2 ps
     - 210 ps (5 pins of one leaf net)
   * - IR drop, VDD / VSS
     - 4.37% / 4.53%
     - 1.34% / 1.17% (pass)
   * - routing
     - 0 markers
     - 2 M2 spacing markers
   * - drc
     - 448 M4.W.3
     - 448 M4.W.3 (the register files nested in the slices)
   * - cell area, cells
     - 9,254 um2, 59,572
     - 9,262 um2, 59,294

The port skew and clock slew misses share one leaf net of the register tree
(``clknet_leaf_49_clk_regs``), routed over 208 um for three sinks within
64 um in the column's east strip. The M4.W.3 markers are the slices' via
pads on the supply bars of the register files nested inside them, which
the top's drc does not draw (README, Open points). ``make check-nested-drc``
gives 0 markers on top-r8's GDS with the bars drawn.

Own checks on top-r8 with its ECO and slice-r8-eco (build/checks_r8): SLVT
7.9% (pass), outline (pass), scan shift through all 20 chains (pass), both
latency bounds (pool read 4 to 7, credit 3, pass), nested-macro M4 rules
(pass), bus plan (fails on the slice's feedthrough layers only), flat timing
(setup -77.0 ps at SS, hold -14.4 ps at SS and -30.0 ps at FF, fails), idle
power (38.0%, fails).

Not done: a resize and hold-buffer ECO with rerouting, and any fix of the
two routing markers. Both need detailed routing on the routed database,
which has not yet come out clean here.
