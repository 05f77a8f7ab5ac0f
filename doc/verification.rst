Verification plan
=================

The top-level testbench ``cbuf_tb`` checks ``mastic_cbuf`` at its ports, as the
interface specification describes them. It was written from the specification,
without reference to the RTL. Phases added later for surviving mutants use the
RTL only to choose traffic that reaches a given macro, segment or arbiter, and
their checks are still the specification's. The bench instantiates the design
once, as ``dut``, with no parameter override, no hierarchical reference into it
and no DPI, and it writes no files. Verilator builds it with ``--binary --timing``. Each run is selected by
``+test=NAME`` (and ``+seed=N`` for the random runs) and takes the core clock
period from ``+period_ns``.

Testbench
---------

The bench is one module and an AXI4 memory model (``cbuf_tb_memory``). Around
the design we have:

* a producer on each fabric input, which sends flits queued by a test or made
  by a generator. The generator picks channels round robin and keeps each
  channel's held flits under a limit that the test derives from the channel's
  capacity. Producers rely on ``tready`` and never withdraw a flit.
* a consumer on each fabric output, whose ``tready`` is always high, always low,
  random, or limited to a count of flits.
* a scoreboard with one queue for each slice and channel. Every flit carries its
  block-wide channel number in bits 7 to 0 and a serial number in bits 39 to 8,
  and the rest is random.
* a credit checker with one queue of dequeues for each slice, and a driver of
  ``crd_ready`` (high, low or random).
* an AXI4-Lite master on ``clk_axil`` with random skew between AW and W and
  random ``bready`` and ``rready``, a monitor of the handshakes, and a model of
  the read-write registers.
* the memory model, with random AW, W and AR readies, B responses and read data
  delayed by a number of cycles drawn from a set range (read data by default as
  early as the protocol allows), gaps between R beats, R data held back while a
  test asks, and SLVERR on B or R at a set rate.

The clocks come from one process. ``clk_axil`` toggles on every rising edge of
``clk``, so its rising edges fall on every other ``clk`` edge. The bench drives
``rst_n`` by the integration rule in the interface specification, section
Resets.

Tasks change design inputs a quarter period after a clock edge. Verilator runs
a non-blocking assignment made in a task before the design's flip-flops sample,
so an assignment at the edge would be seen one cycle early. The clocked drivers
(producers, consumers, ``crd_ready`` and the memory model) assign at the edge.

Checks in every run
-------------------

No output is judged before the first edge with ``rst_n`` low, because gate-level
runs start from random state. After that:

* Every flit that leaves matches the head of its channel's queue in data and
  order, and a ``tvalid`` with no flit held on its ``tdest`` fails at once. At
  the end of each phase every queue must be empty, so a lost flit shows as a
  drain time-out.
* ``fabN_out_tvalid`` is never withdrawn and ``tdata`` and ``tdest`` hold while
  it waits. ``crd_valid`` and ``crd_data`` hold likewise, and ``crd_valid``
  needs a valid lane.
* Every valid credit lane names the channel of the oldest dequeue of its slice
  that has no credit yet, so each dequeue gives exactly one event, in order and
  in the right lane. Where the bound applies (``crd_ready`` high from 32 cycles
  before the dequeue until the message is taken) the message must come exactly
  3 cycles after the dequeue, which also holds the bound of 7. Any other event
  must come within 27 cycles plus the cycles that ``crd_ready`` was low since
  its dequeue.
* While ``rst_n`` is asserted, every ready and valid listed in the interface
  specification, section Resets, is low, and no transfer completes. The same
  holds for the AXI4-Lite readies and valids under ``rst_axil_n``. Out of
  reset, ``mem_bready`` and ``mem_rready`` are high.
* ``fabN_in_tready`` is low from ``rst_n`` until the AW and W of a write that
  sets ``CTRL.ENABLE`` are taken, and from 4 cycles after the response of a
  write that clears it until the next such write.
