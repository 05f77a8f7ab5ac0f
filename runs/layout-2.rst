Layout 2: both levels on the repaired RTL
=========================================

Layout 2 lays out both levels once more, after these changes to the frozen
RTL:

* a spilled flit waits at the slice input once its channel's spill count
  reaches the ring size, and a spilling channel whose local quota has room
  holds its new flits at the input until its DRAM part has drained, then
  returns to LOCAL (3c6ac29 to 301a9c5);
* the AXI4-Lite side keeps a request that the register block has started
  through ``rst_axil_n`` and drops its answer (3405af3);
* ``POOL_LAT_MAX`` counts from the slice's request (4fa2533);
* the credit aggregator keeps ``crd_ready`` off every clock gate's enable
  (663d0dc, 4f99b11), see the top below.

The slice gains one input, ``cfg_ring_log2`` (4 bits), under the ``cfg_*``
pin group. The frozen design's threshold-swap lists name cells of the old
netlists, so they moved to eco/frozen (2d7f46c), and the flow's lists start
empty.

The machine was new at the start of this work, with an empty build folder.
The frozen design's slice was rebuilt first from 49a525e (``make
slice-abstract``, 8 threads) and its top taken to global routing (top-r23,
below), to see top-r20's timing again on this machine.

Slice (slice-r9)
----------------

``make slice-abstract`` at 2d7f46c, 8 threads, from synthesis. Detailed
routing reached 0 violations in its eighth iteration. The first sign-off
(``signoff run signoff/cbuf_slice.toml -j 6``) missed setup by 2.0 ps on 2
endpoints, the same path as slice-r8's, ``ovf_ready`` through its input
buffer to a clock gate's enable::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.001961 ns (at least 0), ovf_ready to _45124_/ENA;
        2 of 15040 endpoints miss, by 0.003443 ns in all

The ECO is the one of slice-r8-eco: threshold swaps alone, which keep every
wire. scripts/eco/vt_swaps.tcl picked 18 L or R cells on the setup paths
under 10 ps at SS in mode func and wrote them as flow/cbuf_slice/eco_swaps.tcl
(4790570). In its timing sessions the swaps left no swapped cell on a hold
path under 0 ps at SS, TT or FF in either mode. The script now reads the
level's constraints from the sign-off folder and leaves dont-touch cells (the
feedthrough repeaters) alone. The slice was rerun from fill
(``make slice-abstract`` with 5_3 onwards removed) and signed off again with
``--record`` at 5fbe8af::

  SIGNOFF OPEN cbuf_slice (not signed off): 23 passed; open: bench, coverage,
  mutants, gatesim
  PASS  slack        36 of 36: setup/func/SS +0.00451 ns (ovf_ready to a gate),
                     output_setup/func/SS +0.001058 ns (ft_col_i[105] to ft_col_o[105])
  PASS  electrical   13 of 13: slew/func/SS worst 0.2908 ns
  PASS  ir           VDD 0.279 %, VSS 0.266 % (at most 0.6)

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r8-eco
     - slice-r9
   * - setup at SS (sign-off)
     - +3.2 ps
     - +1.1 ps (feedthrough), +4.5 ps (registers)
   * - hold at FF (sign-off)
     - +3.3 ps
     - +0.4 ps
   * - cells, placed
     - 33,641
     - 33,676
   * - cell area
     - 5,289.4 um2
     - 5,289.7 um2
   * - SLVT share
     - 6.5%
     - 7.3%
   * - utilization
     - 53.8%
     - 53.8%
   * - static IR drop, VDD and VSS
     - 0.29% and 0.26%
     - 0.28% and 0.27%

The open checks all come from one design miss. Counted from the slice's
request, ``POOL_LAT_MAX`` reads 16 in the bench's pool run, 16 in regs and 13
in reset_core, against 9, so those runs fail on RTL and on both netlists, and
coverage and mutants, which need every run to pass, are not measured. Each
item has its row in signoff/pending.

.. image:: slice-r9.png

Mutants on a diagnostic copy
----------------------------

