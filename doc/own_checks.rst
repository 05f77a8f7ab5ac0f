Own checks
==========

The sign-off command does not measure every target of the specification. The
rest is covered by short scripts of our own under ``scripts/``, each with a make
target that reads the flow's databases and never builds them. A check that
cannot read its input, finds a report section missing or cannot parse a line
fails, as a failed figure does.

Checks and results
------------------

The figures below come from the runs named in the last column. The slice was
read at its routed stage (``6_final``). The top was not routed yet, so the
checks that need the top read its placed (``3_place``) or clock tree
(``4_cts``) database, and its parasitics were estimated from placement.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 30 22

   * - check
     - target
     - limit
     - figure
     - database read
   * - SLVT share
     - ``check-vt``
     - 32% of cells at each level
     - slice 7.3% of 33,600 cells, top 4.3% of 52,440 cells (pass)
     - slice ``6_final``, top ``3_place``
   * - slice utilization
     - ``check-outline``
     - 54%
     - 53.6% of the 14,146 um2 core: 5,341 um2 of cells and 2,247 um2 of
       macros, fill cells left out (pass)
     - slice ``6_final``
   * - channels between slices
     - ``check-outline``
     - 10 um
     - 7.848 um on the west and on the east side (pass)
     - top ``3_place``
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
   * - bus plan: slice layers
     - ``check-bus-plan``
     - signals on M1 to M6, every feedthrough on M6 for 95% of its length
     - signals on M1 to M6 (pass), 269 of 464 feedthroughs on M6 (fail)
     - slice ``6_final``
   * - bus plan: top layers
     - ``check-bus-plan``
     - signals up to M7, only M7 over a slice
     - not run
     - top not routed
   * - scan shift
     - ``check-scan-shift``
     - every chain shifts at its traced length
     - slice: 4 chains of 1,775 flops (pass). Top with four slices: 20
       chains, 40,148 flops (pass)
     - slice ``6_final.v``, top netlist of ``3_place``
   * - latencies
     - ``check-latency``
     - pool read 9 cycles, credit 7 cycles
     - ``POOL_LAT_MAX`` 4 and 7, credit 3 in every slice, pool read at the
       slice pins 4 to 7 cycles, each equal to the RTL (pass)
     - slice ``6_final.v``, top netlist of ``3_place``
   * - flat timing
     - ``check-flat-timing``
     - no negative slack in func and shift, slow and fast corners
     - func slow: setup -48.8 ps, hold -44.1 ps. func fast: hold -29.4 ps.
       shift slow: setup +1,373.6 ps. Setup at the fast corner positive
       (fail)
     - slice ``6_final`` with extracted parasitics, top ``4_cts`` with
       estimated parasitics
   * - idle power
     - ``check-idle-power``
     - idle cells at most 15% of full load
     - not measured, see below
     - none
   * - four-state reset run
     - ``check-xprop``
     - no unknown control output after reset
     - not run: Icarus stops on the RTL (see below)
     - RTL

Bad inputs
----------

Each check was run on its bad input from ``tests/cases`` and failed on it, with
the line named in the table.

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
     - ``FAIL slice-utilization`` at 109.8%
   * - ``check-selftest``
     - ``bus_plan_overlap.sed``: two signals on one bit of the NW edge group
     - ``FAIL nw-edge``, bit 212 twice
   * - ``check-selftest``
     - ``bus_plan_station_moved.py``: the NE read station placed beside SW
     - ``FAIL station``, nearest to ``u_slice_sw``
   * - ``check-selftest``
     - ``bus_plan_low_layer.py``: one feedthrough of the slice on M4
     - ``FAIL feedthrough-layer``, ``ft_edge_i[0]`` at 0% on M6
   * - ``check-scan-shift-bad``
     - ``gatesim_scan_broken_link.sed``, ``gatesim_scan_swapped_flops.awk``
     - ``SCAN FAIL`` on both
   * - ``check-latency-bad``
     - ``gatesim_latency_extra_stage.py``: one more register on the pool
       responses and dequeue events
     - ``LATENCY FAIL``: ``POOL_LAT_MAX`` 5 and 8, credit 4
   * - ``check-flat-timing-selftest``
     - ``flat_period_cut.sed``: both periods 30% shorter
     - ``FAIL flat-timing func slow``, setup -458.6 ps

The top's layer case of ``bus_plan_low_layer.py``, the two four-state cases and
the idle power case (``power_idle_in_steady.awk``) were not run.

Flat timing
-----------

One OpenSTA session reads the slice's netlist and the top's netlist, which
holds the slice four times, for each mode (func, shift) and corner (slow, fast).
The top's parasitics are read first and the slice's own extraction is then
read once for each copy with ``read_spef -path``. We extract both levels with
the kit's rules, and give a level without routing estimates from placement
(``PARASITICS_ESTIMATE=1``), which the report names. The session fails on a
driver without parasitics that has a load. Tree load cells and unused macro
outputs drive nothing and are left out, which is 4,259 drivers at the stage
above.

The kit's clock gates carry their falling arc only under a condition on their
enables, so the sessions read copies of the sequential libraries without it.
While either level is before its clock tree, the clocks are ideal, because an
unbuffered clock net would otherwise count as one wire with some 10 ns of
delay. The stage variables of ``scripts/signoff_extra.mk`` select earlier
stages, for example ``FLAT_TOP_STAGE=4_cts PARASITICS_ESTIMATE=1``.

Idle power
----------

The workload run of the testbench gives the steady and idle windows. The bench
is rebuilt on the two netlists, and each window is dumped to SAIF and read by
OpenSTA with the typical libraries and parasitics. The ratio is taken on
standard cells alone, since the macros have no idle model.

The bench cannot trace its own signals, so a file rule keeps them out. That
rule also drops the signals of the instance the bench declares, so the top's
netlist is renamed and placed under a wrapper of its own name
(``scripts/power/wrap_top.py``).

With the routed slice and the placed or clock-tree top linked in, Verilator
5.046 stops while it builds the traced bench (an internal error in V3Localize,
or with localization off, an internal fault). The same bench builds with the
synthesized netlists, and with either routed level alone. The idle ratio is
therefore not measured yet.

Bus plan
--------

The stations are read from the placed top. A station group passes when the
slice, pool bank or die side that the bus plan gives is the nearest one to the
centre of its flops. The layers are read from the routed databases. A
feedthrough counts as on M6 when at least 95% of its wire length is on M6,
which leaves room for the pin access at its pins and its repeater.

In the routed slice, 195 feedthroughs run on M2 and M4 for part of their length,
mostly in the inner half between the repeater and the inner pin, although the
floorplan gives them one M6 track across the slice.

Four-state reset run
--------------------

Icarus 13 stops on the read-row select of the local bank (a variable index into
an unpacked array followed by a part select), so the four-state run and its two
bad inputs do not run on the current RTL.
