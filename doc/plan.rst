mastic-cbuf design plan
=======================

mastic-cbuf is the elastic channel buffer of one region of a streaming dataflow
accelerator. The region's tenant kernels talk over logical channels, and this
block holds the flits of those channels in SRAM between producer and consumer.
Four slices each terminate one AXI4-Stream port pair (256-bit TDATA, TDEST is
the channel number) and own 16 channels with an 8 KB local bank. A channel that
outgrows its local quota continues in a 16 KB overflow pool at the top. When its
tenant's pool quota is also used up, the channel's tail goes to DRAM through a
spill engine and is refilled into the pool in order. A credit aggregator returns
one credit to the producer for every flit that leaves, and an AXI4-Lite slave
sets quotas, tenants and the DRAM rings.

The target is ASAP7 at 850 MHz in the SS corner (0.63 V, 100 C), with about
101,000 placed cells and 36 SRAM macros. The slice is hardened once as
``cbuf_slice`` and placed four times in the top level ``mastic_cbuf``.

The ports, registers and the behaviour seen at them are specified in the
interface specification. This plan covers the structure behind them.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
     - note
   * - channels per slice (``CHANNELS``)
     - 16
     - set from the first synthesis (16 to 48 allowed), see the run record
       of the channel count
   * - flit
     - 256 bits
     - one AXI4-Stream beat
   * - segment
     - 4 flits
     - the unit of allocation everywhere
   * - local bank
     - 256 words of 256 bits, 64 segments
     - eight ``fakeregfile_128x64``
   * - overflow pool
     - 512 words of 256 bits, 128 segments
     - two ``fakeram7_256x256``
   * - pool free list
     - 128 entries
     - one ``fakeregfile_128x64``
   * - ring pointers
     - one 64-bit entry per block-wide channel
     - one ``fakeram7_128x64`` (``fakeram_256x64`` above 32 channels)
   * - tenants
     - 8
     - each with its own pool quota

Each slice sustains one flit in and one flit out per cycle. At 850 MHz and
256 bits that is 217.6 Gb/s in each direction.

Clocks and resets
-----------------

``clk`` (1,176 ps) runs everything except the AXI4-Lite handshake, which runs on
``clk_axil`` (2,352 ps). ``clk_axil`` is divided from the source of ``clk``
outside the block and enters on its own port. Its rising edges coincide with
every other rising edge of ``clk``. The two are timed together as synchronous
clocks, and paths between them get one core period at worst. There are no
asynchronous clocks and no synchronizers.

Both resets are active low and synchronous to their own clock. Every flip-flop
uses a synchronous reset, since the ASAP7 scan flops have no asynchronous one.

* ``rst_n`` clears every channel, the pool and its allocator, the spill engine,
  the credit aggregator and all registers at the first edge that samples it
  low. From that edge on no port accepts a transfer and no valid is asserted.
  The readies and valids of the core ports come from registers, so no path
  runs from the reset pin to an output pin of the core clock. The AXI4-Lite
  readies and valids are cut by both resets directly, since that port has
  half a core period of extra time.
* ``rst_axil_n`` resets the AXI4-Lite handshake alone. Traffic continues, and
  the registers keep their values. A request that the lite side has already
  passed to the register block is finished there and its answer dropped. The
  next transaction starts after it.
* The region's reset controller times ``rst_n`` by the integration rule in the
  interface specification (section Resets), so the lite side sees a core reset
  at the same edge as the core.
* The memory router and the producers' credit counters are reset with the
  region.

After ``rst_n`` the block accepts no fabric flit until software sets
``CTRL.ENABLE``. Software writes the quotas, tenants and the ring base first.
Without this rule a flit that arrives before configuration would find every
quota at 0 and spill to DRAM address 0.

Channels
--------

A channel's queue is a chain of segments in up to three places, always in this
order of age: a local part in the slice's bank, a pool part in the overflow
pool, and a DRAM part in the channel's ring. Each part is a linked list of
segments with a head and a tail pointer (segment and word). Local segment links
are kept in the slice. Pool segment links are kept in the pool allocator.

The channel's mode decides where a new flit goes:

