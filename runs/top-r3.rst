Top level to GDS
================

The top of commit e8eedc1 went from the floorplan to GDS and its three timing
views against the views of ``slice-r6`` (placement, tree and global routing)
and ``slice-r7`` (its GDS, merged at the end; the slice's LEF did not change
between the two). It ran on 6 threads: placement 10 minutes, clock tree 9,
global routing 7 with repair, detailed routing 48 at a peak of 24.5 GB.

Clock tree
----------

::

  u_slice_sw: 4 repeaters over 204 um, 0 delay buffers, pin arrival 215.5 ps at WC against 193.4, 119.3 ps at BC against 103.2
  u_slice_se: 4 repeaters over 212 um, 0 delay buffers, pin arrival 224.4 ps at WC against 193.4, 124.2 ps at BC against 103.2
  u_slice_nw: 2 repeaters over 109 um, 1 delay buffers, pin arrival 205.3 ps at WC against 193.4, 105.6 ps at BC against 103.2
  u_slice_ne: 2 repeaters over 117 um, 0 delay buffers, pin arrival 183.7 ps at WC against 193.4, 95.8 ps at BC against 103.2
  [INFO RSZ-0032] Inserted 2152 hold buffers.

The south slices' branches, four repeaters long, came 16 to 21 ps late at
the fast corner, because the top's mean register arrival was lower in this
placement than in ``top-cts-8``. No delay can be taken out of a branch, so
their fabric inputs took hold buffers, and legalisation passed.

Routing
-------

Global routing ended with no overflow (``runs/top-grt-9.rst``) and detailed
routing with no violation::

  [INFO DRT-0199]   Number of violations = 0.

Flow's final report, with the flow's extraction::

  report 6_final: cells 59133, cell area 9006.6 um2, flops 11748, clock gates 409
  report 6_final: SLVT 4.5% of cells
  report 6_final: utilization 84.3% (cells, taps and macros over 86254 um2 of core)
  report 6_final: WC setup WNS -58.0 ps, TNS -482.4 ps, hold WNS 4.5 ps (extracted parasitics)
  report 6_final: BC setup WNS 169.2 ps, TNS 0.0 ps, hold WNS -10.5 ps (extracted parasitics)

The worst setup endpoints are the west pool bank's address inputs (-58.0 ps
and -38.7 ps), the east bank's (-43.7 ps), and the clock gate enable from
``mem_wready`` (-55.1 ps) that was already short after the tree. The worst
hold endpoints are AXI4-Lite request registers in the register block
(-10.5 ps at the fast corner).

Sign-off
--------

``signoff run signoff/mastic_cbuf.toml -j 8 --record`` first stopped every
timing-based check with "a macro's lib has no entry for TT", because the
slice's ``[[macro]]`` named no typical view. With it added, those checks ran
again under ``--only`` (out folder ``mastic_cbuf_rest``)::

  FAIL  slack   fail setup/func/SS: -0.057986 ns, _79453_/QN to u_pool.g_bank[0].u_bank.u_macro/addr_in[1]; 32 of 26799 endpoints miss
                fail hold/func/FF: -0.013252 ns, u_lite.req_wdata[6]$_DFFE_PP_/QN to u_regs.access_wdata[6]$_DFFE_PP_/D; 64 endpoints miss
  FAIL  ir      fail drop/VDD: 13.33 % (at most 1.4), 93.3 mV at u_slice_nw (74.997, 152.143)
  FAIL  electrical  fail slew/func/SS: 156 pins over; worst _68151_/Y 0.5121 ns (at most 0.32)
  FAIL  rtl     fail registers: 512 of 11797 registers' next states differ from the RTL: u_spill.buffer_data[1][0], ...
  FAIL  crossings  fail unlisted/func: 24 crossings with no [[crossing]] entry: u_slice_ne.cfg_rdata[31] (asynchronous) to u_regs.edge_rdata[63] (clk), ...

lock, placement, design, grid, bench, coverage, macros, routing, lvs, mutants,
drc, goals, size, structure, equiv, parasitics, corners, gatesim and power
passed; levels is open because the slice's run is. Every miss stands in
signoff/pending.

The ``--only`` run then also finished clocks (35 port registers over the
58.8 ps port skew, worst 63.3 ps; one clock pin at 110 ps slew at TT) and
constrained (126 untimed output bits) as failed, and sdc and exceptions as
passed.