To learn which mutants the new logic leaves alive, the mutants check was run
on a copy of the checkout outside the repository in which only the bench's
pool read bound was raised from 9 to 16 (``signoff run ... --only
design,bench,mutants``). These figures are not a sign-off result. On the
bench of 5fbe8af the copy caught 29 of 30 in the whole draw and 19 of 20 in
control logic. The survivors are mutant 0 (``release_wait``, listed before)
and mutant 109, ``mode[i] == MODE_SPILL`` stuck at 1 in the SW slice's
``drain_leave``, which only differs from the design when a channel has
spilled flits outside SPILL mode, a state for which no traffic was found.
The spill run's new phases on every slice catch mutants 107 and 108.

Frozen top rebuilt to global routing (top-r23)
----------------------------------------------

``make top-grt`` at 49a525e (6 threads) against the rebuilt frozen slice. It
repeats top-r20: the stage's repair ended at -84.4 ps, and timed with the
project's constraints after global routing (propagated clocks, the reference
register picked again) setup is -62.9 ps. The worst paths start at
``crd_ready`` and end at clock gates' enables and at ``crd_hold[0]``::

  598.3  598.3   clock network delay (propagated)
  590.0 1188.3 v input external delay
   91.0 1301.7 v u_slice_ne/ft_col_o[0] (cbuf_slice)
   ...
         1565.1   data arrival time
  409.7 1585.7   clock network delay (propagated)        (the gate _76931_/CLK)
  -48.6 1502.2   library setup time
          -62.9   slack (VIOLATED)

