Top clock tree: gate copies and far sinks
=========================================

top-r8b's clock misses come from two places. Eight credit data registers
(``u_credit.crd_data[0..3]`` and ``[8..11]``) sit far from the middle of
their gate's branch, and one leaf of the register tree reaches
``u_credit.lane_valid[1]`` and ``lane_valid[2]`` on either side of the east
pool bank. The routed ECO of top-r9 treated both after detailed routing. In
this trial we moved the same fixes ahead of global routing, where the leaf
nets are routed only once.

The run took the placed database of this session's rebuild (build from
9e6119c, 6 threads) and redid the tree stage on a copy of it with two
additions:

* before the tree, a gate with at most 64 registers gave those more than
  60 um from it to a copy of itself placed among them (15 copies, among
  them the credit data gate, which kept 8 of its 16 registers),
* after the tree, a scan flop more than 25 um from its leaf buffer moved to
  the nearest leaf of the same branch where that was less than half as far
  (11 flops, ``lane_valid[2]`` among them, 29.5 um to 4.5 um).

A first version also moved clock gates between leaves of the root tree.
That took the write skid buffer's gate 37 um nearer the root and its 256
registers about 55 ps early, so the moves were limited to flops.

Both databases were timed with the same script after the tree (placement
parasitics) and after global routing (global route parasitics). The port
register figures count the 958 port registers of ``clk`` against their
mean arrival at the slow corner, and are the flow's own estimates, not
sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild (default flow)
     - trial
   * - setup at SS, global routes
     - +6.1 ps
     - -43.2 ps (TNS -659.7 ps)
   * - hold at FF, global routes
     - +5.9 ps
     - +4.6 ps
   * - port registers over 45 ps from the mean, global routes
     - 9 (8 credit data registers at 74 ps, ``lane_valid[1]`` at 79.6 ps)
     - 1 (``lane_valid[1]`` at 97.0 ps)
   * - worst register clock slew at SS, global routes
     - 177.2 ps (``lane_valid[1]``)
     - 194.7 ps (``lane_valid[1]``)

The gate copy brought the credit data registers back within the skew
limit. Its enable, however, is the credit block's load signal, which now
runs 140 um further south, and the worst setup paths became that net's
other loads (``u_credit.crd_hold[0]`` and the enables of the credit lane
gates), 43 ps short after repair. ``lane_valid[1]`` stayed on its leaf,
since no other leaf lies within half its 28 um, and came out later still.

The trial was not routed and is not in the flow. A copy of the gate would
need its own enable flop, or a buffer of the load signal placed beside it,
and ``lane_valid[1]`` needs a leaf of its own north of the bank.