* Every AXI4-Lite request gets one response, and no response comes without a
  request. A request taken before ``rst_n`` and answered after it gets SLVERR.
  Registers with a model read back their model value, unmapped and unaligned
  addresses give SLVERR and read 0.
* The memory model checks the fixed fields (ID 0, size 5, INCR, lock 0, cache
  3, prot 0, ``wstrb`` all ones) in every cycle out of reset, bursts of one to
  four beats that do not cross 128 bytes, ``wlast``, and held requests. Every
  write lies in the ring of the channel whose tag its data carries, at the next
  slot of that ring (an empty ring may start again at slot 0), never overwrites
  an unread slot or a slot whose read data has not returned, and comes after
  the rings are configured. Every read takes the ring's next unread slots, each
  of which has had its write response.
* After a drain, a channel holds a pool segment only as the partly filled tail
  of its pool part, in POOL mode, and none is left in SPILL. ``STATUS`` must
  show every other segment free, and ``TENANT_USED`` must account for the
  tails held, less at most one reserve segment for each slice. Where every
  tail is full, no segment may be held. A phase asks for this only where it
  knows every channel's tails, because a channel that goes back to the bank
  while its producer goes on can leave a partly filled segment in the bank or
  release one in the pool, so that a flit count divisible by four no longer
  means full tails.
* ``POOL_LAT_MAX`` is read at the end of every run that reads the pool and must
  lie between 4 and 9. A run without pool reads expects 0.
