top-r16: the mending step on top-r15
=====================================

top-r16 is the mending step (flow/mastic_cbuf/eco_mend.tcl,
``TOP_ECO_MEND=1``) after top-r15's two routed ECO passes and threshold
swaps. It ran as ``make top-final TOP_ECO_FIRST_PASS=3 TOP_ECO_MEND=1`` (6
threads) in a worktree whose build folder held top-r15's routed database
after both passes, with its fill cells removed. Two shorter runs came
before it.

top-r15m2: fewer hold buffers
-----------------------------

top-r15m (runs/top-r15.rst) had 22 hold buffers and sat at 32 router
markers. top-r15m2 cut them to the registers below 0 ps of hold in the
step's own timing (four, -7.3 to -0.1 ps, which include the three that
missed at the sign-off's fast corner), kept the slew buffer and the move of
``hold20441``, and routed 12 nets again. Detailed routing went 410, 85,
63, 40, 40, 5, then 3 markers (2 M2, 1 M3) by its eighth iteration. We
stopped it there, since it had not written its report and the next run
carried more.

top-r16: timing, clock pins and setup added
-------------------------------------------

The step's timing session (eco_mend_timing.tcl) now also decides:

* slice outputs on paths within 3 ps of setup that drive more than 40 um of
  wire get the slice-pin buffer;
* a leaf clock buffer with a sink over 71 ps of slew at the slow corner
  moves to the centre of its sinks (the two spill read data leaves,
  ``clkbuf_2_3__f__42980_`` and ``clkbuf_2_3__f__42979_``, at 78.1 and
  73.1 ps there);
* cells are resized for setup by a sizing repair (up, and down for side
  loads) to a 3 ps margin on the extracted routes.

It chose 2 slice-pin buffers (``in_data[152]`` of overflow queue 1 and
``net4430``, an SW slice output to an output port), 4 hold buffers, the 2
leaf moves and 7 resizes. With ``hold20441`` moved, 28 nets were routed
again. Detailed routing went 540, 82, 56, 29, 29, 5, 5, 4, then 3 and 2
markers, and ended at its 24th iteration with 2 (59 minutes, 27.4 GB peak).
Both are M2 spacing between pool bank 1 and ``in_data[129]``, as in
top-r15, at the bank's east edge (249.25 um, y 131.4 and 135.0 um). The
net's via from M3 to M2 sits on the first M3 track beside the bank, so
moving the cell did not clear them.

``signoff run signoff/mastic_cbuf.toml --only
slack,clocks,electrical,parasitics,routing -j 4 --out build/signoff/i-partial``:

.. list-table::
   :header-rows: 1

   * - check
     - top-r15
     - top-r16
   * - hold (FF)
     - -5.7 ps, 3 endpoints
     - +1.4 ps (passes)
   * - clocks
     - 2 clock pins over 60 ps at TT, worst 73.8 ps
     - passes (16 of 17; the 17th asks to remove the pending row)
   * - setup (SS)
     - -6.1 ps, 3 endpoints (``prd_req_ready``)
     - -6.7 ps, 5 endpoints (``crd_ready`` to two clock gates' enables)
   * - slew (SS)
     - 2 pins, worst 478 ps
     - 2 pins, worst 503 ps
   * - routing
     - 2 M2 markers
     - 2 M2 markers (same net, same bank edge)

Reading the misses:

* The paths from ``crd_ready`` run through the NE slice's ``ft_col_o[0]``,
  which drives 37 fF. The step's timing read them as within its 3 ps
  margin, so they got no buffer. The flow's written constraints
  (5_1_grt.sdc) keep the tree stage's reference register for the port
  delays (``u_pool_alloc.link[44][2]``). The sign-off's constraints name
  the register nearest the routed tree's mean arrival: ``pending_rd_ptr[0]``
  at 0.579 ns in top-r15, ``buffer_data[761]`` at 0.583 ns in top-r16.
* The slice-pin buffer on ``in_data[152]`` sits beside the pin and drives
  the whole 104 um of wire across pool bank 1. The far load's slew is
  503 ps, worse than with the slice driving it.

Decision: not taken. top-r17 reads the project's constraints in the
step's timing session, puts the slice-pin buffer halfway to the farthest
load, and puts a routing blockage along the bank's edge at the markers.

top-r16b, the blockage alone on top of top-r16, was started and stopped
before its detailed routing, in favour of top-r17.
