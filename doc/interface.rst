mastic-cbuf interface specification
===================================

This is what an integrator and a testbench see of mastic-cbuf: its ports, its
registers and the outcome of every transfer. Numbers in this document are the
ones that verification uses. ``CHANNELS`` is 16 and ``CH_W`` is 4.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 850 MHz
   * - ``clk_axil``
     - in
     - 1
     - 
     - AXI4-Lite clock, 425 MHz, rising edges on every other ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``rst_axil_n``
     - in
     - 1
     - ``clk_axil``
     - AXI4-Lite reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - 
     - scan chains: bits 3 to 0 at the top (bit 3 on ``clk_axil``), bits
       4N+7 to 4N+4 in slice N
   * - ``fabN_in_tvalid``, ``fabN_in_tready``
     - in, out
     - 1
     - ``clk``
     - AXI4-Stream slave handshake of fabric port N (N = 0 to 3)
   * - ``fabN_in_tdata``
     - in
     - 256
     - ``clk``
     - flit
   * - ``fabN_in_tdest``
     - in
     - ``CH_W``
     - ``clk``
     - channel number within slice N
   * - ``fabN_out_tvalid``, ``fabN_out_tready``
     - out, in
     - 1
     - ``clk``
     - AXI4-Stream master handshake of fabric port N
   * - ``fabN_out_tdata``, ``fabN_out_tdest``
     - out
     - 256, ``CH_W``
     - ``clk``
     - flit and its channel
   * - ``mem_aw*``, ``mem_w*``, ``mem_b*``, ``mem_ar*``, ``mem_r*``
     - 
     - 
     - ``clk``
     - AXI4 master: 40-bit address, 256-bit data, 4-bit ID; ``len``,
       ``size``, ``burst``, ``lock``, ``cache``, ``prot`` on AW and AR
   * - ``crd_valid``, ``crd_ready``
     - out, in
     - 1
     - ``clk``
     - credit message handshake
   * - ``crd_data``
     - out
     - 32
     - ``clk``
     - credit message, one 8-bit lane for each slice
   * - ``axil_*``
     - 
     - 
     - ``clk_axil``
     - AXI4-Lite slave: 16-bit address, 32-bit data, ``awprot``, ``arprot``,
       ``wstrb``

Fabric ports
------------

A flit taken at ``fabN_in`` with ``tdest`` = c joins channel c of slice N. It
leaves at ``fabN_out`` with ``tdest`` = c. The flits of one channel leave in the
order in which they arrived. Flits of different channels may leave in any order.
Each slice takes one flit and gives one flit a cycle when each of its channels
holds no more flits than its local quota covers. After a spill this holds again
at the latest L + 300 cycles, plus 4 L + 10 P + 80 cycles for every four of its
flits in DRAM (rounded up), after the slice's last write to DRAM. After a burst
into the pool it holds again at the latest 100 cycles, plus one cycle for every
flit that the slice holds in the bank and 4 cycles for every flit that it holds
in the pool, after the slice's last write to the pool or after its output
becomes ready, whichever is later. Both bounds hold as long as the output stays
ready and no other slice spills meanwhile. P is the number of channels of the
block in SPILL mode, and L is the memory's latency in cycles, from an address
handshake to the first read beat or to the write response.

``fabN_in_tready`` is low while ``rst_n`` is asserted, while ``CTRL.ENABLE`` is
0, and while the slice cannot place the flit at the head of its input (for
example while the overflow bus or the spill engine is busy, while the bank is
full and the channel must wait, or while a flit that would spill waits as
described below). ``tready`` may be low or high while ``tvalid``
is low. ``fabN_out_tvalid`` is never withdrawn before its handshake, and
``tdata`` and ``tdest`` hold while it waits.

The producer is expected to send a channel no more flits than the credits that
it holds. A channel's capacity is its local quota in segments, plus its
tenant's share of the pool, plus its DRAM ring. A flit that finds no room waits
at the input and stalls the whole port.

Where a flit is stored
~~~~~~~~~~~~~~~~~~~~~~

A flit goes to the local bank while the channel's local part has room or its
local quota (``CH_CFG.LQUOTA``, in 4-flit segments) allows another segment and a
local segment is free. Otherwise it goes to the pool while the tenant's pool
quota (``TENANT_QUOTA``) allows another segment. Otherwise the channel spills,
and this flit and the later ones go to its DRAM ring. A flit that would spill
waits at the input instead while its channel has ``2^RING_LOG2`` flits that
were spilled and have not come back to the pool, since its ring may then be
full.

