Slice port budgets
==================

The slice is hardened once and placed four times, so its port budgets are
the same for every copy. They are the team's own numbers, derived here from
the top's budgets, and they live in the slice's constraints for the
functional mode. Every delay counts from the mean clock arrival at the
slice's registers, and every bound below is against ``clk`` at 1,176 ps with
35 ps of setup uncertainty.

Fabric streams
--------------

The fabric pins sit on the slice's north edge, 2 um below the die edge and
right under the top's own fabric pins. The top's budget there is 470 ps in
each direction. Between its pin and the slice's pin the top adds a port
buffer and 2 um of wire, and we give it 30 ps for both, so the slice sees
500 ps. That leaves 641 ps inside the slice for a fabric input to reach its
first register, and the same for a register to drive a fabric output.

Column buses
------------

All other functional ports are on the inner edge and face the column. The
column drives each of them from a register beside the slice edge and
captures each in a register there, so the top's share of a path is a
clock-to-output or a setup time plus a short wire. We give the top 35% of
the period (412 ps) at each end, which covers the clock-to-output (about
50 ps at the slow corner), a repeated wire of up to 40 um along the column,
and the skew between the top's tree and the slice's. The slice keeps 729 ps
after uncertainty. The reset and the scan ports come from the column too and
take the same budget.

Feedthroughs
------------

A feedthrough carries a top bus from one slice edge to the other with one
repeater and no register. Its pins get zero port delays and a maximum delay
of 200 ps between them, of which 165 ps are left once the uncertainty is
taken off. The bound is set by the tightest bus that crosses. The top's time
for a bus through a slice is the period less the port budget and the
uncertainty:

- memory port: 1,176 - 640 - 35 = 501 ps, so the top keeps 301 ps
- credit port: 1,176 - 590 - 35 = 551 ps, so the top keeps 351 ps
- AXI4-Lite: 2,352 - 1,060 - 35 = 1,257 ps against ``clk_axil``, so the top
  keeps 1,057 ps

The top's share covers its register, the column wire to the slice's inner
edge, and the 2 um from the slice's outer edge to the die pin with the port
buffer.

Summary
-------

.. list-table::
   :header-rows: 1

   * - port group
     - input delay (ps)
     - output delay (ps)
     - derivation
   * - ``fab_in_*``, ``fab_out_*``
     - 500
     - 500
     - top's 470 ps at the die edge plus 30 ps for its port buffer and wire
   * - ``ovf_*``, ``pwr_ack``, ``prd_*``, ``palloc_*``, ``pfree_*``,
       ``rfl_*``, ``deq_*``, ``crd_hold``, ``cfg_*``, ``pool_lat_max``
     - 412
     - 412
     - 35% of the period for the column register and its wire
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 412
     - 412
     - as the column buses
   * - ``ft_edge_i`` to ``ft_edge_o``, ``ft_col_i`` to ``ft_col_o``
     - 0
     - 0
     - maximum delay of 200 ps between the pins, leaving the top 301 ps of
       the memory port's 501 ps

Minimum input and output delays are 0 everywhere. In scan shift (10,000 ps)
the ports keep the same shares of the period, and the feedthroughs keep their
200 ps.

Hand-off SDC
------------

The constraints of both levels source the sign-off command's Tcl and take
their reference registers from it, so no other timing tool reads them as
they stand. ``make views`` therefore writes one SDC for each level and mode
from the routed database (``flow/common/handoff_sdc.tcl``). The script reads
the constraints as the sign-off does, with the clock tree built and
``scan_en`` held in the functional mode, and writes them out again with
OpenSTA's ``write_sdc``. Every port delay is then a number against its
clock, and its ``-reference_pin`` names the register that the constraints
chose for that clock, the one nearest the mean arrival at SS, TT and FF
together. A comment near the top of the file gives that register's latency
at each corner, for a tool that cannot take a reference pin. The clocks are
propagated, and times and loads are in ps and fF.

The sign-off loads one corner a session and can choose a different register
at each corner. A port path then gets another share of common clock path,
so its slack can differ from the sign-off's, although the two registers
arrive within a picosecond of each other. On the slice rebuilt at 49a525e
the worst slack differed by at most 0.7 ps and a port path by up to 33.7 ps
(an input at FF, with 296 ps of slack).

``make check-handoff-sdc`` reads each of these files alone in a fresh
``sta`` session with the view's Liberty, netlist and SPEF. At every corner,
its worst setup and hold slack, overall and on the paths between ports and
registers, must equal that of the constraints read from the routed database
to within 0.1 ps. The slice's functional SDC with its clocks left ideal must
fail the same comparison (``make check-handoff-sdc-selftest``).
