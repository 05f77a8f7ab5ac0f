Slice to GDS, first pass
========================

The slice went from the floorplan to GDS (``make slice-final FLOW_CORES=8``,
about 60 minutes, 35 of them in detailed routing at a peak of 21.7 GB). Two
changes from ``slice-146x98-m6`` went in: lane 3 of the bank turned to face
the logic east of the bank (MY), and the M6 tracks start 0.012 um up like
M4's, so that the mirrored copies in the top keep every edge pin on track.

Lane 3 no longer sends its nets across its own column on M6, and global
routing finished without overflow for the first time::

  M6              253980        141693           55.79%             0 /  0 /  0
  Total          1601932        707111           44.14%             0 /  0 /  0

Detailed routing ended with no violation. After extraction::

  report 6_final: cells 32107, cell area 5382.5 um2, flops 7097, clock gates 198
  report 6_final: utilization 54.4% (cells, taps and macros over 14146 um2 of core)
  report 6_final: WC setup WNS -159.2 ps, TNS -12606.9 ps, hold WNS 17.8 ps (extracted parasitics)
  report 6_final: BC setup WNS -43.5 ps, TNS -215.1 ps, hold WNS 1.8 ps (extracted parasitics)

Diagnosis
---------

Every setup miss is a feedthrough against its 200 ps. Register paths met
at global route (+1.1 ps, ``u_local_bank.rd_row`` into the egress output
buffer). The worst feedthrough's input net carried 35.8 fF, about three
times its 73 um straight run::

  1   35.8  296.1  173.8  173.8 ^ ft_col_i[106] (in)
  1   23.6   93.6  102.5  276.3 ^ ft_col_repeater_106/Y (BUFx4_ASAP7_75t_L)

Of the 928 feedthrough nets, 248 had route guides spanning more than 10 um
vertically, up to 44 um, and their guides lay mostly on M2 to M5. M6 was
the most used layer (55.8%), and the platform keeps 25% of every layer in
reserve, so the router moved feedthroughs off their tracks to clear
overflow over the bank.

Three global routes from the same tree database compared the settings:

.. list-table::
   :header-rows: 1

   * - global route settings
     - feedthrough guides over 10 um off
     - setup WNS after repair
     - violating endpoints
   * - stock (25% reserve on every layer)
     - 248
     - -136.3 ps
     - 245
   * - M6 reserve 10%, 5% of nets critical
     - 53
     - -37.2 ps
     - 40
   * - M6 reserve 0%, 5% of nets critical
     - fewer (worst 13 um)
     - -9.9 ps
     - 13

Fix
---

M6 keeps no reserve in global routing (``flow/cbuf_slice/global_route.tcl``),
and the 5% of nets with the worst slack keep their routes while overflow is
removed. The signoff run on this database (``slice-pass1`` in
``build/signoff``) also showed that the feedthrough repeaters had no supply
connection, so the hook that makes them now runs ``global_connect``.