A channel in POOL or SPILL mode whose local quota allows another segment
again, with a local segment free, goes back to the local bank. Its next flit
waits at the input until the channel's pool and DRAM parts have drained and
it is in LOCAL mode, and then goes to the bank. The flit does not wait while
the output is stalled (``fabN_out_tvalid`` high and ``fabN_out_tready`` low) or
while the credit aggregator stops egress, since nothing would drain. It goes to
the pool or the ring as above, so a flit that the channel's capacity covers is
taken while its ring has room, whether or not the output takes flits.

A channel stops spilling once all of its spilled flits have come back to the
pool and the segment that refill filled last is full or has been released.
With that segment full and no room in its local quota the channel moves to
the pool, and otherwise it returns to the local bank once the segment has been
read and released. A channel that has moved to the pool stays there until its
pool part is empty and its last pool segment has been released. A partly
filled last segment is released once it has been read while the channel's
next flit waits to go back to the bank. The storage
place does not change what leaves at ``fabN_out``: only when.

Credit messages
---------------

Every output handshake (a dequeue) produces one credit event for its slice and
channel. A message on ``crd_data`` carries up to four events, one in each lane:

.. list-table::
   :header-rows: 1

   * - bits
     - lane
   * - 7 to 0
     - slice 0 (NW): bit 7 valid, bits 6 to 0 the channel number
   * - 15 to 8
     - slice 1 (NE)
   * - 23 to 16
     - slice 2 (SW)
   * - 31 to 24
     - slice 3 (SE)

``crd_valid`` is high when some lane is valid, and the message is taken when
``crd_ready`` is high. ``crd_valid`` and ``crd_data`` hold until the message is
taken. Each event appears in exactly one message, and the events of one slice
appear in the order of its dequeues. With ``crd_ready`` high, the message that
carries a dequeue's event is taken at the third ``clk`` edge after the
dequeue's handshake. The bound of 7 cycles holds for every dequeue before which
``crd_ready`` has been high for at least 32 cycles, and which stays high until
its message is taken. After a stall the aggregator stops the slices' egress
while it drains its queues, so the first events after a stall may take up to
3 cycles plus the length of the stall plus 24.

Memory port
-----------

The spill engine writes and reads the channels' DRAM rings. The ring of
block-wide channel g (g = 16 N + c for channel c of slice N) starts at
``RING_BASE + g * 2^(RING_LOG2 + 5)`` and holds ``2^RING_LOG2`` flits of 32 bytes.
The first flit of a spill episode, spilled while its channel has no spilled
flit outstanding, is written to the ring's first slot, and each later flit to
the next slot, wrapping at the end.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``awid``, ``arid``
     - 0
   * - ``awlen``, ``arlen``
     - 0 to 3 (one to four beats), never crossing a 128-byte boundary
   * - ``awsize``, ``arsize``
     - 5 (32 bytes)
   * - ``awburst``, ``arburst``
     - 1 (INCR)
   * - ``awlock``, ``arlock``
     - 0
   * - ``awcache``, ``arcache``
     - 3 (normal, non-cacheable, bufferable)
   * - ``awprot``, ``arprot``
     - 0
   * - ``wstrb``
     - all ones

A ring flit is read only after the OKAY response to its write. Write data
follows its address in AW order. ``bready`` and ``rready`` are high whenever the
block is out of reset. A write response other than OKAY sets ``STATUS.WERR``,
and a read response other than OKAY sets ``STATUS.RERR``. In both cases the
engine goes on: the flits concerned are delivered with whatever data the read
returned. The memory router is reset with the region.

AXI4-Lite slave
---------------

The slave takes AW, W and AR whenever it holds no request of that kind, and
handles the transactions one at a time. When a write (AW and W both valid)
and a read are both pending, the write goes first. Each write completes with
its B response before the next transaction starts, so a read after a write to
the same address returns the written value. AW and W may arrive in any order.
A write with partial ``wstrb`` changes only the bytes whose strobe is set.
``awprot`` and ``arprot`` are ignored.