The gate's clock arrives 189 ps before the port budget's reference, by the
gate's own delay and its branch of the tree. The credit aggregator therefore
keeps ``crd_ready`` off every gate's enable (663d0dc, 4f99b11): the lane
entries are written on every event, since only a push moves the tail; the
message register's channel fields keep their enable as a mux
(``CLOCK_GATE_UNGATED`` in the top's synthesis); and ``crd_hold`` is the
count after a taken message, which ``crd_ready`` only selects. The bench
passes its credit run on the change, and the sign-off's equivalence check
covers the netlist.

Top (top-r24)
-------------

``make top-final`` at 4f99b11 (6 threads) against slice-r9's views. Its
placement and tree read the views before the slice's threshold swaps, and
the later stages read them after. The synthesized top has 46,269 cells and
392 clock gates. At global routing there is no overflow (30.3% of the
routing resource used), and timed with the project's constraints after the
global routes the top meets setup and hold::

  worst slack max 10.79      (u_credit.g_lane[0].tail[2] ... /D)
  worst slack min 6.00
  tns max 0.00

.. list-table::
   :header-rows: 1

   * - global routing, project's constraints
     - top-r20 (frozen RTL, 4e4af1e)
     - top-r23 (frozen RTL, 49a525e)
     - top-r24
   * - setup
     - -50.9 ps
     - -62.9 ps
     - +10.8 ps
   * - hold
     - not read
     - +6.0 ps
     - +6.0 ps

The ``crd_ready`` paths are now among the worst, but they end at registers
(``tail``, ``count``) with over 10 ps to spare.

Detailed routing started at 23:28 UTC and converges slowly: 39,108
violations after its first iteration, then 20,504, 19,912, 13,430, 12,201,
11,705 and 11,320 (each iteration about 15 minutes). The report that the
router writes every five iterations puts nearly all of them in one spot.
Counted in 20 um bins::

  x 220-240, y 160-180 um   4,852     (cells 54.7% of the bin's area)
  x 220-240, y 180-200 um   3,799     (47.9%)
  x 240-260, y 180-200 um   1,892     (48.1%)
  x 240-260, y 160-180 um   1,131     (45.0%)
  the rest of the die           32

The spot is the north-east part of the column, beside the free list's
register file, and its cells are mostly the pool allocator's and the glue
logic around it. They are shorts and end-of-line and spacing errors on M1
to M6, the marks of pins too dense to reach. No earlier top had its
placement made against slice models with the slew limit and then routed
(top-r20 was stopped at global routing), so that is a likely cause, not a
shown one. The run ended with the session in its seventh iteration (11,172
violations at 60% of it); its routed ECO, fill and sign-off did not run.

.. image:: top-r24-grt.png

The allocator's corner (top-r25 to top-r32)
-------------------------------------------

The spot is the column north of the east pool bank and east of the free
list. In the 40 by 40 um box at its middle, top-r24's global routing
database holds 710 of the link table's 768 flops, 1,601 OAI22 cells and 419
OR4 cells of the slices' link multiplexers, and 130 clock gates with their
clock buffers: 48.6% of the area. The frozen design rebuilt
on this machine (top-r23, 49a525e) has nearly the same netlist (1,818 OAI22
cells against 1,864) and the same density in that box, but only 499 of the
OAI22 cells sit there; the rest are spread away from it. Of the 5,449 nets
whose global routes cross the box, 282 have no pin in it, so the load is the
corner's own: each link flop drives one multiplexer input for each slice,
and the nets run 10 to 35 um across the box. Global routing with 40% of
M2-M3 and 30% of M4-M7 held back over the whole die (in place of 12% and
8%) overflows 316 gcells on top-r24's placement, 237 of them in the corner;
with the flow's reserves it overflows none. The router's violations there
are mostly on M2 to M5.

Each run below starts from top-r24's synthesis (4f99b11's netlist, copied),
6 threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - top-r25
     - partial placement blockage over the corner, 70% (from the floorplan;
       ``TOP_ALLOC_DENSITY=70``)
     - The placer spread the whole column: wirelength at global placement
       679,512 um against 593,573 um, at global routing
       1,084,503 um against 888,093, and the repair at global routing
       started at -272.8 ps on 511 endpoints (top-r24: -40.4 ps, 59).
       Stopped during global routing.
   * - top-r26
     - the blockage at 55% (``TOP_ALLOC_DENSITY=55``)
     - Detailed placement failed (DPL-0036): 39 of the credit aggregator's
       flops were placed in the 2 um margin east of the SE slice.
   * - top-r27
     - 70% over the corner and 85% over the column's north-west part (the
       second blockage's code is not kept)
     - Global placement wirelength 671,638 um; stopped during global
       routing.
   * - top-r28
     - top-r24's global placement; the 8,399 cells that it puts in the
       corner padded by 2 sites on each side for detailed placement
       (pre_detail_place.tcl, ``TOP_ALLOC_PAD=2``)
     - Global routing: 899,226 um, no overflow, setup +15.6 ps and hold
       +6.0 ps with the project's constraints. The density in 10 um bins
       stayed as it was. Detailed routing: 39,596 violations after its
       first pass and 19,543 after its first optimization iteration
       (top-r24: 39,108 and 20,504). Stopped.
   * - top-r29
     - as top-r28, and the corner's cells first moved 1.3 times further
       from its centre, within the corner; the placement improver left
       two cells closer than their padding (DPL-0033), so it was left out
       (the spreading code is not kept)
     - Inside the corner 19 to 30%, but its borders at 40 to 63%. Repair
       at global routing started at -219.4 ps on 436 endpoints; with the
       reserves above, global routing overflowed 1,451 gcells. Stopped.
   * - top-r30
     - the 70% blockage, with routability-driven global placement off
       (``GPL_ROUTABILITY_DRIVEN=0``)
     - Corner 23 to 38%, the rest as before, placement wirelength 673.2k um
       after detailed placement (top-r24: 648.2k). Repair at global
       routing started at -68.1 ps on 221 endpoints, and hold repair
       stayed at -104.4 ps on the entries of ``u_pool.g_overflow[3]``.
       Stopped.
   * - top-r31
     - top-r28, and global routing holds back 40% of M2-M3 and 30% of
       M4-M5 in the corner alone (global_route.tcl at fc8ded2)
     - First global routing: 947,333 um, 42 gcells over capacity. The
       incremental routing after the repair that follows it ran for over
       24 minutes without ending. Stopped.
   * - top-r32
     - top-r24's global routing result, with its repairs, routed globally
       once more with those reserves in the corner
       (scratch script, now flow/mastic_cbuf/alloc_reroute.tcl and ``make
       top-alloc-reroute``)
     - Global routing: 940,767 um, 11 gcells over capacity. Not repaired
       on the new routes: setup -104.8 ps (from ``rst_n`` to clock gates'
       enables, through a net that the reserves detoured: 42 fF, 100 ps of
       wire) and hold -47.6 ps with the project's constraints. Detailed
       routing (``make top-route``, 6 threads) reached 0 violations in its
       eighth iteration, in 1 h 3 min: 24,556 after the first pass, then
       4,672, 3,821, 344, 105, 27, 15, 15 and 0; 817,388 um of wire and
       764,743 vias; 26.3 GB at the peak. Fill and the final report then
       ran without the routed ECO (``make top-final TOP_ROUTED_ECO=0``).
       OpenSTA on the final report's extraction with the project's
       constraints (a script of this run, not the sign-off): setup
       -120.1 ps (TNS -1,425 ps), hold -61.0 ps, 762 pins over the 320 ps
       slew limit (worst 679 ps) and 8 over their capacitance limit.

The reserves of top-r31 and top-r32 were reached in two steps. Over the
whole corner and on M2 to M7, 928 gcells at the macros' edges wrapped to the
largest capacity (GRT-0113, GRT-0114) and global routing overflowed 5,603
gcells. With the region stopping 1.5 um short of the macros and the die
edge, two gcells under the M7 supply straps still wrapped and 3,350
overflowed. The reserves therefore stop at M5.

top-r32 is the first top of layout 2 that detailed routing completes, but
its timing is not repaired, and it has not been signed off. Its placement
is top-r24's, so its picture is the one above. The next run is top-r32's steps from global
routing with the routed ECO after detailed routing (``make top-grt
top-alloc-reroute top-final``), or the reserves in the global routing stage
itself once its incremental routing ends.

Not run on layout 2: the top's routed ECO, fill, sign-off and views, and the
own checks that need the top (flat timing, idle power, latency, scan shift
of the top, bus plan, nested drc). At the slice, ``make check-vt`` (SLVT
7.3% of 33,676 cells) and ``make check-scan-shift-slice
check-scan-shift-bad`` (four chains, 7,101 flops; both bad inputs fail) pass,
and ``make check-xprop`` passes on the RTL. The slice's hand-off SDCs,
written by the slice's lines of ``make views``, pass ``make check-handoff-sdc
HANDOFF_LEVELS=cbuf_slice`` in both modes (setup +1.06 ps and hold +11.35 ps
at WC in func, the same with the constraints), and the check's bad input
fails.

The return to the bank (slice-r10)
----------------------------------

Two more faults of the spill rules were repaired in the slice's RTL
(81ad55e). A spilling channel whose local quota had room again held its
port until its pool and DRAM parts drained, which never happens while the
output is stalled. With the output low, slice 3 took 23 of the 52 flits of a
channel whose capacity was 52, and the port then stayed stopped. A channel
in POOL mode back within its local quota stayed there under a steady
producer, so every flit cost a pool write and a pool read: 500 flits in and
out per 1,000 cycles on one port, 250 with all four loaded.

Ingress now holds the next flit of a channel in POOL or SPILL whose local
quota has room, with a free local segment, only while egress can run. Egress
registers a stall (``tvalid`` high with ``tready`` low, or ``crd_hold``) for
ingress, and while the flit is held it releases a partly filled pool tail
that has been read. The spill wait is the full-ring count alone. The bench's
new phases (661990e) fail on the old RTL and pass on the new one: all 52
flits taken with the output stalled, and 10,000 flits in and out in 10,000
cycles on every port after a burst into the pool, at full rate 107 to 136
cycles after the output's release against the interface specification's
bound of 284.

``make slice-abstract`` at 81ad55e's RTL, 8 threads, from synthesis (27,280
cells, 6,281.8 um2; slice-r9 had 6,299.5 um2). Detailed routing reached 0
violations in its eighth iteration (17,987, 3,679, 2,820, 167, 10, 9, 9, 0)
in 33 minutes, with 398,595 um of wire and 16.7 GB at the peak. The first
sign-off (``signoff run signoff/cbuf_slice.toml -j 6``) failed on slack
alone::

  FAIL  slack        33 of 36 items passed
        fail setup/func/SS: -0.0106 ns (at least 0),
          u_ingress.u_input.out_data[258]$_DFFE_PP_/QN to _44648_/ENA;
          14 of 15042 endpoints miss, by 0.0717 ns in all
        fail hold/func/FF: -0.000446 ns (at least 0),
          u_ingress.u_input.out_data[18]$_DFFE_PP_/QN to u_ingress.bank_wdata[18]$_DFFE_PP_/D