.. list-table::
   :header-rows: 1

   * - mode
     - new flit goes to
     - leaves the mode when
   * - LOCAL
     - the local tail segment, or a new local segment
     - a new segment is needed and the local quota or the bank is used up
   * - POOL
     - the pool tail segment, or a new pool segment, or it waits at the
       input (see Return to the bank)
     - a new pool segment is refused (to SPILL), or the pool part is empty
       with no tail left (to LOCAL)
   * - SPILL
     - the spill engine, or it waits at the input (see Spill and refill, and
       Return to the bank)
     - the count of flits spilled and not yet refilled is zero, with a full
       refilled tail and no local room (to POOL), or the refilled tail has
       been read and released (to LOCAL)

A mode changes only where a new segment would be needed, so the local part
always ends on a full segment before the pool part starts, and the pool part
ends on a full segment (or is empty) before the DRAM part starts. A channel
returns from POOL to LOCAL only when its pool part holds nothing at all, so its
local part never holds a flit that is younger than a pool flit.

Readable flits
~~~~~~~~~~~~~~

A flit is readable when it and every older flit of its channel are in the bank
or the pool. A local write completes in its own cycle. A pool write completes
when the top acknowledges it, and acknowledgements come back in the order of the
slice's pool writes. The slice retires writes in order through one small queue,
so a local flit never becomes readable ahead of an older pool flit of its
channel. A refilled flit is readable from its append notice, which the spill
engine sends only after the pool write.

Egress reads readable flits only, in chain order: the local part first, then the
pool part. No local read of a channel is issued while a pool read of the same
channel is outstanding.

Segment release
~~~~~~~~~~~~~~~

A local segment is released when the last read that uses it has reached the
bank. Egress releases a pool segment once it knows the number of the segment
after it (from a hop response, an allocation grant or a refill append) and
every pool read that it issued before has returned. A tail whose flits have all
been read is released once those reads have returned, and its part becomes
empty, if the tail is full, if the channel is in SPILL mode with its count at
zero, or if the channel is in POOL mode and ingress holds its next flit to
return it to the bank. A partly filled tail is otherwise kept, because the next
flit is written into it.

Decisions taken in one cycle see each other. A tail that ingress links a
successor to, or names in an allocation request, in the same cycle is not
released as a tail. A tail that egress kept for an outstanding allocation is
released when the allocation is refused.

Pool links and the hop request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pool allocator writes the link from the predecessor to the new segment in
the cycle in which it grants the segment, and marks the new segment's own link
as empty. It writes a refill's link only while the channel still holds the
predecessor (the owner tag says so). Otherwise the refilled segment starts a
new pool part, which the slice takes from the append.

A pool read names a word of segment S, of "the segment after S" (a hop) or of
"the segment two after S" (a two-step hop). The arbiter resolves a hop from the
link table in the grant cycle and returns the segment that it read. A response
reaches egress five cycles after egress issues the read, and a segment has four
words, so one step of look-ahead would leave a bubble at every segment
boundary. Egress therefore issues hops and two-step hops until a response gives
it the next segment's number, and streams one channel from the pool at one
flit per cycle.

The request station resolves a two-step hop with one lookup in the grant
cycle. It remembers the last two links that it followed for its slice, and a
two-step hop from a remembered segment becomes a hop from the segment that the
link names. On a miss the station spends one cycle following the first link
before it asks for a bank, which adds one cycle to the read's latency. A
remembered link cannot be stale: every read of the segment after S writes S's
entry again, two-step hops from S come only after such reads, and S stays held
until they have returned.

A hop of either kind is issued only for a readable flit, and a flit becomes
readable only after its segment was linked, so the link that a hop reads is
never stale.

Spill and refill
~~~~~~~~~~~~~~~~

A channel enters SPILL when a pool segment is refused, and from then on new
flits go to the spill engine. The slice counts flits sent to the spill engine
and not yet appended back by refill. The first flit spilled while that
count is zero opens a spill episode. It carries a mark, the channel's tenant
and the pool tail (segment, word and valid bit), and the spill engine takes
that tail as the refill tail. The engine cannot tell an episode's start by
itself, because flits of the old episode may still be on their way to it.

The DRAM ring of a channel is addressed by flit. The spill engine keeps four
pointers for it: written (burst issued), committed (OKAY write response
received), read (refill burst issued) and returned (read data received). A
flit is readable by refill only once committed, because AXI4 does not order a
read after an earlier write. A slot is written again only after the read data
for it has returned, because AXI4 does not order a write after an earlier read
either. A partial burst does not leave a hole: the next burst of the channel
continues at the next flit. Refill packs the returned flits into the chain's
open pool tail segment and takes a new segment only when that one is full.