An address that is not in the register map, or not word aligned, gets SLVERR.
A read then returns 0, and a write changes nothing. A write to a read-only
register is ignored with OKAY.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: the fabric inputs take flits
   * - 0x0004
     - ``STATUS``
     - RO, W1C
     - 0x80
     - bits 7 to 0 free pool segments (RO), bit 8 ``WERR`` and bit 9
       ``RERR`` (write 1 to clear). An error in the cycle of a clear leaves
       its bit set.
   * - 0x0008
     - ``RING_BASE_LO``
     - RW
     - 0
     - address bits 31 to 7 of the ring area (bits 6 to 0 read 0)
   * - 0x000C
     - ``RING_BASE_HI``
     - RW
     - 0
     - bits 7 to 0: address bits 39 to 32
   * - 0x0010
     - ``RING_CFG``
     - RW
     - 4
     - bits 3 to 0 ``RING_LOG2``, flits in each ring as a power of two,
       4 to 12 (values outside are held to the nearest)
   * - 0x0014
     - ``POOL_LAT_MAX``
     - RO
     - 0
     - bits 7 to 0: longest pool read since ``rst_n``, in cycles from the
       slice's request to its data. Cycle 0 of a read is the first cycle in
       which the slice holds it in its request buffer (the cycle after egress
       issues it), and the read counts N when its data is loaded into the
       slice's egress input register at the end of cycle N. Cycles in which
       the read waits in the slice for the column count, and a read that
       never waits counts 4
   * - 0x0100 + 4 t
     - ``TENANT_QUOTA[t]``
     - RW
     - 0
     - bits 7 to 0: pool segments that tenant t (0 to 7) may hold
   * - 0x0120 + 4 t
     - ``TENANT_USED[t]``
     - RO
     - 0
     - bits 7 to 0: pool segments that tenant t holds
   * - 0x1000 + 0x200 N + 8 c
     - ``CH_CFG[N][c]``
     - RW
     - 0
     - bits 6 to 0 ``LQUOTA`` (local segments, values above 64 act as 64),
       bits 10 to 8 ``TENANT``
   * - 0x1004 + 0x200 N + 8 c
     - ``CH_STATUS[N][c]``
     - RO
     - 0
     - bits 9 to 0 readable flits in bank and pool that egress has not
       read yet, bits 13 to 12 mode (0 local, 1 pool, 2 spill), bits 31 to
       16 flits spilled and not yet refilled

A change of ``LQUOTA``, ``TENANT`` or ``TENANT_QUOTA`` applies to later
allocations only. A segment is charged to the tenant that held the channel when
the segment was allocated, and released from that tenant's count. A refill
reserve segment in use is not free and is charged to no tenant.

Software changes ``RING_BASE_LO``, ``RING_BASE_HI`` and ``RING_CFG`` only while
no channel has a spilled flit, and keeps the 64 rings below address 2^40.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - Clears every channel, the pool allocator, the spill engine, the credit
       queues and every register, at the first ``clk`` edge that samples it
       low. Flits held in the block are lost. From that edge until the edge
       that samples it high, ``fabN_in_tready``, ``mem_bready``,
       ``mem_rready``, ``fabN_out_tvalid``, ``mem_awvalid``, ``mem_wvalid``,
       ``mem_arvalid`` and ``crd_valid`` are low, so no transfer completes
       while the logic is in reset. A transfer that completes at that first
       edge was offered before the reset acted and is lost with the rest. The
       AXI4-Lite readies and valids are low in every cycle in which ``rst_n``
       is low. An AXI4-Lite transaction taken before the reset and not yet
       answered is answered with SLVERR once ``rst_n`` is released.
   * - ``rst_axil_n``
     - Resets the AXI4-Lite handshake only. A transaction in progress is
       dropped without a response, and the registers keep their values. A
       write whose AW and W were both taken may have been applied. The
       AXI4-Lite readies and valids are low while it is asserted. Fabric,
       memory and credit traffic go on.

In the first cycle after ``rst_n`` is released, ``fabN_in_tready`` is still low
because ``CTRL.ENABLE`` is 0, and the AXI4-Lite slave takes a request. In the
first cycle after ``rst_axil_n`` is released the AXI4-Lite slave takes a
request.

Integration rules:

* The region's reset controller changes ``rst_n`` in the ``clk`` cycle before a
  ``clk_axil`` edge, so that both clocks first sample each change at the same
  edge.
* The memory router and the producers' credit counters are reset with the
  region, since flits in the block and in DRAM are lost.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - meeting requests
     - outcome
   * - pool bank
     - reads of several slices, a write, refill
     - one access a cycle. Reads rotate among the slices and win over writes,
       but a waiting write is granted once in every five cycles of the bank.
       Every request is served, in order for each slice.
   * - pool free list
     - a pop and a push in one cycle
     - both done. A pushed segment is available to a later pop, and with the
       list empty the pushed segment is handed straight to the pop.
   * - pool free list
     - releases from several slices
     - one push a cycle, rotating among the slices. Others wait.
   * - pool allocation
     - requests of several slices and refill
     - one grant a cycle, rotating. Refill's reserve is only for refill.
   * - ring pointers
     - a spill write, a write response and a refill read of one channel
     - handled one at a time. Refill sees a flit only after its OKAY.
   * - local bank
     - a write and a read of one word in one cycle
     - cannot occur, since egress reads only readable flits. The read would
       return the old word.
   * - AXI4-Lite
     - a write and a read in one cycle, to any address
     - the write first, then the read, which returns the new value
   * - credit lanes
     - dequeues in all four slices in one cycle
     - all four events go in one message
   * - credit lanes
     - dequeues while ``crd_ready`` is low
     - queued in the slice's lane, never lost, in order