* A watchdog ends a run that exceeds its cycle budget.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - plusargs
     - drives
     - checks
     - covers
   * - ``+test=workload``
     - 14 local channels of every slice at full rate with every output ready,
       after a phase in which all four slices read two pool channels each at
       once, then 2000 idle cycles with the clocks running
     - one flit a cycle on all eight stream directions over 4000 cycles,
       credit latency, ``POOL_LAT_MAX``, a free pool after drain
     - throughput, power windows
   * - ``+test=reset_core``
     - mixed local, pool and spill traffic with three outputs stalled,
       ``rst_n`` while a write is pending in the core and a read is offered,
       flits offered through the reset and the reconfiguration, the pool filled
       again at once, the spilled channels spilled again, then a second
       ``rst_n`` with a write and a read offered in the first cycle after it,
       then ``rst_n`` while the core answers a ``CH_STATUS`` read, and again
       while a write response waits for ``bready``
     - SLVERR for the pending write, reset values of the registers and of
       ``CH_STATUS`` of every channel used, no stale flit, no transfer before
       ``CTRL.ENABLE``, no memory write before the rings are set, pool
       accounting after refill, rings written from slot 0 again, first-cycle
       acceptance, SLVERR for the read and the held write response
     - R12, R13, R15, S4
   * - ``+test=reset_lite``
     - local, pool and spill traffic with random back-pressure and credits,
       ``rst_axil_n`` three times (a write in flight, a read in flight, idle),
       a write and a read of an unmapped address, then 24 times just after a
       ``CH_CFG`` write is taken, with a ``TENANT_QUOTA`` read or write offered
       across the release
     - traffic and credit messages go on during the reset, no response to a
       dropped request, registers keep their values, first-cycle acceptance,
       SLVERR on B and on R for the unmapped address with read data 0 and no
       register changed, the access across the release answered with OKAY and
       the register's value, or applied
     - resets
   * - ``+test=regs``
     - every register, five data patterns, partial strobes, unmapped and
       unaligned addresses (some of which alias mapped ones in their low bits),
       writes to read-only registers, same-address write and read together and
       one cycle apart, ``CH_CFG`` of all 64 channels written with a value of
       its own and read back twice, then one local segment and an equal tenant
       share for every channel with five flits in each, ``CTRL.ENABLE``
       cleared and set in traffic, B and R SLVERR from memory
     - read-back against the model, ``RING_LOG2`` held to 4 to 12, SLVERR and
       no side effect, no change to ``CH_CFG`` from a read of it, POOL mode and
       five readable flits in the ``CH_STATUS`` of every channel, ``TENANT_USED`` of every tenant, ``STATUS.WERR`` and
       ``RERR`` set and cleared only by a write of 1
     - S4
   * - ``+test=pool``
     - one channel draining 56 flits from the pool alone, a pool write of slice 0
       while three slices stream from the pool, a chain that runs local, pool and
       local again (16 timings of the ninth flit) while two slices stream from
       the pool, a flit in the last word of a segment read while the next flit
       needs a new segment (12 timings), two channels sharing three pool
       segments while two slices stream from the pool, the last word of a full
       local tail read as the next segment opens (12 timings), 36 pool writes
       of slice 0 taking twelve channels in turn while all four slices read
       100 flits each from the pool, then after ``rst_n`` 12 flits streamed
       from the pool by every channel of every slice in turn, a pool channel
       read between a channel in the bank's first macro row and one in its
       second, then 32 flits streamed from the pool by each slice four times,
       after 0 to 3 flits of another channel, then after another ``rst_n`` a
       burst of 100 flits into the pool with the output stalled, followed by
       a steady producer, on slice 0 and then on every slice at once
     - 56 flits in 56 consecutive cycles, pool use and mode in ``CH_STATUS`` and
       ``TENANT_USED``, the pool free after each phase, ``POOL_LAT_MAX`` after
       each phase, the last 28 writes taken within 5 cycles each plus 10, data
       of two-step hops on every channel and from every outstanding-read entry,
       second-row flits that wait behind a pool response, LOCAL mode and one
       flit a cycle on every loaded port after the burst, within the bound of
       the interface specification
     - R1, R2, R6, S2, S6, model 1, 2, 7, 9
   * - ``+test=links``
     - each slice in turn fills one frozen channel with 100, 101, 102 and 103
       pool segments and drains it with its output always ready, so that the
       request station takes every two-step hop through one of its two
       remembered links and every pool segment passes through both
     - data and order, the whole drain as one unbroken run of flits,
       ``CH_STATUS`` and ``TENANT_USED`` before each drain, the pool free
       after each round, ``POOL_LAT_MAX``
     - S6
   * - ``+test=spill``
     - late B responses and early reads, ``RING_LOG2`` written as 2, a channel
       that spills two flits, pauses and spills again, two channels alternating
       on one overflow bus while they spill, six flits that spill before the
       producer stops, refill through the reserve and then a tenant segment,
       four flits refilled into exactly the reserve segment and then four more
       with room in the tenant quota, three rounds through a full 16-flit ring
       and 40 flits through it with slow read data, a stalled slice holding its reserve while
       another slice refills, two channels of one slice with tenant quota 0
       (two flits back to back, single flits at every spacing, then the second
       channel), a spilling channel whose pool quota is set to 0, then two
       flits spilled on every channel of every slice, then slice 3 channel 0
       and after it slice 2 channel 10 spilling alone, and again with channel
       11, then after ``rst_n`` a channel that fills its ring while another
       holds the reserve with its read data held back, and every channel of
       every slice filling its ring in turn with read data held back, and
       after another ``rst_n`` a burst that spills on every slice followed by
       traffic at the ports' rate, then four channels offered exactly their
       capacity with the output stalled and ``crd_ready`` high, each after
       ``rst_n``, then 40 attempts from ``rst_n`` in which two flits follow
       the last refill of a full ring at offsets of 0 to 39 cycles
     - order and data through DRAM, ring addresses, the read-after-response
       and write-after-read-data rules in the memory model, mode and counts in
       ``CH_STATUS`` at each step, POOL mode once the refilled segment is full
       and no DRAM write after it, pool accounting, every flit out after a
       full ring, no flit spilled past a full ring on any channel, LOCAL mode
       and one flit a cycle on every port after a spill, every flit that the
       capacity covers taken with the output stalled, order of a flit spilled
       as the last refilled segment is released
     - R3, R4, R14, S1, S5, model 3, 4, 5, 6, 8, 10
   * - ``+test=credit``
     - full load on eight local channels of every slice, 12 bursts of
       ``crd_ready`` low from 1 to 40 cycles, a stalled output released while
       ``crd_ready`` stays low on each port in turn, overlapping stalls on two
       ports, then 2000 cycles of random ``crd_ready`` and outputs
     - every credit exactly once and in order, the 3-cycle latency and the
       bound where they apply, no pool read
     - R5, S3
   * - ``+test=local``
     - two full segments on every channel of every slice, written while egress
       is held, then a backlog of 48
       flits on one channel of every slice with 8 single flits of a second
       channel arriving while it drains, then one channel
       filling 42 local segments above 4 of another, which drains first, and
       going on into the freed segments after a third channel takes one
     - reads across a link on every channel, no gap at the output while flits
       are held, with every channel used before, reads through both macro rows
       back to back, the chain from segment 45 into segment 0,
       ``CH_STATUS`` of the full channel, no pool use
     - local bank, scheduler
   * - ``+test=stress +seed=1``, ``+test=stress +seed=2``
     - random local quotas, tenants, tenant quotas and ring size, random rates,
       random back-pressure on every port, AXI4-Lite reads in traffic, 30
       rounds with bursts of ``crd_ready`` low
     - the checks above, ``CH_STATUS`` against the flits held, ``TENANT_USED``
       within quota, pool accounting and empty channels after drain
     - back-pressure

