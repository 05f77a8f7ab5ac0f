top-r20: the top rebuilt against slice models with slew limits
==============================================================

top-r20 is the top flow from synthesis to global routing at 4e4af1e, the
first commit whose slice models carry the standard cells' 320 ps slew
limit at every pin (flow/common/model_limits.tcl). It ran as ``make
top-grt`` (6 threads) in a build of its own, beside top-r19.

With the limits, the flow's design repair saw the slices' inputs: placement
found 84 slew violations and inserted 203 buffers in 84 nets (the top as
built before, the rebuild of top-r8b in runs/rebuild-2.rst, under which
top-r15 and its trials lie: 140 violations, 190 buffers in 114 nets),
and global routing's check found no pin over the limit.

Timing at global routing (global routing parasitics, WC, from
5_1_grt.odb with the stage's constraints):

* setup -84.5 ps on 126 endpoints, against +6.1 ps for the top as built
  before at the same stage. The stage's two repair rounds ended at -79.2
  and -84.4 ps. The worst paths run from ``crd_ready`` through the NE
  slice's feedthrough to the clock gates' enables, and to the credit
  registers.
* The port budgets are counted from the register nearest the clock's
  mean arrival. That register's clock arrives at 620 ps here and at 571 ps
  in the top as built before, so ``crd_ready`` arrives 49 ps later, while
  the clock gates' own clock arrives about as before (410 ps). The data
  path from the port to the gate is 372 ps, against 344 ps.
* Hold after repair: +6.0 ps.

Decision: not routed. Detailed routing is started only with timing nearly
met, and the ECO passes brought the top as built before from about -30 ps
to -6 ps at the sign-off, not from -85 ps. The cause to work on is the tree's
mean arrival: the clock tree stage put a chain of four delay buffers
(``delaybuf_56_clk`` to ``delaybuf_59_clk``) and one more under the leaf in
the reference register's path.
