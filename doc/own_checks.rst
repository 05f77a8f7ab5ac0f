Own checks
==========

The sign-off command does not measure every target of the specification. The
rest is covered by short scripts of our own under ``scripts/``, each with a make
target that reads the flow's databases and never builds them. A check that
cannot read its input, finds a report section missing or cannot parse a line
fails, as a failed figure does.

Checks and results
------------------

The figures below come from one run of each target on the routed slice and the
routed top (``6_final`` of both levels), with parasitics extracted from both.
The bus plan's pins and stations are read from the placed top (``3_place``), as
the bus plan asks.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 32 18

   * - check
     - target
     - limit
     - figure
     - database read
   * - SLVT share
     - ``check-vt``
     - 32% of cells at each level
     - slice 7.3% of 33,594 cells, top 4.5% of 59,133 cells (pass)
     - both ``6_final``
   * - slice utilization
     - ``check-outline``
     - 54%
     - 53.7% of the 14,146 um2 core: 5,344 um2 of cells and 2,247 um2 of
       macros, fill cells left out (pass)
     - slice ``6_final``
   * - channels between slices
     - ``check-outline``
     - 10 um
     - 7.848 um on the west and on the east side (pass)
     - top ``6_final``
   * - bus plan: table, RTL and pins
     - ``check-bus-plan``
     - every port bit once, through its planned slice pins
     - 852 of 852 bits (pass)
     - top ``3_place``
   * - bus plan: stations
     - ``check-bus-plan``
     - each station group nearest to its slice, bank or die side
     - 16 of 16 groups (pass)
     - top ``3_place``
   * - bus plan: layers
     - ``check-bus-plan``
     - slice signals on M1 to M6, feedthroughs on M6, top signals up to M7
       and only M7 over a slice
     - slice signals on M1 to M6 (pass), 270 of 464 feedthroughs on M6
       (fail), top signals on M1 to M7 (pass), no top wire over a slice
       (pass)
     - both ``6_final``
   * - scan shift
     - ``check-scan-shift``
     - every chain shifts at its traced length
     - slice: 4 chains of 1,775 flops (pass). Top with four slices: 20
       chains, 40,148 flops (pass)
     - both ``6_final.v``
   * - latencies
     - ``check-latency``
     - pool read 9 cycles from the slice's request, credit 7 cycles
     - ``POOL_LAT_MAX`` 4 with one slice reading and 7 with four, credit 3
       cycles in every slice, pool read at the slice pins 4 to 7 cycles, each
       equal to the RTL (pass). These pool figures count from the column's
       take of the request, as the RTL of these netlists does. The check has
       not run on routed netlists that count from the request.
     - both ``6_final.v``
   * - flat timing
     - ``check-flat-timing``
     - no negative slack in func and shift, slow and fast corners
     - func slow: setup -58.0 ps, hold -50.3 ps. func fast: setup +165.3 ps,
       hold -46.0 ps. shift: setup +1,043.9 ps (slow), hold as in func
       (fail)
     - both ``6_final``, extracted
   * - idle power
     - ``check-idle-power``
     - idle cells at most 15% of full load
     - 21.63 mW idle against 55.88 mW steady, 38.70% (fail)
     - both ``6_final``, extracted, typical corner
   * - hand-off SDC
     - ``check-handoff-sdc``
     - worst setup and hold slack, overall and between ports and registers,
       equal to the constraints' to 0.1 ps at SS, TT and FF
     - slice, func and shift: every difference under 0.01 ps (pass). Top: not
       run on a routed database
     - slice ``6_final`` rebuilt at 49a525e, and its views
   * - four-state reset run
     - ``check-xprop``
     - no unknown control output after reset
     - every clock gate's register known after reset, every control output
       known (pass, commit 902ac61)
     - RTL

Bad inputs
----------

Each check was run on its bad input from ``tests/cases`` with the same
databases, and failed on it with the line named in the table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - target
     - bad input
     - result
   * - ``check-selftest``
     - ``vt_slvt_heavy.v``: three of five cells SLVT
     - ``FAIL vt_slvt_heavy`` at 60.0%
   * - ``check-selftest``
     - ``widen_channel.py``: the east slices 1.1 um further apart
     - ``FAIL channel-east`` at 10.048 um
   * - ``check-selftest``
     - ``halve_core.py``: the slice's core ends halfway up
     - ``FAIL slice-utilization`` at 107.3%
   * - ``check-selftest``
     - ``bus_plan_overlap.sed``: two signals on one bit of the NW edge group
     - ``FAIL nw-edge``, bit 212 twice
   * - ``check-selftest``
     - ``bus_plan_station_moved.py``: the NE read station placed beside SW
     - ``FAIL station``, nearest to ``u_slice_sw``
   * - ``check-selftest``
     - ``bus_plan_low_layer.py``: one slice feedthrough on M4, and a top wire
       on M5 across NE
     - ``FAIL feedthrough-layer`` (``ft_edge_i[0]`` at 0% on M6) and
       ``FAIL over-slices`` (``crd_valid`` on M5)
   * - ``check-scan-shift-bad``
     - ``gatesim_scan_broken_link.sed``, ``gatesim_scan_swapped_flops.awk``
     - ``SCAN FAIL`` on both
   * - ``check-latency-bad``
     - ``gatesim_latency_extra_stage.py``: one more register on the pool
       responses and dequeue events
     - ``LATENCY FAIL``: ``POOL_LAT_MAX`` 5 and 8, credit 4 in every slice
   * - ``check-flat-timing-selftest``
     - ``flat_period_cut.sed``: both periods 30% shorter
     - ``FAIL flat-timing func slow``, setup -570.1 ps
   * - ``check-handoff-sdc-selftest``
     - ``handoff_ideal_clocks.sed``: the slice's functional SDC without
       ``set_propagated_clock``
     - ``FAIL handoff-sdc cbuf_slice func``, hold at WC 39.9 ps against
       15.8 ps
   * - ``check-idle-power-selftest``
     - ``power_idle_in_steady.awk``: the idle window taken from the end of
       the steady window
     - ``FAIL idle-power`` at 100.04%

