Bus plan
========

The top level of mastic-cbuf has its logic in the central column and its ports
on the die edges, while the four slices sit in the corners. Every bus between
the column and a die edge therefore crosses a slice, and it does so through the
feedthrough groups of the slice master. ``ft_edge_i`` enters at the slice's
inner edge and leaves as ``ft_edge_o`` at its outer edge, for buses that head to
the die edge. ``ft_col_i`` enters at the outer edge and leaves as ``ft_col_o``
at the inner edge, for buses that head to the column. Both groups are buffered
wires with no flip-flop, so every station of a long bus is in the column.

The groups are 248 bits toward the edge and 216 bits toward the column in every
placement, because the slice is hardened once. The bit assignment below is fixed
before the slice is first hardened. A later change means hardening the slice
again and repeating the pin plan in all four placements, so each group keeps
spare bits. Unused inputs are tied to 0 at the top, and unused outputs are left open.

Outputs that the design holds constant keep their lanes in the table below,
but the top's placement ties each of them beside its port and leaves the lane's
output open. These are the AXI4 ids, sizes, bursts, cache, lock and protection
fields, the low address bits, the high length bits, the write strobes, the low
response bits and the unused channel bits of the credit port (102 bits). Driven
through a tied feedthrough, such a port has no clocked arrival, and the timer
reports it as an unconstrained endpoint.

Feedthrough assignment
----------------------

The memory port is split by halves between NW and SW, so that both carry about
the same count. NW takes the write address and the low half of the write data
and read data. SW takes the read address, the high halves and AXI4-Lite, whose
register block stands next to the SW slice. NE carries the credit port. SE
carries nothing. The offsets are named in the top level's RTL in the same
order.

.. list-table::
   :header-rows: 1

   * - group
     - used
     - width
     - spare
   * - NW ``ft_edge``
     - 221
     - 248
     - 27
   * - SW ``ft_edge``
     - 244
     - 248
     - 4
   * - NE ``ft_edge``
     - 33
     - 248
     - 215
   * - NW ``ft_col``
     - 145
     - 216
     - 71
   * - SW ``ft_col``
     - 208
     - 216
     - 8
   * - NE ``ft_col``
     - 1
     - 216
     - 215

NW, inner edge to die edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - signal
     - width
   * - 3 to 0
     - ``mem_awid``
     - 4
   * - 43 to 4
     - ``mem_awaddr``
     - 40
   * - 51 to 44
     - ``mem_awlen``
     - 8
   * - 54 to 52
     - ``mem_awsize``
     - 3
   * - 56 to 55
     - ``mem_awburst``
     - 2
   * - 57
     - ``mem_awlock``
     - 1
   * - 61 to 58
     - ``mem_awcache``
     - 4
   * - 64 to 62
     - ``mem_awprot``
     - 3
   * - 65
     - ``mem_awvalid``
     - 1
   * - 193 to 66
     - ``mem_wdata[127:0]``
     - 128
   * - 209 to 194
     - ``mem_wstrb[15:0]``
     - 16
   * - 210
     - ``mem_wlast``
     - 1
   * - 211
     - ``mem_wvalid``
     - 1
   * - 212
     - ``mem_bready``
     - 1
   * - 213
     - ``mem_arlock``
     - 1
   * - 217 to 214
     - ``mem_arcache``
     - 4
   * - 220 to 218
     - ``mem_arprot``
     - 3

SW, inner edge to die edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - signal
     - width
   * - 3 to 0
     - ``mem_arid``
     - 4
   * - 43 to 4
     - ``mem_araddr``
     - 40
   * - 51 to 44
     - ``mem_arlen``
     - 8
   * - 54 to 52
     - ``mem_arsize``
     - 3
   * - 56 to 55
     - ``mem_arburst``
     - 2
   * - 57
     - ``mem_arvalid``
     - 1
   * - 185 to 58
     - ``mem_wdata[255:128]``
     - 128
   * - 201 to 186
     - ``mem_wstrb[31:16]``
     - 16
   * - 202
     - ``mem_rready``
     - 1
   * - 203
     - ``axil_awready``
     - 1
   * - 204
     - ``axil_wready``
     - 1
   * - 206 to 205
     - ``axil_bresp``
     - 2
   * - 207
     - ``axil_bvalid``
     - 1
   * - 208
     - ``axil_arready``
     - 1
   * - 240 to 209
     - ``axil_rdata``
     - 32
   * - 242 to 241
     - ``axil_rresp``
     - 2
   * - 243
     - ``axil_rvalid``
     - 1

NW, die edge to inner edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - signal
     - width
   * - 0
     - ``mem_awready``
     - 1
   * - 1
     - ``mem_wready``
     - 1
   * - 5 to 2
     - ``mem_bid``
     - 4
   * - 7 to 6
     - ``mem_bresp``
     - 2
   * - 8
     - ``mem_bvalid``
     - 1
   * - 136 to 9
     - ``mem_rdata[127:0]``
     - 128
   * - 140 to 137
     - ``mem_rid``
     - 4
   * - 142 to 141
     - ``mem_rresp``
     - 2
   * - 143
     - ``mem_rlast``
     - 1
   * - 144
     - ``mem_rvalid``
     - 1