In the last column, R and S name rows of the design review, and "model N" names
counterexample N of the protocol models (model notes, section Counterexamples).

The limit on held flits in each channel keeps a run inside the channel's
capacity wherever a test does not mean to stall a port. Note that eight flits
can span three segments, so a channel whose test must stay local gets one
segment of quota more than its limit divides into.

A run of pool writes to one bank shows whether the bank's count of waiting
cycles starts again after each grant. Slice 0 therefore takes twelve pool
channels in turn, each of which already holds one flit, so that its writes
reach one bank twelve at a time and need no new segment, while four readers
keep both banks busy. The bound of 5 cycles a write follows from the
arbitration rule (interface specification, section Requests that meet on one
resource). It is applied from the eighth flit on, once the path from the input
to the pool's write queue is full, with 10 cycles for that path's registers.

The local allocator of the design hands out the lowest free segment, so a
channel reaches the bank's second macro row (segments 32 to 63) only while the
slice holds more than 32 segments. The local run fills 46 segments for that
reason, and frees the lowest four before the long chain goes on. The allocator
holds the next free segment in a register that is loaded at each allocation,
so a third channel takes one segment after the four are freed. The long chain
then goes on from segment 45 into segment 0.

The refill of the design serves the channels that have flits in DRAM in turn,
by block-wide number (16 times the slice plus the channel), starting after the
channel that it served last, and wraps to the lowest one when none is above.
The spill run therefore lets slice 3 channel 0 (number 48) take a turn before
slice 2 channel 10 (number 42) spills alone, and again before channel 11
(number 43) spills alone, so that the search wraps to each channel of that
pair.

The spill run ends with four phases that start from ``rst_n``, so that every
tenant quota is 0 and the refill reserve of slice 0 is free. In the first,
channel 1 of slice 0 (local quota 0) spills one flit, and the memory takes the
refill read and holds its data back. With the output and ``crd_ready`` held
low, channel 0 (local quota 2) takes 24 flits, of which 16 spill and fill its
ring, and ``CH_STATUS`` must show 8 readable and 16 in DRAM. Once both are high
again and the 8 local flits have left, two more flits of channel 0 and one of
channel 1 are offered, and 50 cycles later the memory returns the read data.
All 21 flits must then leave, in order for each channel, within the drain
time-out of 3000 cycles. A flit that finds its ring full waits at the input
(interface specification, section Fabric ports), which stalls the port but must
not stop the refill that frees the ring.

