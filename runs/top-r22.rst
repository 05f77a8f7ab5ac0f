top-r22: threshold swaps for the slice inputs, and the rerouted net's buffer
============================================================================

top-r22 is the mending step of top-r19 with two of its options on
(flow/mastic_cbuf/eco_mend.tcl):

* ``TOP_ECO_MEND_INPUT_VT=1``: the driver of each net with a slice input
  over the slew limit on the extracted routes goes to SL, which keeps every
  wire. On top-r19's sign-off view (an STA session with the 53 drivers
  swapped, not a run) this left 103 of the 145 pins over the limit, worst
  719 ps.
* ``TOP_ECO_MEND_REROUTED=1``: the slew buffer halfway to the far load on
  ``in_data[129]``, the slice output net that the second pass's router
  report names beside pool bank 1; in top-r21 its loads then passed.

It ran as ``make top-final TOP_ECO_FIRST_PASS=3 TOP_ECO_MEND_INPUT_VT=1
TOP_ECO_MEND_REROUTED=1`` (6 threads, the mending step on by default) on
top-r15's routed database after both passes, on the slices' models with the
slew limits.

The step swapped 33 drivers to SL (the other 20 were SL already), put the
slew buffers on ``in_data[152]`` and ``in_data[129]``, and made the 4 hold
buffers, 2 leaf clock moves and 5 resizes of top-r19; no cell moved beside
the markers, since ``in_data[129]``'s loads had gone to its buffer. 22 nets
were routed again. Detailed routing went 1,328, 106, 78, 40, 40, 3, 2, 2
and 0 markers (stage 49 minutes, 27.0 GB peak). Part of its detailed
routing ran beside top-r19's whole sign-off, with 5 GB of memory left at
the worst.

``signoff run signoff/mastic_cbuf.toml --only
slack,electrical,parasitics,routing,clocks -j 3 --out
build/signoff/o-partial`` (signoff 1.6d):

* Routing passes: 0 markers.
* Clocks pass (16 of 16 items).
* Hold passes, +1.7 ps at FF.
* Setup -5.5 ps at SS on 4 endpoints (11.8 ps in all), the paths from
  ``crd_ready`` through the NE slice's ``ft_col_o[0]`` to the clock gate
  ``_76941_`` and the others of top-r19 (-6.7 ps, 17.4 ps in all).
* Slew: 105 pins over 320 ps at SS (67 at TT, 55 at FF), all of them slice
  inputs (47 on the NE slice), worst 709 ps at the NE slice's
  ``rfl_seg[5]``, against 145 in top-r19. ``in_data[129]``'s loads and
  ``_69425_/Y`` pass.

Decision: taken as the top. Both options went on by default (0e10915),
top-r22's build was copied into the main build, and the top was signed off
whole at 0e10915: ``signoff run signoff/mastic_cbuf.toml -j 6 --record``
(signoff 1.6d).

::

  SIGNOFF OPEN mastic_cbuf (not signed off): 26 passed; open: drc, slack,
  electrical; not applicable: frozen, antenna, rebuilt, faults, record
  OPEN  electrical   slew/func/SS: 105 pins over; worst u_slice_ne/rfl_seg[5]
                     0.7093 ns (at most 0.32); TT 67, FF 55
  OPEN  slack        setup/func/SS: -0.005465 ns, crd_ready to _76941_/ENA;
                     4 of 27749 endpoints miss, by 0.01178 ns in all
  OPEN  drc          rule/M4.W.3: 448 (the tool: row)
  PASS  routing      6 of 6;  PASS  clocks  16 of 16
  PASS  mutants      29 of 30 (96.7%), control 19 of 20 (95%)
  PASS  ir           VDD 1.347% (9.43 mV), VSS 1.180% (8.26 mV)
  figures: setup_slack_ns=-0.005465 hold_slack_ns=0.001695
           wire_length_um=8.8501e+05 cell_area_um2=9286.7

Own checks on top-r22 (with slice-r8-eco), run beside the sign-off: ``make
check-vt`` passes (SLVT 8.0% of 59,571 cells); ``make check-scan-shift``
(20 chains, 40,611 flops) and ``make check-latency`` (pool read 4 to 7
cycles, credit 3) pass, and their bad inputs fail; ``make
check-nested-drc`` passes with 0 markers; ``make check-flat-timing``
fails at setup -75.1 ps (SS, func: ``mem_bvalid`` into the spill engine),
hold -2.2 ps (SS) and -15.9 ps (FF: NE slice outputs into overflow queue
1); ``make check-idle-power`` fails at 38.01% (21.53 mW idle against
56.64 mW steady); ``make check-bus-plan`` fails, 142 of 464 feedthroughs
with at least 95% of their length on M6. The layout picture is
runs/top-r22-final.png.