Ingress holds a flit that would spill at the head of its input while the
count has reached the ring size (``RING_LOG2``, held at 4 to 12 by the register
block and sent to the slices). The channel table derives this flag
(``spill_wait``) for each channel from its own registers, so the decision adds
one bit to the head flit's view of the table. The count covers every flit on
its way to, in, or back from the ring, so a flit that is taken always finds a
free slot, and the spill engine never holds the slice's overflow queue. That
queue is shared by the pool writes and spilled flits of all channels of the
slice, and a wait in it would stop another channel's spill, and with it the
refill that frees the slice's reserve.

The flit of a refused allocation always spills, since its channel is not yet in
SPILL. The slice leaves SPILL for POOL when its count after all of the cycle's
updates is zero, its pool tail is full and its local quota has no room. In
every other case with a count of zero the channel stays in SPILL: with no local
room the next flit opens a new episode that goes on filling a partly filled
tail, and once the tail's flits have been read, the tail is released and the
channel goes to LOCAL if its count after all of the cycle's updates is zero.
Without this rule a channel could leave a partly filled reserve segment behind
and stop every other spilling channel of its slice.

Refill takes pool segments from the tenant's quota while it has room, and
otherwise from a reserve of one segment for each slice. A spilling channel with
a pool quota of 0 therefore still drains, and a slice whose output is stalled
cannot take another slice's reserve. The protocol models check these rules
(see the model notes).

The time after a spill until a slice whose channels are within their local
quotas runs at one flit a cycle again is set by refill through the reserve,
which returns four flits at a time. With L the memory's latency in cycles, one
round of the reserve takes:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - pick, ring pointer read and burst plan
     - 3
   * - segment allocation
     - 4
   * - ring pointer write and read address
     - 3
   * - memory and four beats
     - L + 5
   * - pool write queue, bank grant and acknowledge
     - 8
   * - append to the slice
     - 3
   * - pool read of the last flit and output
     - 10
   * - release of the segment to the allocator
     - 4
   * - one round
     - L + 40

Other slices' refills share the engine's four read credits, so each burst can
wait for three others of at most L + 12 cycles each, and the engine turns to a
channel only after it has tried every other channel in SPILL, in at most 10
cycles each. A round therefore takes at most 4 L + 10 P + 80 cycles with P
channels in SPILL. We add L for the write response of the last spilled flit,
and 300 cycles to read the bank's 256 flits and release the last segments.
That gives the bound in the interface specification. Spills of another slice
take the ring pointer port ahead of refill and are not covered.

Return to the bank
~~~~~~~~~~~~~~~~~~

A channel in POOL or SPILL mode whose local quota has room again
(``local_room``), with a local segment free, goes back to the bank. Ingress
holds its next flit at the head of the input and requests no pool segment for
it. Egress drains the pool and DRAM parts, the channel returns to LOCAL, and
the flit then goes to the bank. Without the hold, a producer that keeps up with
egress would keep a flit in the pool or DRAM part for as long as it sends, and
every flit would cost a pool write and a pool read, or a trip through DRAM.

While the flit is held, nothing is written into the channel's pool tail, so
in POOL mode egress releases a partly filled tail once it has been read, and
the channel goes to LOCAL. In SPILL mode the tail is released as described
under Spill and refill. A flit for which ingress has already requested a pool
segment is not held, and takes the segment or spills as the answer decides.

The flit is not held while the output is stalled (``fab_out_tvalid`` high and
``fab_out_tready`` low) or while ``crd_hold`` stops egress, because the
channel would not drain. It then goes to the pool or the ring as its mode
decides, so a flit that the channel's capacity covers is taken while its ring
has room. Egress registers the stall for ingress (``out_stalled``), so ingress
sees a stall, and its end, one cycle late.

Slice
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ingress
     - AXI4-Stream slave, channel lookup, destination choice, local bank write,
       overflow bus, pool allocation requests, write retirement queue
   * - channel table
     - mode, local and pool head and tail, readable counts, spill count, local
       segment count, for each channel (flip-flops)
   * - local allocator
     - free list of the 64 local segments and their links (flip-flops)
   * - local bank
     - eight ``fakeregfile_128x64``, two rows of four macros, 256 words of 256
       bits
   * - egress
     - round-robin channel scheduler, bank and pool reads, hop tracking,
       output buffer, AXI4-Stream master, dequeue events, pool-read latency
       monitor