The same phase then fills every ring of the block. Channels 0 and 1 of slice 0
are topped up to whole segments and drained, every channel gets local quota 0,
and in 16 rounds channel c of every slice is offered 18 flits while the
memory holds all read data back. Nothing can come back to the pool, so 16 flits
spill and the next one must wait at the head of the slice's input. After 60
cycles ``CH_STATUS`` of each of the four channels must show SPILL mode, nothing
readable and exactly 16 flits in DRAM, and a flit spilled past the full ring
shows in the memory model as a write over an unread slot. The read data is then
released and the block drains before the next round.

In the second, channel 0 of every slice has a local quota of 16 segments and
tenant quota 0. With the outputs and ``crd_ready`` held low each takes 80
flits, of which 16 spill, and the bench waits until the memory has taken all 64
writes. Both then go high, and each producer offers a flit to its channel in
every cycle in which it has fewer than 64 flits outstanding, which the local
quota covers. The interface specification, section Fabric ports, bounds the
time after which a slice takes and gives one flit a cycle again. With four
channels in SPILL mode, 16 flits of each in DRAM and a memory latency of 8
cycles (the memory model's delay of at most 4 cycles, after up to four write
beats) the bound is 916 cycles, which the bench counts from the cycle in which
both go high, later than the last write to DRAM. From then on ``CH_STATUS`` of
every channel 0 must show LOCAL mode and nothing in DRAM, at the start and at
the end of a window of 4000 cycles, and every port must take and give at least
990 flits per 1000 cycles in the window.

In the third, a channel is offered exactly its capacity, one flit a cycle,
while its output is low and ``crd_ready`` stays high. Egress then reads up to
12 flits ahead of the stalled output and releases their local segments, so the
channel spills while its local quota has room. The interface specification,
section Where a flit is stored, lets such a flit wait only while the output
takes flits, so each flit must be taken within 300 cycles of the one before.
Each case starts from ``rst_n``:

* channel 15 of slice 3, with a local quota of 2 segments, a tenant quota of
  3 segments and a ring of 32 flits, takes 52 flits. Every other channel has
  local quota 0 and a tenant with quota 0.
* channel 6 of slice 1, with a local quota of 2 segments, tenant quota 0 and a
  ring of 16 flits, takes 24 flits. Egress can release the first local
  segment before the ninth flit arrives, and the channel may then spill only
  once egress is full and releases no more segments. The case is therefore run
  again with ``crd_ready`` low until 16 flits are taken and ``CH_STATUS``
  shows SPILL mode, so that the local segments are released while the channel
  spills. With fewer, refill can bring every spilled flit back into a full
  reserve segment and the channel moves to the pool. In both runs channel 7
  (local quota 1) then sends one flit, which must be taken too.
* channel 0 of slice 0 (local quota 64) takes 256 flits and channel 1 (local
  quota 8) takes 8, which fill the bank. Channel 2 (local quota 8, tenant
  quota 0, ring of 32 flits) then takes 8 flits.

With the output still low, ``CH_STATUS`` of each channel must account for
every flit it holds, less at most 12 past the scheduler, with SPILL mode
wherever flits are in DRAM, and some flits must have gone to DRAM. Once the
output is ready every flit must leave in order, and the channels must end in
LOCAL mode with the pool free.

In the fourth, channel 0 of slice 0 (local quota 1, tenant quota 1, ring of 16
flits) takes 24 flits with its output stalled, from a memory with 200 cycles
of read latency and 20 of write response latency, and its output then gives
20 flits and stops behind a flit of channel 1 while refill brings back the
last four. Two more flits of channel 0 are offered 0 to 39 cycles after the
first read beat of that refill, one offset in each of 40 attempts from
``rst_n``, so that in one of them the first spills in the cycle in which egress
releases the last refilled pool segment, and every flit must leave in order.

