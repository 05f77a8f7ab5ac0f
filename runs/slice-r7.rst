Slice with scan input margin and slew margin
============================================

Commit ebcf3c7 added the scan inputs to the repair's 20 ps input hold margin
and a 20% slew margin for repair (``SLEW_MARGIN``). The run reused
``slice-r6``'s placement, whose inputs had not changed, and went from the
clock tree to GDS and views on 8 threads. Sign-off:
``signoff run signoff/cbuf_slice.toml -j 6 --record``.

::

  report 6_final: cells 33594, cell area 5273.7 um2, flops 7100, clock gates 198
  report 6_final: SLVT 7.3% of cells
  report 6_final: utilization 53.7% (cells, taps and macros over 14146 um2 of core)
  report 6_final: WC setup WNS -1.5 ps, TNS -1.5 ps, hold WNS 9.3 ps (extracted parasitics)
  report 6_final: BC setup WNS 36.9 ps, TNS 0.0 ps, hold WNS -12.1 ps (extracted parasitics)

.. list-table::
   :header-rows: 1

   * - sign-off item
     - slice-r6
     - slice-r7
   * - hold, FF
     - -7.7 ps, one scan input
     - +3.0 ps
   * - slew, SS
     - 60 pins over, worst 352 ps
     - 3 pins over, worst 339 ps
   * - feedthrough setup, SS
     - +8.9 ps
     - -1.5 ps, one feedthrough
   * - IR drop, worst rail
     - 2.85%
     - 2.85%

Sign-off passed 24 checks and failed ir, slack and electrical::

  fail slew/func/SS: 3 pins over; worst u_egress.u_out_buffer.fifo_data[468]$_DFFE_PP_/SI 0.3393 ns (at most 0.32)
  fail output_setup/func/SS: -0.001517 ns (at least 0), ft_col_i[114] to ft_col_o[114]; 1 of 1082 endpoints miss
  fail drop/VDD: 2.8507 % (at most 0.6), 20 mV at u_local_bank.g_row[1].g_column[1].u_rf.u_macro (23.62, 58.272)

The three stand in signoff/pending. The slew and feedthrough misses are
small enough for an ECO on the routed slice (a stronger repeater on one
feedthrough, one more buffer on three scan links); the IR drop needs the
slice's grid redrawn over the bank, which changes its pin shapes.
