top-r19: the mending step without the setup buffer
==================================================

top-r19 is the mending step with the code at 7cabacf: no slice-pin buffer on
setup paths, the slew buffer halfway to the far load, the leaf clock moves,
the sizing repair and the 1 um move of cells beside the second pass's
macro-edge markers, no routing blockage. It ran as ``make top-final
TOP_ECO_FIRST_PASS=3 TOP_ECO_MEND=1`` (6 threads) on top-r15's routed
database after both passes (worktree at 7cabacf, build copied from the
top-r15 trials).

The timing session read the slices' models as they were before the slew
limits (flow/common/model_limits.tcl, added in 4e4af1e); the sign-off below
read them with the limits.

The step chose the same edits as top-r18 without the setup buffer: a
BUFx4f halfway along ``in_data[152]`` (slew), 4 hold buffers, 2 leaf clock
moves, 5 resizes, and ``hold20441`` moved 1 um; 22 nets were routed again.
Detailed routing went 573, 144, 83, 21, 20, 20, 2, then 1 marker for eleven
iterations and 0 at the nineteenth (stage 48 minutes, 29.3 GB peak).

``signoff run signoff/mastic_cbuf.toml --only
slack,electrical,parasitics,routing,clocks -j 6 --out
build/signoff/l-partial`` (signoff 1.6d):

* Routing passes: 0 markers. The check fails only because the pending row
  for routing is then unused.
* Clocks pass (16 of 17 items; the 17th fails only because the pending row
  for clocks is then unused).
* Hold passes, +2.1 ps at FF.
* Setup misses by 6.7 ps at SS on 4 endpoints (17.4 ps in all), from
  ``crd_ready`` through the NE slice's ``ft_col_o[0]`` to the enable of the
  clock gate ``_76941_``. The step's sizing repair had read -6.1 ps before
  it and -4.9 ps after it.
* Slew: 145 pins over 320 ps at SS. 142 are slice inputs, over the limit
  that the slices' models now carry (worst 769 ps at the NE slice's
  ``rfl_seg[5]``); they were as far over in top-r15, whose sign-off read
  models without the limit. The other three are ``entry[129]/D`` (438 ps)
  and ``entry[404]/D`` (349 ps), the loads of ``in_data[129]`` and of
  ``hold20441`` after that net's new route, as in top-r18, and the driver
  ``_69425_/Y`` at 320.3 ps.

``ft_col_o[0]``'s 28.3 fF, which the sign-off added to every buffer placed
beside it in top-r17 and top-r18, is the pin's capacitance in the slice's
model: write_timing_model gives an output port the load of its net inside
the block, and its delay tables are indexed by the driver's whole load, so
a buffer at the top cannot take that load off.

Decision: taken as the top, with the mending step on by default (4a6db46),
and signed off whole (below). top-r22 replaced it (runs/top-r22.rst).

Whole sign-off
--------------

top-r19 was then copied into the main build as the top, with the mending
step on by default (4a6db46), and signed off whole: ``signoff run
signoff/mastic_cbuf.toml -j 6 --record`` (signoff 1.6d). The first run
ended with the mutants check in error: mutant 16's bench was stopped from
outside (exit -15) by a process kill aimed at an own check's Verilator
build, which matched the bench's Verilator too; everything else was as in
the second run. The second run, at 3d4168a with the same build:

::

  SIGNOFF OPEN mastic_cbuf (not signed off): 26 passed; open: drc, slack,
  electrical; not applicable: frozen, antenna, rebuilt, faults, record
  OPEN  electrical   slew/func/SS: 145 pins over; worst u_slice_ne/rfl_seg[5]
                     0.7688 ns (at most 0.32)
  OPEN  slack        setup/func/SS: -0.006734 ns, crd_ready to _76941_/ENA;
                     4 of 27749 endpoints miss, by 0.01742 ns in all
  OPEN  drc          rule/M4.W.3: 448 (the tool: row)
  PASS  routing      6 of 6;  PASS  clocks  16 of 16
  PASS  mutants      29 of 30 (96.7%), control 19 of 20 (95%)
  PASS  coverage     lines 99.4%, branches 99.0%
  PASS  ir           VDD 1.348% (9.44 mV), VSS 1.181% (8.26 mV)
  figures: setup_slack_ns=-0.006734 hold_slack_ns=0.002098
           wire_length_um=8.8522e+05 cell_area_um2=9286.6

Own checks on top-r19 (with slice-r8-eco): ``make check-vt`` passes (SLVT
7.9% of 59,570 cells); ``make check-scan-shift`` and ``make
check-latency`` pass, and their bad inputs fail; ``make check-nested-drc``
passes with 0 markers; ``make check-flat-timing`` fails at setup -76.8 ps
(SS, func), hold -2.0 ps (SS) and -16.3 ps (FF); ``make
check-idle-power`` fails at 38.01%; ``make check-bus-plan`` fails, 142 of
464 feedthroughs with at least 95% of their length on M6.