The pool run also ends with two phases that start from ``rst_n``. In the
first, channel 0 of slice 0 has a local quota of 16 segments and tenant 1 a
pool quota of 24 segments, and every other channel has a local quota of 4
segments. With the output low and ``crd_ready`` high the channel takes 100
flits, of which 24 to 36 go to the pool, and ``CH_STATUS`` must show POOL mode
with nothing written to DRAM. The output then goes high, and the producer
offers a flit in every cycle in which the channel has fewer than 64 flits
outstanding, which the local quota covers. ``CH_STATUS`` must show LOCAL mode
within 3000 cycles, and the port must take and give at least 990 flits per
1000 cycles in the next 10,000 cycles. The second phase loads channel 0 of
every slice in the same way at once, with tenant N + 1 for slice N.

The interface specification, section Fabric ports, bounds the time after which
a slice takes and gives one flit a cycle again after a burst into the pool. The
burst writes the pool while the output is stalled, so the bench counts from the
cycle in which the output goes high. Each segment in ``TENANT_USED`` counts as
four flits in the pool. The rest of the readable count in ``CH_STATUS``, plus
the 12 flits that egress may hold past its scheduler, counts as flits in the
bank. The design reads 88 readable flits and 7 segments on every port, which
gives 72 flits in the bank, 28 in the pool and a bound of 284 cycles. The first
100 cycles in a row with a flit in and a flit out must start within the bound
on every loaded port. The producer offers nothing until its channel has fewer
than 64 flits outstanding, and that time is not subtracted, because the bound
is on the slice. The run also prints the cycles until ``CH_STATUS`` first reads
LOCAL mode (a polled value, given with the last read in POOL mode).

Before every channel streams from the pool, the pool run resets the core. A
channel that went back to the bank in an earlier phase may hold a partly
filled local segment, and its next 12 flits would then end in a partly filled
pool tail.

The reset_lite run ends with ``rst_axil_n`` shortly after a write of
``CH_CFG[1][3]`` is taken. The write carries the register's present value, so
the register reads the same whether or not the dropped write was applied.
``rst_axil_n`` is first sampled low 0 to 5 ``clk_axil`` edges after the edge
that takes the write, and stays low for one or two edges. At 0 it falls as
soon as the readies show that the next edge would take the write.
``TENANT_QUOTA[4]`` holds 0x11, and a read of it, or a write of 0x22, is
offered in the last cycle of the reset. It must be taken no later than the
edge after the release and answered with OKAY, and the read must return 0x11
and the write must read back as 0x22.

In the other runs only some channels ever hold two local segments at once, so
the rest never read across a link of their own. The local run therefore starts
by writing two full segments on every channel with egress held, so that every
channel of every slice reads across a link between two of its own segments.

Egress keeps its outstanding pool reads in a ring of 12 entries
(``EGRESS_INFLIGHT``), and a read two segments ahead of the last link resolved
is always the first word of a segment. While a slice reads only whole
segments, these reads take a third of the entries, and in the pool and links
runs they took only entries 0, 4 and 8 of every slice. The last phase of the
pool run therefore reads 0 to 3 flits of a second channel from its partly
filled tail before each of four streams of eight segments, so that the reads
two segments ahead take every entry of the ring in every slice.

A bank flit waits in the egress input register while a pool response of
another channel takes the output buffer's write port. The pool run therefore
reads a pool channel between two local channels of one slice, one of them in
the first 32 segments and one above them, so that flits of both macro rows
wait there.

A channel issues two-step hops only while it reads the pool at one flit a
cycle, which four slices sharing two banks cannot all do at once. The pool run
therefore streams every channel of every slice with the other slices idle.

Where a test needs flits to stay in the pool or in DRAM, it holds ``crd_ready``
low as well as the outputs. The aggregator then holds every egress scheduler,
and egress reads nothing. Holding only the output is not enough, because egress
keeps up to 12 flits past its scheduler and releases their segments.