The scheduler issues at most one read a cycle, local or pool, and keeps at most
``EGRESS_INFLIGHT`` (12) flits between its issue and the output handshake,
counting those in the output buffer. It issues nothing in the cycle after it
samples ``crd_hold`` high. The slice registers its pool read request at its
inner edge, and its dequeue event one cycle after the output handshake.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - pool
     - two ``fakeram7_256x256`` banks, request arbiter, read-data registers and
       the stations at each slice's edge
   * - pool allocator
     - free list in a ``fakeregfile_128x64`` with a prefetch queue in flops,
       reset counter, link table, owner tags, tenant quotas and refill reserve
   * - spill engine
     - AXI4 master, ring pointers in a ``fakeram7_128x64`` with a valid flop
       for each entry, write burst buffer, refill
   * - credit aggregator
     - one event queue for each slice, message register, hold to the slices
   * - register block
     - AXI4-Lite slave on ``clk_axil``, registers on ``clk``, configuration bus
       to the slices

Pool arbitration
~~~~~~~~~~~~~~~~

Pool word *w* of segment *S* is in bank ``w[0]`` at row ``{S, w[1]}``, so a
stream alternates between the banks. Each bank grants one access a cycle. Its
readers are the four slices' request queues, each served in order. Its writers
are the four slices' overflow queues and refill. Reads rotate among the slices
and win over writes, except that a pending write is granted once in every five
cycles of a bank. A read therefore waits at most four cycles (three other reads
and one write), and writes always make progress.

Pool read latency, from the slice's request to data in its egress pipeline:

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - what
   * - 0
     - slice, inner edge
     - request buffer (``prd_req_*``), taken into the request station
   * - 1
     - column, at the slice's edge
     - arbitration and hop lookup, macro address
   * - 2
     - column, bank
     - macro read, read-data register beside the bank
   * - 3
     - column, at the slice's edge
     - response station
   * - 4
     - slice
     - egress input register

Each row names the register that is loaded at the end of its cycle, for a read
that never waits. Cycle 0 is the first cycle in which the read is in the
slice's request buffer, the cycle after egress issues it. The slice measures
every pool read from its cycle 0 to the cycle at whose end its data is loaded
into the egress input register, and keeps the largest value in
``POOL_LAT_MAX``.

The column holds at most one read of each slice in its request station, and
takes the next one in the cycle in which the station's read is granted, so a
slice still streams one read a cycle. The request station keeps the
arbitration off the wire from the slice's register: without it the arbitration
and the hop lookup would have to run across the column in the slice's cycle.

* A read that the station takes in its cycle 0 waits only for the other three
  slices and one write, at most four cycles. Its worst case is 8 cycles, or 9
  for a two-step hop whose link the station does not remember.
* A read that egress issues while an earlier read of its slice waits for a
  bank stays in the request buffer, which holds two reads, until the station
  takes it. Those cycles count. Behind two such reads the worst case is 19
  cycles: three reads in a row that each follow a link and then wait four
  cycles.

The specification's bound of 9 cycles is therefore not met when slices
contend for a bank. The testbench reads ``POOL_LAT_MAX`` 16 at the end of its
``+test=pool`` and ``+test=regs`` runs, and 9 at the end of ``+test=workload``.
Egress cannot keep a read back until the station is free, because the station
frees on the grant of the same cycle, which comes from the arbitration in the
column. A slice that streams issues its next read before that grant is
known.

Credit path
~~~~~~~~~~~

Dequeue to credit message at the east edge (bound 7 cycles):

.. list-table::
   :header-rows: 1

   * - cycle
     - what
   * - 0
     - output handshake at ``fabN_out``
   * - 1
     - slice dequeue-event register (``deq_*``)
   * - 2
     - aggregator input register
   * - 3
     - message register in the column beside the NE slice, then through the NE
       slice's feedthrough to the ``crd_*`` pins

A message carries one lane for each slice, so four dequeues in one cycle never
queue. When ``crd_ready`` falls, or a lane queue holds events, the aggregator
raises ``crd_hold`` to that slice through a register. Each lane queue holds
``EGRESS_INFLIGHT`` events plus the hold's round trip, so that every flit
already past the scheduler, a stalled output among them, finds room.