The two four-state cases ran again at 902ac61, each on its own copy of the
RTL. ``xprop_gate_without_reset.sed`` failed with ``FAIL
u_pool.g_station[0].u_gate`` (register unknown), and
``xprop_valid_without_reset.sed`` with ``FAIL crd_valid`` (unknown in 64 of
64 cycles after reset).

Flat timing
-----------

One OpenSTA session reads the slice's netlist and the top's netlist, which
holds the slice four times, for each mode (func, shift) and corner (slow, fast).
The top's parasitics are read first and the slice's own extraction is then
read once for each copy with ``read_spef -path``. Both levels are extracted
with the kit's rules. A level without routing can be given estimates from
placement (``PARASITICS_ESTIMATE=1``), which the report names. The session
fails on a driver without parasitics that has a load. Tree load cells and
unused macro outputs drive nothing and are left out (4,351 drivers in the
routed levels).

The kit's clock gates carry their falling arc only under a condition on their
enables, so the sessions read copies of the sequential libraries without it.
While either level is before its clock tree, the clocks are ideal, because an
unbuffered clock net would otherwise be timed as one wire of some 10 ns. The
stage variables of ``scripts/signoff_extra.mk`` select earlier stages, for
example ``FLAT_TOP_STAGE=4_cts PARASITICS_ESTIMATE=1``.

The worst setup path at the slow corner runs into the address of pool bank 0
(-58.0 ps), followed by the overflow queues' read into the slices' egress
(-54.0 ps). The worst hold paths run from ``mem_rdata`` through the NW and SW
feedthroughs into the spill engine's read-beat register (-50.3 ps at the slow
corner, -46.0 ps at the fast corner).

Idle power
----------

The workload run of the testbench gives the steady and idle windows (2,232 to
6,936 ns and 6,956 to 9,308 ns). The bench is rebuilt on the two netlists, it
must pass the workload again, and each window is dumped to SAIF and read by
OpenSTA with the typical libraries and parasitics. Every pin of the design gets
its activity from the SAIF. The ratio is taken on standard cells alone, since
the macros' power does not follow their activity in their models.

.. list-table::
   :header-rows: 1

   * - group
     - steady (mW)
     - idle (mW)
   * - sequential
     - 18.6
     - 7.7
   * - combinational
     - 18.3
     - 0.3
   * - clock
     - 19.0
     - 13.7

In the idle window the clock tree and the flip-flops' clock pins make up
nearly all of the cell power.

Two workarounds are needed to build the traced bench with Verilator 5.046:

* The bench's own signals are kept out of the trace by a file rule, which also
  drops the signals of the instance the bench declares. The top's netlist is
  therefore renamed and placed under a wrapper of its own name
  (``scripts/power/wrap_top.py``).
* The DFG optimizer is turned off (``-fno-dfg``). With the routed slice linked
  into the placed top, Verilator otherwise stops in V3Localize on the bench's
  forked register reads. The same bench builds with it on when either level is
  synthesized.

Bus plan
--------

The stations are read from the placed top. A station group passes when the
slice, pool bank or die side that the bus plan gives is the nearest one to the
centre of its flops. The layers are read from the routed databases. A slice
feedthrough counts as on M6 when at least 95% of its wire length is on M6,
which leaves room for the pin access at its pins and its repeater. A top wire
is over a slice when it lies within the slice's routing obstructions and
touches none of its signal pins.

In the routed slice, 194 feedthroughs run on M2 and M4 for part of their
length, although the floorplan gives each of them one M6 track across the
slice.

Four-state reset run
--------------------

Icarus 13 stopped on two selects with variable indices, the local bank's read
row (an unpacked array followed by a part select) and the pool's link lookup
(two variable indices into a packed array). Both are written so that Icarus
elaborates them (a ternary, and one process a slice), and the run passes at
902ac61.
