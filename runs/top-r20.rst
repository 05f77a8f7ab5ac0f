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

Timing at global routing (5_1_grt.odb, global routing parasitics, WC):

* With the stage's constraints (5_1_grt.sdc), setup is -84.5 ps on 126
  endpoints, against +6.1 ps for the top as built before at the same stage.
  The stage's two repair rounds ended at -79.2 and -84.4 ps. Hold after
  repair is +6.0 ps.
* The stage's constraints keep the port budgets' reference register of the
  clock tree stage, whose clock arrives at 620 ps here at global routing.
  Read with the project's constraints after the global routes, as the
  sign-off reads them (the reference register picked again, nearest the
  clock's mean arrival), setup is -50.9 ps here and +2.6 ps in the top as
  built before, with the reference at 586 and 575 ps.
* The worst paths run from ``crd_ready`` through the NE slice's
  feedthrough (``ft_col_o[0]``) to the clock gates' enables and to the
  credit registers. From the port to the gate the data path is 377 ps here
  and 344 ps before: the NOR2 after the feedthrough takes 46 ps (26 ps
  before), and the buffer after the following inverter 58 ps, with 84 ps of
  slew at its input from a longer wire. The logic on this path was placed
  further apart.
* At the clock tree stage the two tops were close: the stage's figure for
  the mean register arrival of ``clk`` was 483.9 ps at WC here and 477.4 ps
  before, with 100 and 90 delay buffers from the tree's latency balancing.

Decision: not routed. Detailed routing is started only with timing nearly
met, and the ECO passes brought the top as built before from +2.6 ps at
global routing (project constraints) to -6.1 ps at the sign-off, so -50.9 ps
would not close. What to work on is the placement of the logic between
``crd_ready``'s feedthrough and the clock gates, and the reference
register's clock path, which has a chain of four delay buffers
(``delaybuf_56_clk`` to ``delaybuf_59_clk``).
