top-r14: second ECO pass with root buffers at the clock ports (not taken)
========================================================================

top-r10 (runs/top-r10.rst) left the top's slack, clocks and electrical
items open at sign-off. top-r14 ran a second ECO pass on top-r10's routes:
flow/mastic_cbuf/eco_pass2.tcl in its first form, started at pass 2
(``TOP_ECO_PASSES=2 TOP_ECO_FIRST_PASS=2``) in a worktree whose
``5_2_route.odb`` was top-r10's routed database with its fill cells removed
(6 threads).

Why root buffers
----------------

In top-r10's sign-off the ``clk`` port drives 30 fF of wire to its six loads
(four slice branches, the register tree and the gated tree) through the
SDC's BUFx2 driving cell, and the port's early and late delays to two loads
differ by 15 to 21 ps at SS. The sign-off credits none of it as common
path, since the branches part at the port. A buffer of the driving cell's
own type next to the port, taking over the six loads, would make that delay
common. A scratch timing session on top-r10 with placement estimates moved
every ``clk`` sink by 26.9 ps (27.0 for the slices), and worst setup went
from 4.7 to 12.5 ps in that estimate. A BUFx12f at the port instead moved the
branches apart by up to 11 ps and ``clk`` 70 ps against ``clk_axil``, so
BUFx2 was chosen, with one at ``clk_axil`` too.

The pass
--------

In its first form the pass:

* extracted top-r10 in a session of its own;
* dropped the flow's own hold margins: 24 ps of extra hold uncertainty
  from ``clk_axil`` to ``clk``, and the memory read inputs 20 ps early;
* sized up the drivers of clock pins over 62 ps (three branch buffers,
  BUFx8 to BUFx12f SL);
* moved the BUFx8 below the credit data gate to BUFx12f SL;
* repaired setup by sizing to a 10 ps margin, and hold to 4 ps;
* mended slew, with barred drivers swapped for their unbarred twins;
* put the root buffers at the ports.

A first start also swapped all of top-r10's hold buffers of a barred type
(about 100 HB4xp67) for BUFx2, which touched 885 nets. It was stopped
before routing, and the pass now swaps only the barred drivers of slew
misses.

::

  ECO 2: setup -24.4 ps, hold -5.5 ps on the first pass's routes
  ECO 2: setup -2.7 ps, hold -1.7 ps after the repairs (estimates for changed nets)
  ECO 2: 599 nets touched

Detailed routing reached 0 markers in 35 minutes (4,753 after its first
iteration, then 552, and so on down to 0).

Sign-off
--------

``signoff run signoff/mastic_cbuf.toml --only
slack,clocks,electrical,parasitics,routing -j 4 --out build/signoff/r14``:

* Routing and parasitics pass.
* Hold misses by up to 154.3 ps at FF on 3,157 endpoints, and also at SS
  and TT. Output hold misses by 13.7 ps at FF.
* Setup is -68.2 ps at SS (98 endpoints).
* 24 pins are over the slew limit at SS, worst 509 ps at ``clkbuf_0_clk/A``.
* Port skew is 78.8 ps at SS, with 574 of 1,710 port registers over the
  limit. Six clock pins are over 60 ps of slew at TT, worst 402 ps at
  ``u_pool_alloc.rsp_ok``.

The cause is the clock nets that were routed again. The root buffer's net
(no longer the port's) came out at 51 to 53 fF, where the port's net had
30 fF. Its slew is 0.42 ns at SS, and the gated tree's first buffer, which
is the load farthest from the port, is 195 ps late there. A branch buffer
sized up for clock pin slew (``clkbuf_1_0__f__42995_``) now drives 56 fF,
and ``u_pool_alloc.rsp_ok`` gets a 0.40 ns clock slew. The tree's nets carry
a non-default rule and were routed by the tree stage. The ECO's nets
have no such rule and were routed again among the signal wires.

The sign-off also credited no common path through the root buffer to the
input delays, which name a register's clock pin as their reference.

Decision: not taken. The second pass now leaves every clock net as routed,
and changes clock cells only by threshold swaps, which keep footprint and
wires (top-r15).
