Slice with input-side feedthrough repeaters and a lighter clock tree
====================================================================

The fixes of ``slice-r5`` went in at commit 1f275b4: feedthrough repeaters a
few um inside their input pins and on the supply, ``BUFx4``, ``BUFx8`` and
``BUFx12f`` for the tree, and 28 ps of hold uncertainty at the register
files' clock pins for repair. The run reused ``slice-r5``'s synthesis and
floorplan, whose inputs had not changed, and went from global placement to
GDS and views on 8 threads (detailed routing 30 minutes, 18 GB). Sign-off:
``signoff run signoff/cbuf_slice.toml -j 6 --record``, 16 minutes.

Result
------

::

  report 6_final: cells 33600, cell area 5270.9 um2, flops 7100, clock gates 198
  report 6_final: SLVT 7.3% of cells
  report 6_final: utilization 53.6% (cells, taps and macros over 14146 um2 of core)
  report 6_final: WC setup WNS 8.9 ps, TNS 0.0 ps, hold WNS -6.5 ps (extracted parasitics)
  report 6_final: BC setup WNS 52.1 ps, TNS 0.0 ps, hold WNS -7.7 ps (extracted parasitics)

The flow's hold figures include the repair's extra margins.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r5
     - slice-r6
   * - utilization, routed
     - 54.9%
     - 53.6%
   * - cell area
     - 5,445 um2
     - 5,271 um2
   * - sign-off setup slack, SS
     - -32.8 ps (160 feedthroughs)
     - +8.9 ps
   * - sign-off hold slack, FF
     - -9.5 ps (24 register file inputs)
     - -7.7 ps (one scan input)
   * - grid
     - fail (928 supply pins open)
     - pass
   * - static IR drop, worst rail
     - not measured (open supply pins)
     - 2.85% against 0.6%
   * - mutants caught
     - 23 of 30
     - 27 of 30, 17 of 20 in control

Sign-off passed 24 checks and failed three::

  FAIL  ir          fail drop/VDD: 2.8507 % (at most 0.6), 20 mV at
                    u_local_bank.g_row[1].g_column[1].u_rf.u_macro (23.62, 58.272)
  FAIL  slack       fail hold/func/FF: -0.007704 ns (at least 0), scan_in[0] to
                    u_local_alloc.link[52]$_DFFE_PP_/SI; 1 of 15038 endpoints miss
  FAIL  electrical  fail slew/func/SS: 60 pins over; worst
                    u_egress.rr_above[7]$_SDFFE_PN0P_/SE 0.3522 ns (at most 0.32)

Diagnosis
---------

- IR drop. With every supply pin connected, the drop is read for the first
  time: 20 mV at the bank's second macro row, fed over the nine M6 strap
  pairs that are the slice's supply pins. Sign-off counts 65.9 mW of macro
  power, the register files' Liberty power and the specification's 3.5 mW
  each added on top, against 12.5 mW of cells. The M6 straps are 0.16 um
  wide because the 928 feedthroughs need the M6 tracks between them, and the
  M5 straps over the bank are 0.12 um. A grid that meets 0.6% needs wider M5
  straps over the bank and more M6 metal there, which changes the slice's pin
  shapes and so the top's floorplan. Not done in this run.
- The scan input's chain begins at a flop whose clock comes 37 ps after the
  flop that the input budget refers to.
- The scan enable's buffer tree was within the limit at global routing and
  10% over after detailed routing.

Fix (``slice-r7``): the scan inputs join the fabric inputs in the repair's
20 ps input margin, and repair works to a 20% slew margin (``SLEW_MARGIN``).