Figures
-------

The workload run prints the figures below. Every run prints ``FIGURE cycles``.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``flits_per_kcycle``
     - the lowest of the eight stream directions, flits per 1000 cycles in the
       steady window
   * - ``credit_cycles``
     - the longest dequeue to credit message over dequeues where the bound applies
   * - ``pool_read_cycles``
     - ``POOL_LAT_MAX`` at the end of the run
   * - ``steady_start_ns``, ``steady_end_ns``
     - the steady window, for power
   * - ``idle_start_ns``, ``idle_end_ns``
     - the idle window, for power

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading below.

* A handshake at the first edge that samples ``rst_n`` low was offered before
  the reset acted. An AXI4-Lite request taken there must be answered with
  SLVERR, and a flit taken there is lost with the rest.
* "The first cycle after a reset ends" is the cycle after the first edge that
  samples the reset high. A request offered in that cycle must be taken at the
  next ``clk_axil`` edge.
* ``RING_LOG2`` reads back the held value and ``LQUOTA`` the value written,
  and bits outside the listed fields read 0.
* The AXI4-Lite valids are low in every cycle that ends with ``rst_n`` low. A
  response that was held through a core reset may be taken at the first edge
  that samples ``rst_n`` high, because ``rst_n`` cuts the valids directly
  (design plan, section Clocks and resets), and it must be SLVERR.

What is not covered
-------------------

* ``scan_out`` and shift mode are left to the scan simulation.
* Flits that a memory error corrupts are not modelled, since the memory model
  returns the data that was written together with the error response.
* A pool segment that egress releases two responses early (a stuck bit of the
  release wait count in ``cbuf_pool_read``) is not seen at the ports. Only the
  reads issued before the response of its first hop still follow its link. On
  a copy of the RTL with that bit forced, the last of them returned at most 4
  cycles after such a release in the pool, links, core reset and stress runs.
  A new owner can link the segment again no sooner than 12 cycles after the
  release (three through the release path, eight between two allocations of
  one channel and one to write the link table), so no flit changes, and we
  found no traffic that tells the two apart.
* A pool tail release sends its channel to LOCAL mode unless the channel is in
  SPILL mode with a nonzero spill count or a flit that spills in the same cycle
  (``cbuf_chan_table``). Forcing the SPILL mode term of that test true is not
  seen at the ports. The two differ only for a channel that has a nonzero
  spill count outside SPILL mode, and no such state is reached:

  - The count rises from zero only when a flit spills. Ingress spills a flit
    only for a channel in SPILL mode, or on a refused pool allocation, which
    sets SPILL mode in the same cycle.
  - Ingress sets POOL mode only on a granted pool allocation. It asks for one
    only for a channel outside SPILL mode, whose count is zero, and the flit
    stays at the ingress head until it is taken, so no flit of that channel
    spills meanwhile.
  - Refill sets POOL mode only with the append that brings the count to zero.
    That append fills word 3 of the tail, so a channel that stays in SPILL mode
    at a count of zero without local room has a partly filled tail.
  - A tail release sets LOCAL mode in SPILL mode only at a count of zero with
    no flit spilling in the same cycle. Ingress keeps the head channel's
    partly filled tail in a cycle in which a flit of it spills, but a full
    refilled tail can be released in that cycle (the spill run's fourth
    phase), and the channel then stays in SPILL. A tail kept for a refused
    allocation may be released in the cycle in which the flit spills, and
    then the SPILL mode written by ingress takes priority.

  On a copy of the RTL at 8505854 with a monitor of that state, no channel had
  a nonzero count outside SPILL mode in any run or in the stress run with seeds
  3 to 8.
  Of the 4,670 tail releases there, 3,021 were in POOL mode at a count of zero,
  1,299 in SPILL mode with flits in DRAM and 350 in SPILL mode at zero.