Partition interface
-------------------

All slice outputs toward the top are driven from registers in the slice, and
all top outputs toward a slice from registers in the column, except
``prd_req_ready`` and the feedthroughs, which are buffered wires. The column
also registers every slice output at the slice's edge before using it.

.. list-table::
   :header-rows: 1

   * - group
     - signals
     - rule
   * - overflow
     - ``ovf_valid``, ``ovf_ready``, ``ovf_spill``, ``ovf_channel``,
       ``ovf_tenant``, ``ovf_seg``, ``ovf_word``, ``ovf_tail_valid``,
       ``ovf_first``, ``ovf_data``
     - valid/ready, taken in order. A pool write (``ovf_spill`` low) writes
       word ``ovf_word`` of segment ``ovf_seg``. A spill flit with
       ``ovf_first`` high opens an episode and carries the pool tail: its
       segment in ``ovf_seg``, the next free word in ``ovf_word`` (0 when the
       tail is full) and ``ovf_tail_valid``. ``ovf_ready`` is registered.
   * - write acknowledge
     - ``pwr_ack``
     - one pulse for each pool write, in order, in the cycle after the bank
       write or later
   * - pool read
     - ``prd_req_valid``, ``prd_req_ready``, ``prd_req_hop``, ``prd_req_seg``,
       ``prd_req_word``; ``prd_rsp_valid``, ``prd_rsp_seg``, ``prd_rsp_data``
     - valid/ready into a one-entry request station in the column. Its
       ready is high when the station is empty or its read is granted in that
       cycle, so a slice has at most one read waiting for a bank and still
       streams one read a cycle. This ready is the one column output toward a
       slice that comes from logic rather than a register. Responses in
       request order, 4 to 9 cycles after the request is taken, never held
       back. ``prd_req_hop`` is 0 for a word of ``prd_req_seg``, 1 for the
       segment after it and 2 for the segment two after it.
   * - pool allocation
     - ``palloc_req_valid``, ``palloc_req_tenant``, ``palloc_req_prev_valid``,
       ``palloc_req_prev``, ``palloc_req_channel``; ``palloc_rsp_valid``, ``palloc_rsp_ok``,
       ``palloc_rsp_seg``
     - the request is held until ``palloc_rsp_valid``, which takes it. ``ok``
       low means refused. A grant links ``prev`` to the new segment and
       records ``palloc_req_channel`` as the segment's holder, so that refill
       links only to a predecessor that the same channel still holds.
   * - pool release
     - ``pfree_valid``, ``pfree_ready``, ``pfree_seg``
     - valid/ready
   * - refill append
     - ``rfl_valid``, ``rfl_channel``, ``rfl_seg``, ``rfl_word``
     - one pulse for each refilled flit, after its pool write, in ring order
   * - dequeue
     - ``deq_valid``, ``deq_channel``
     - one pulse a cycle after each output handshake
   * - credit hold
     - ``crd_hold``
     - level; the scheduler stops one cycle after sampling it high
   * - configuration
     - ``cfg_enable``, ``cfg_valid``, ``cfg_write``, ``cfg_channel``,
       ``cfg_field``, ``cfg_wdata``; ``cfg_rvalid``, ``cfg_rdata``,
       ``pool_lat_max``; ``cfg_ring_log2``
     - one access at a time, answered by ``cfg_rvalid`` exactly two cycles
       after ``cfg_valid``. ``cfg_ring_log2`` is a level from the register
       block
   * - feedthroughs
     - ``ft_edge_i`` to ``ft_edge_o`` (248), ``ft_col_i`` to ``ft_col_o`` (216)
     - buffered wires, no flip-flop

Clock gating and test
---------------------

Register banks are gated by inferred clock gates, and the station groups of the
long buses by gates near the clock root. Every gate's test enable is
``scan_en``, so that shift reaches every flop, and every functional enable
includes its domain's reset, so that a synchronous reset reaches gated
registers. The credit message register is not gated: it loads on
``crd_ready``, which arrives late through the NE slice's feedthrough, and a
gate's clock comes earlier than a register's by the latency of the gate and
its branch of the tree. Full scan uses ASAP7 scan flops in four chains in each
slice and four at the top, one of them on ``clk_axil``.