The setup paths run from the input register's channel bits through the
head channel's view of the table to the clock gates' enables, which the new
hold decision lengthened. The hold path has one R inverter between the two
flops, which the swap script could not make slower. scripts/eco/vt_swaps.tcl
moved 34 cells on setup paths under 10 ps at SS to SL and, with its new
option ``ECO_FLOPS=1``, the launching and capturing flops of the four data
bits under 1 ps at FF from L to R. It wrote the list as
flow/cbuf_slice/eco_swaps.tcl (d31ca53), and the slice was rerun from fill.
slice-r9's 18 swaps name cells of its own netlist, so they moved to
eco/layout2 (0000bf2). The second sign-off, with ``--record``::

  SIGNOFF OPEN cbuf_slice (not signed off): 23 passed; open: bench, coverage,
  mutants, gatesim
  PASS  slack        36 of 36: setup/func/SS +0.0212 ns (ovf_ready to a gate),
                     output_setup/func/SS +0.004156 ns (ft_col_i[175] to ft_col_o[175]),
                     hold +0.001485 ns
  PASS  electrical   13 of 13: slew/func/SS worst 0.2795 ns
  PASS  ir           VDD 0.289 %, VSS 0.257 % (at most 0.6)

The open checks are those of slice-r9, all from the pool read bound
(``POOL_LAT_MAX`` 10 to 16 in the pool run, 13 in regs and reset_core).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r9-eco
     - slice-r10-eco
   * - setup, SS (registers / feedthroughs)
     - +4.5 / +1.1 ps
     - +21.2 / +4.2 ps
   * - hold, FF
     - +0.4 ps
     - +1.5 ps
   * - cell area
     - 5,289.7 um2
     - 5,322.5 um2
   * - worst slew, SS
     - 291 ps
     - 280 ps
   * - static IR drop (VDD, VSS)
     - 0.28%, 0.27%
     - 0.29%, 0.26%