SW, die edge to inner edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

``axil_awprot`` and ``axil_arprot`` are carried to the column but ignored
there.

.. list-table::
   :header-rows: 1

   * - bits
     - signal
     - width
   * - 0
     - ``mem_arready``
     - 1
   * - 128 to 1
     - ``mem_rdata[255:128]``
     - 128
   * - 144 to 129
     - ``axil_awaddr``
     - 16
   * - 147 to 145
     - ``axil_awprot``
     - 3
   * - 148
     - ``axil_awvalid``
     - 1
   * - 180 to 149
     - ``axil_wdata``
     - 32
   * - 184 to 181
     - ``axil_wstrb``
     - 4
   * - 185
     - ``axil_wvalid``
     - 1
   * - 186
     - ``axil_bready``
     - 1
   * - 202 to 187
     - ``axil_araddr``
     - 16
   * - 205 to 203
     - ``axil_arprot``
     - 3
   * - 206
     - ``axil_arvalid``
     - 1
   * - 207
     - ``axil_rready``
     - 1

NE, credit port
~~~~~~~~~~~~~~~

``crd_data`` is the message register's four lanes, slice 0 in bits 8 to 1 of
the group.

.. list-table::
   :header-rows: 1

   * - bits
     - signal
     - width
   * - 0
     - ``crd_valid``
     - 1
   * - 32 to 1
     - ``crd_data``
     - 32
   * - 0 (``ft_col``)
     - ``crd_ready``
     - 1

Long buses and their stations
-----------------------------

A station is a register in the column at the edge of the slice that it serves.
The cycle column counts from the first register of the path, as in the latency
tables of the design plan (sections Pool arbitration and Credit path).

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - path and registers
     - cycle
   * - pool read data (``prd_rsp_*``)
     - 256 + 8
     - bank macro, read-data register beside the bank, station at the
       slice's inner edge, slice egress input register
     - 2, 3, 4
   * - pool read request (``prd_req_*``)
     - 11
     - slice request register, then the arbiter and the macro's own input
       register in the middle of the column, with no station between
     - 0, 1
   * - overflow (``ovf_*``)
     - 256 + 20
     - slice register, two-entry queue (at the inner edge for NW and SW,
       between the banks for NE and SE), then the bank's write port or the
       spill engine (``spl_*``)
     - 0, 1, 2
   * - refill writes (``rwr_*``)
     - 256 + 9
     - spill engine register, two-entry queue beside the banks, bank write
       port
     - 0, 1, 2
   * - credit messages (``crd_*``)
     - 33
     - slice dequeue register, aggregator input register, message register
       beside NE, NE ``ft_edge`` to the east pins
     - 1, 2, 3
   * - memory port (``mem_*``)
     - 424 out, 274 in
     - spill engine registers on the west side of the column, NW and SW
       feedthroughs, west pins
     - 
   * - AXI4-Lite (``axil_*``)
     - 41 out, 79 in
     - handshake registers on ``clk_axil`` next to the SW feedthrough
       outputs, SW feedthroughs, west pins
     - 

The pool read request has no station because the arbiter must see it in the
cycle after the slice's request register.

The east slices' overflow queues stand beside the banks, not at the slice. A
queue's outputs go to the write ports of both banks, which face the strip
between them, and to the spill engine on the west side. In top-r6 and top-r8
the timing-driven placer put the NE queue between the banks (centre 6.6 um
from the west bank) and the SE queue over the east half of the east bank,
each on every run. The NE slice's flits then cross the east bank in the cycle
from the slice register to the queue, which has a whole cycle for about
70 um. Held at the slice, the queue would move the same crossing into the
cycle from the queue to the bank, where the queue's read index already
misses setup (top-r6, about -60 ps into the west bank and the NE slice). It runs from the slice's inner edge
to the central strip between the banks. The east slices' spill flits go from
their overflow queue to the spill engine on the west side across the whole
column with no station at the top. A station may be needed there once the
column is placed.

Clock gating
------------

The wide station groups have their own clock gates, placed near the clock root
so that an idle bus stops its clock tree and not only its flip-flops:

* the read-data register of each bank, enabled by the grant of the previous
  cycle,
* the station of each slice, enabled when either bank holds a response for it,
* each entry of the overflow and refill queues, enabled by a write into it.

Every enable also includes the inverted ``rst_n``, and the test enable is
``scan_en``. The valid bits of these groups are on the ungated clock with a
synchronous reset. Smaller register banks use enables, which synthesis turns
into inferred gates.

Reset paths to the ports
------------------------

The AXI4-Lite readies and valids and ``crd_valid`` are cut by the resets
through a gate after their register. A port therefore takes no transfer in the
first cycle of a reset and takes one in the first cycle after it. The paths run
from ``rst_n`` and ``rst_axil_n`` through the SW and NE feedthroughs to the pins,
so the constraints must time them as paths from port to port.

What was checked
----------------

The assignment was checked in simulation at the top level with a stand-in
slice that connects its feedthroughs straight through. Random values on the
memory port's inputs reached the spill engine's inputs and a fixed function of
them came back on the outputs, bit for bit, and AXI4-Lite and credit traffic ran
through SW and NE. The check against the placed design is not yet run.
