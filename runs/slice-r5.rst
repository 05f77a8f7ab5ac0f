Slice to GDS with the read-row registers and the input hold margin
=================================================================

The slice of commit 6634efe went from synthesis to GDS and its three timing
views (``make slice-abstract``, 8 threads, 50 minutes), then through the whole
sign-off (``signoff run signoff/cbuf_slice.toml --record``, 15 minutes at
``-j 6``). Three changes from ``slice-pass1`` were in it: one read-row
register for each bank column, feedthroughs that keep their M6 tracks in
global routing, and flow-only hold margins.

Hold margin
-----------

The first pass met hold in the flow and missed it at the fast corner in
sign-off on the fabric inputs. We compared three ways of giving repair more
margin, each at the clock tree stage of the same placement:

.. list-table::
   :header-rows: 1

   * - margin
     - hold buffers after the tree
   * - ``HOLD_SLACK_MARGIN`` 20 ps everywhere
     - 8,580
   * - 6 ps, and inputs 20 ps early (every input but the clock and the feedthroughs)
     - 3,323
   * - 6 ps, and fabric inputs 20 ps early (``flow/cbuf_slice/repair.sdc``)
     - 2,777

Most of the 8,580 were on scan links, where every flop pays the margin.

Result
------

::

  report 6_final: cells 33079, cell area 5445.3 um2, flops 7100, clock gates 198
  report 6_final: SLVT 7.5% of cells
  report 6_final: utilization 54.9% (cells, taps and macros over 14146 um2 of core)
  report 6_final: WC setup WNS -32.8 ps, TNS -1552.7 ps, hold WNS 18.9 ps (extracted parasitics)
  report 6_final: BC setup WNS 58.8 ps, TNS 0.0 ps, hold WNS -10.4 ps (extracted parasitics)

Sign-off passed 24 checks (bench, mutants, coverage, gatesim, equiv, lvs, drc,
routing, clocks, electrical, power and the rest) and failed three::

  FAIL  grid   fail pins: 928 supply pins are on no net of their kind (global_connect
               ties cells that were added late): ft_col_repeater_0/VDD, ...
  FAIL  slack  fail output_setup/func/SS: -0.032764 ns (at least 0), ft_col_i[123] to
               ft_col_o[123]; 160 of 1082 endpoints miss, by 1.553 ns in all
               fail hold/func/FF: -0.009525 ns (at least 0), u_ingress.bank_wdata[6]$_DFFE_PP_/QN
               to u_local_bank.g_row[0].g_column[0].u_rf.u_macro/wdata_in[6]; 24 of 15038
               endpoints miss, by 0.04101 ns in all
  FAIL  ir     (no supply at the feedthrough repeaters)

Diagnosis
---------

- The 464 feedthrough repeaters have no supply. The hook marked them
  dont-touch before it ran ``global_connect``, and ``global_connect`` skips
  dont-touch instances (ODB-0383), in this hook and in every later stage.
- The feedthrough misses are the 160 feedthroughs whose repeater stands at
  the slice's middle: the port's driver (a ``BUFx2`` in the budgets) drives
  73 um of wire to it, and the slew it arrives with slows the repeater.
- The 24 hold misses are at the register files' data inputs, at the fast
  corner, 10 ps at worst. A register file's clock comes from its own
  ``BUFx4`` hung on the register tree, about 75 ps after the launching
  flop's, and the 50 ps hold time of the typical-only view counts in full.
- The clock tree is 1,060 buffers and 461 um2, all ``BUFx24``, because the
  tree builder takes the strongest buffer that it is offered. That is 8% of
  the cell area, and more than the 0.9 points by which utilization misses.

Fix (``slice-r6``)
------------------

- Each repeater stands 1 um past the bank's outer macro column for a west
  input, and 2 um inside the east edge for an east input, so that the port
  sees a short stub and the repeater drives the whole M6 run. The hook now
  connects the supply before it marks the repeaters dont-touch.
- The tree builder gets ``BUFx4``, ``BUFx8`` and ``BUFx12f``
  (``CTS_BUF_LIST``).
- Repair works to 28 ps of hold uncertainty at the register files' clock
  pins, 20 ps more than the specification's, in the flow-only constraints.

A trial of the first two at the clock tree stage (same floorplan, 4 threads)::

  report 4_1_cts: cells 32678, cell area 5415.1 um2, utilization 54.7%, WC setup WNS 2.7 ps   (slice-r5)
  report 4_1_cts: cells 32969, cell area 5224.6 um2, utilization 53.3%, WC setup WNS 18.0 ps  (trial)

with 2,283 hold buffers in place of 2,777.