.. image:: slice-r10.png

The routed ECO on top-r32 (top-r33)
-----------------------------------

top-r32's routed database (5_2_route.odb) went through the routed ECO and
fill with ``make top-final`` (6 threads), against slice-r9's views, since
slice-r10 was laid out at the same time. slice-r10-eco's views replaced
them for the GDS merge, the final report and the sign-off. The first two
attempts stopped in the ECO's slew rounds:

* The clock root net ``clk``, which the port drives, was over the limit at
  321.8 ps, and the script required a driving pin. Nets driven by a port
  are now reported and left as they are.
* The first pass's third slew round buffers the far loads of each net over
  the limit. On top-r32 the list held driver pins too, for cells with no
  larger size (the link table's SDFHx1 flops on the corner's detoured
  nets), and the buffer took them with the loads: 119 of its 136 buffers
  shared their output net with the old driver, whose own net was left
  without one. The second pass stopped at the first of them
  (``eco_slew_81_net has no single driver``) after 42 minutes. A driver's
  pin now stays on its net (e3bc3c5), and the ECO ran again from the start.

The third run took 2 h 0 min for the ECO, with 28.2 GB at the peak:

.. list-table::
   :header-rows: 1

   * - step
     - timing before (the ECO's own sessions)
     - repairs
     - detailed routing
   * - first pass
     - setup -113.9 ps, hold -61.0 ps
     - slew: 762 pins over, sizing in two rounds, 211 buffers for far loads
       (151 pins left); setup by sizing and pin swaps to +8.3 ps (34 cells);
       2 hold buffers
     - 1,031 nets, 7,603 violations to 0 in nine iterations, 41 min
   * - second pass
     - setup -26.7 ps, hold -0.2 ps on the first pass's routes
     - slew: 37 pins over, 14 buffers (7 left); setup +10.0 ps (11 cells
       sized); 119 hold buffers; setup +10.0 ps and hold +4.0 ps estimated
     - 279 nets, 4,446 to 0 in nine iterations, 33 min
   * - mending step
     - 
     - 18 hold buffers at registers fed by slice outputs, 11 leaf clock
       buffers moved toward far sinks (157 to 163 ps of clock slew at SS),
       26 cells sized for setup, 3 slice input drivers to SL
     - 95 nets, 1,753 to 0 in five iterations, 23 min

The sign-off with slice-r10-eco's views (``signoff run
signoff/mastic_cbuf.toml -j 6 --record``, 6 threads)::

  FAIL  slack        31 of 36 items passed
        fail setup/func/SS: -0.008795 ns, crd_ready to u_credit.g_lane[1].head[3]$_SDFFE_PN0P_/D;
          3 of 27756 endpoints miss, by 0.01789 ns in all
        fail hold/func/FF: -0.007846 ns, u_slice_ne/cfg_rdata[7] to u_regs.edge_rdata[39]$_DFFE_PP_/D;
          2 of 27756 endpoints miss, by 0.009723 ns in all
        fail hold/func/TT: -0.000584 ns (the same path), and the same in mode shift
  FAIL  electrical   11 of 13: slew/func/SS and slew/shift/SS 4 pins over, worst
                     u_slice_ne/cfg_ring_log2[2] 0.334 ns, clkbuf_0_clk/A 0.3213 ns
  FAIL  clocks       14 of 16: slew/func/TT and slew/shift/TT 77.387 ps (at most 60),
                     u_pool_alloc.link[18][4]$_DFFE_PP_/CLK; 4 of 12207 pins over
  FAIL  ir           drop/VDD 1.5529 % (at most 1.4), 10.9 mV at u_spill.u_ring_ram.u_macro
  FAIL  macros       lef/cbuf_slice: 12 differences from the LEF that the layout was made with
  OPEN  drc          rule/M4.W.3: 448 markers (the command's limitation, as before)
  SIGNOFF FAIL mastic_cbuf (not signed off): 18 passed; failed: macros, ir, slack,
  clocks, electrical; open: bench, coverage, mutants, gatesim, drc, levels

The hold path leaves the NE slice at 217.6 ps after its clock pin at FF and
already has a hold buffer from the mending step, which timed the slice with
slice-r9's views. The clock slew misses are leaf nets in the allocator's
corner, which the reserves detoured. The slice abstracts differ only in the
lower edge of their obstructions, on the implant layers and on M1 to M6
alike (y 0.049 um in slice-r9's, 0.031 um in slice-r10's). Every pin is the
same. The static drop counts the 3 mW that the requirements give the
ring-pointer macro for the first time on a routed top.

Own checks on top-r33 with slice-r10-eco: ``make check-vt`` (SLVT 6.1% of
the slice's cells, 6.8% of the top's), ``check-scan-shift`` (20 chains at the
top, 40,615 flops, and the slice's four chains, 7,102 flops; both bad
inputs fail), ``check-latency`` (pool read 4 to 7 cycles at each slice's
pins, credit 3 cycles; the extra stage fails) and ``check-nested-drc`` (0
markers) pass, and so does ``check-handoff-sdc`` at both levels in both modes
on the views of ``make views`` (every figure equal to within 0.01 ps; its bad
input, the slice's SDC with ideal clocks, fails). ``check-outline`` fails on the slice's routed utilization,
54.01% against 54%, ``check-bus-plan`` on the feedthroughs (134 of 464 with
95% of their length on M6), and ``check-flat-timing`` on setup -51.1 ps at
SS (``mem_bvalid`` to ``u_spill.responded[2]``) and hold -22.5 ps at SS and
-24.6 ps at FF (the sign-off's hold path). ``check-idle-power`` fails as before: idle cells at 37.85% of full load
(21.43 mW against 56.61 mW), against 15%.

.. image:: top-r33.png

Not tried: threshold swaps chosen from this sign-off's timing, a root buffer
for the clock net, a repair of the grid at the ring-pointer macro, and the
top laid out from its floorplan with slice-r10's abstract.

Threshold swaps after the mending step (top-r34)
------------------------------------------------

The swaps were chosen in timing sessions set up from the sign-off's own
(``scripts/eco/vt_swaps.tcl`` on top-r33's sign-off folders). That script
read the parasitics only after the constraints, so the top's constraints
picked the port delays' reference register without them: a register 6.3 ps
later than the sign-off's, which made ``crd_ready``'s paths read -15.1 ps
where the sign-off read -8.8. It now reads the parasitics before the
constraints as well, as the sign-off does, and its sessions then read the
sign-off's -8.8 ps setup at SS and -7.8 ps hold at FF.

* Setup: every L or R cell on paths under 10 ps at SS goes to SL (73 cells,
  among them 11 flops), and the driver of ``_58368_/B2``'s net as well.
  Setup then reads +3.2 ps at SS.
* Hold: the path from the NE slice's ``cfg_rdata[7]`` already has a hold
  buffer. Its two capture registers (``u_regs.edge_rdata[39]`` and
  ``[35]``) go to R, and the six clock cells above them (their leaf buffer,
  the gate and the buffers between, up to the leaf ``clkbuf_leaf_75_clk``)
  to SL, so that their clock comes earlier. Hold then reads +0.66 ps at FF,
  at ``u_spill.buffer_data[881]``, whose launch clock shares those buffers.

The 82 swaps are flow/mastic_cbuf/eco_swaps_3.tcl, which the routed ECO runs
after its mending step (``TOP_ECO_FINAL=1``). They keep every wire. top-r34
is top-r33's mended database (as 5_2_route.odb) through ``make top-final
TOP_ECO_FIRST_PASS=4`` at 9800024, which runs these swaps alone, then
fill, GDS and the final report (6 threads, 6 minutes).

The sign-off with slice-r10-eco's views (``signoff run
signoff/mastic_cbuf.toml -j 6 --record``, 6 threads)::

  PASS  slack        36 of 36 items passed (setup +3.5 ps at SS, hold +0.7 ps at FF)
  OPEN  electrical   11 of 13: slew/func/SS and slew/shift/SS 3 pins over, worst
                     u_slice_ne/cfg_ring_log2[2] 0.334 ns, clkbuf_0_clk/A 0.3213 ns
  OPEN  clocks       14 of 16: slew/func/TT and slew/shift/TT 77.387 ps (at most 60),
                     u_pool_alloc.link[18][4]$_DFFE_PP_/CLK; 4 of 12207 pins over
  OPEN  ir           drop/VDD 1.5529 % (at most 1.4), 10.9 mV at u_spill.u_ring_ram.u_macro
  OPEN  macros       lef/cbuf_slice: 12 differences from the LEF that the layout was made with
  OPEN  drc          rule/M4.W.3: 448 markers (the command's limitation, as before)
  OPEN  levels       cbuf_slice: its own run says OPEN (listed at the block's level)
  SIGNOFF OPEN mastic_cbuf (not signed off): 19 passed; open: bench, coverage, mutants,
  gatesim, macros, ir, drc, clocks, electrical, levels

A first run of it failed the ``levels`` check, because this build tree
held no sign-off run of the slice. Without it the power and drop checks had
also counted each slice with its Liberty power alone (47.3 mW for the whole
top against 361.8 mW, and a drop of 1.48%). The slice's own run of the same
GDS (slice-r10-eco, SIGNOFF OPEN) was then linked into the tree and the
whole sign-off ran again, which gave the figures above. Timing is the same
in both runs.

Own checks on top-r34 with slice-r10-eco: ``make check-vt`` (SLVT 7.0% of
the top's cells), ``check-scan-shift`` (20 chains, 40,615 flops),
``check-latency`` (pool read 4 to 7 cycles at each slice's pins, credit 3
cycles) and ``check-nested-drc`` (0 markers) pass, and so does
``check-handoff-sdc`` at both levels in both modes on the views of ``make
views`` (the top's worst setup at WC in func +3.81 ps either way; its bad
input fails).
``check-flat-timing`` fails with setup -29.4 ps at SS (from
``u_pool.g_read[1].u_queue.step_pending`` to the NW slice's pool read
request) and hold -10.1 ps at SS and -15.0 ps at FF (from the NW slice's
``ovf_data`` registers to the overflow queue's entries), against -51.1,
-22.5 and -24.7 ps on top-r33. ``check-idle-power`` fails as before (37.86%,
21.43 mW idle against 56.62 mW steady). The routes are top-r33's, so its
picture (top-r33.png) and its bus plan figures stand.

Two attempts before it also made routed edits, and neither routed clean:

.. list-table::
   :header-rows: 1

   * - run
     - edits besides the swaps
     - detailed routing
   * - top-r34a
     - slice-r10's abstract on the slice instances; two hold buffers at the
       NE read data registers; a copy of two leaf clock buffers in the
       allocator's corner beside their far sinks, and those leaf buffers
       moved to the centre of the sinks they keep; BUFx3 to BUFx6f on the
       drivers of ``cfg_ring_log2[2]``; the clock root buffer 10 um nearer
       the clock pin; the signal nets of the changed cells' neighbours
     - 38 nets; stopped once on DRT-1231 (``u_pool_alloc.link[59][6]``,
       pin SE), then 407 violations from the fifth iteration to the 24th
       (116 on ``clknet_0_clk`` between the root's old and new place, the
       rest at the corner's new clock nets and the larger drivers), 45 min
   * - top-r34b
     - the abstract and the two hold buffers only
     - 4 nets; the same DRT-1231, then 4 violations from the fifth
       iteration on: two shorts at the second hold buffer beside the NE
       slice, a spacing marker between the NW slice's new obstruction and
       a top M4 wire at its south-east corner, and one between VDD and an
       ``clk_axil`` delay net at the die's south edge; 46 min

Slice utilization (slice-r11, not kept)
---------------------------------------

slice-r10-eco's routed utilization is 54.01% against 54% (cells 5,393.0
um2, macros 2,247.2 um2, core 14,145.5 um2), so its cells must lose 1.6
um2. A trial took it below the limit by a routed ECO on slice-r10's routed
database, in a work tree of its own (4 threads):

* 198 buffers and inverters, each one size down at the same threshold, were
  chosen in the sign-off's timing sessions (func at SS) from cells with more
  than 150 ps of setup slack and off every path to or from a slice port.
  Five more were dropped because they cost slack at FF on hold paths under
  20 ps. Cells fell to 5,388.3 um2, 53.98%.
* The sessions read the same worst slack on the new routes as before
  (setup +4.3 ps at SS, hold +1.5 ps at FF).
* Detailed routing stopped once on DRT-1231 (a flop's SE pin in the egress
  buffer), ran again with that flop's nets cleared, and stayed at 472
  violations from its fourth iteration to its 64th (257 recheck, 82 metal
  spacing, 64 shorts and others, mostly on M2 and M3, 114 of them against
  VDD or VSS). The global router rerouted none of the touched nets, so the
  detailed router worked on their old guides. 63 minutes, 15.4 GB.

The result is not kept and its scripts are not in the tree. The slice stays
at 54.01%, and ``check-outline`` fails on it.
