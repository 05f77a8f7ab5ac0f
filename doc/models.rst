Protocol models
===============

The order of a channel across the local bank, the pool and its DRAM ring is
the block's main hazard, so we checked the channel protocol and the slice
pipeline that reads and writes channel state with two Murphi models before the
spill RTL. Both are checked by rumur. ``model/run.sh`` builds and runs them
outside CI, and puts the C that rumur writes, the binaries and the logs in
``build/model``.

* ``model/channel.m`` is the message-level model. Every unit takes one message
  at a time, and any message that the receiving state does not expect is an
  assertion failure.
* ``model/pipeline.m`` is the cycle model of the slice. One rule is one clock
  cycle, the slice's registers and tables are its state, and the top is an
  abstract environment whose choices are the slice's inputs of that cycle.

Both models contain the fixes listed under Counterexamples, so both pass. The
models describe the protocol after those fixes, and the design plan and the
interface specification still need the wording changes given at the end.

What the models check
---------------------

A flit's data is its channel and its age, the number of flits of its channel
that must leave before it. Every dequeue checks that the leaving flit has age
0 and then ages every copy of that channel's flits in the block, in the bank,
the pool, DRAM and every queue. A copy of a flit that has left becomes
undefined, and so do the words of a freed segment. One check therefore covers
order, lost and repeated flits, and stale words.

* Ownership. Each local and pool segment has an owner in the model. Every
  read, write, hop and link checks that the channel holds the segment, a
  release of a free segment fails, and the tenant and reserve charges are
  compared with the segments held in every state.
* Data and order. The dequeue check above, plus a check at every read that the
  word is defined and belongs to the channel, and at every hop that the link
  is valid.
* Nothing lost. When the block is idle, every held segment is the partly
  filled tail of its owner's part.
* Deadlock. A rule stops the producers at any time. The liveness property
  requires that from every reachable state a state is reachable in which the
  producers have stopped and the block holds no flit and no message. Rumur's
  own deadlock detection is off, since this property is stronger.

The consumer and every environment delay are free choices, so the liveness
property asks only that some schedule drains the block, not that every one
does.

Channel model
-------------

The message model contains one slice with its channel table, local free list
and links, local bank, write retirement queue, overflow queue, egress queue
and release path. At the top it has the pool with its links and owner tags,
the allocator with tenant quota and the slice's refill reserve, the spill
engine with its burst buffer and ring pointers, and a memory.

* Pool writes are acknowledged in order. A flit becomes readable when it and
  every older write of the slice have retired.
* A pool read names a word of a segment or of the segment after one (a hop).
  The pool serves reads in order, resolves a hop from the link table when it
  serves it, and returns responses in order.
* The spill engine collects flits of one channel into a burst and issues it at
  any time, so it covers the flush on an input pause. The memory performs
  writes and returns B responses in order, and serves a read at any time
  relative to the writes, so a read can pass an unrelated B. Refill reads only
  flits below the committed pointer, one burst at a time, packs them into the
  refill tail segment and sends one append for each flit.
* Ingress spills a flit only while its channel's count is below the ring
  size. The flit of a refused allocation spills in the same step. The spill
  engine asserts that every flit it takes finds room in its ring.
* The model has no output, so whether the output is stalled is a free choice.
  A flit of a channel in POOL or SPILL mode with local room and a free local
  segment may go on to the pool or the ring, as with a stalled output. It may
  also wait at the input, as with a ready output, and while it waits egress
  may release the channel's partly filled pool tail in POOL mode once the
  tail has been read, which returns the channel to LOCAL.
* Software can clear the tenant quota to 0 once, at any time.

.. list-table:: Channel model runs
   :header-rows: 1

   * - run
     - channels
     - flits in block
     - ring and burst
     - local quota
     - tenant quota
     - queues
   * - ``channel``
     - 1
     - 3
     - 2 and 2
     - 0 to 2
     - 0 to 2
     - egress 2, retirement 3, overflow 2
   * - ``channel_ring4``
     - 1
     - 3
     - 4 and 4
     - 0 to 2
     - 0 to 2
     - egress 2, retirement 3, overflow 2
   * - ``channel_2ch``
     - 2, at most 2 flits each
     - 3
     - 2 and 2
     - 0 or 1
     - 0 or 1
     - egress 1, retirement 2, overflow 2

Every run has 2 local segments, 3 pool segments, segments of 2 flits (the
design has 4), one tenant and a refill reserve of 1 segment. A burst never
crosses a boundary of its own size, which stands for the design's 4-flit
boundary. With a ring of 2 flits three flits fill and wrap the ring, where
the ring hazards are, so the smaller ring is the main run. The ring of 4
checks bursts that start anywhere in a 4-flit block, of up to 3 beats since
the run holds 3 flits.

Pipeline model
--------------

The cycle model contains the slice's input register, channel table, local
free list, links and bank, the retirement queue, the overflow output register,
the held allocation request, the pool read request register, the bank read
data register, the output buffer, the release list and the release output
register. Its inputs from the top are registered: the write acknowledge, the
allocation response, the egress input register and the refill append.

Every unit decides from the table as it was at the start of the cycle and
writes its update at the end. Counts (readable and spilled flits) are merged
as increments and decrements. Only the stalls and bypasses that the plan
states are in the model, plus the ones that the counterexamples below made
necessary. Where the plan is silent we chose the simplest behaviour:

* Ingress waits while an allocation request is outstanding, including the
  cycle in which its response is taken.
* The overflow register and the pool read request register take a new entry
  only if they were empty at the start of the cycle.
* A bank read returns its data in the next cycle.
* Refill appends take effect in the cycle after the top sends them.
* The top takes a read request whenever its queue of 2 has room, grants it
  after any number of cycles, in order, and returns the data one cycle after
  the grant. Acknowledges come at any delay of one cycle or more, in order.
* The top answers an allocation after any delay, grants the same free segment
  every time the same segments are free, and makes at most one allocation a
  cycle (slice or refill). A release is taken in the cycle after it is
  registered.
* The spill engine is abstract. It appends spilled flits in order, one a
  cycle, after any delay, with the refill tail, the reserve and the link rule
  of the message model, but without DRAM.
* The scheduler may pick any channel with readable flits or none, which also
  covers ``crd_hold``.

.. list-table:: Pipeline model runs
   :header-rows: 1

   * - run
     - channels
     - flits in block
     - local quota
     - tenant quota
     - queues
   * - ``pipeline``
     - 1
     - 4
     - 0 to 2
     - 0 to 2
     - retirement 2, egress 2, column 2
   * - ``pipeline_2ch``
     - 2, at most 2 flits each
     - 2
     - 0 or 1
     - 0 or 1
     - retirement 2, egress 2, column 2

Results
-------

The figures are from one run of ``model/run.sh`` with 4 threads. Each run
must finish within 300 s, and a run that times out or does not build fails.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time (s)
     - result
   * - ``channel``
     - 1,316,738
     - 41
     - no error
   * - ``channel_ring4``
     - 2,978,216
     - 105
     - no error
   * - ``channel_2ch``
     - 4,418,164
     - 174
     - no error
   * - ``pipeline``
     - 742,636
     - 95
     - no error
   * - ``pipeline_2ch``
     - 174,798
     - 32
     - no error

The whole script takes about 9 minutes. We also checked that the runs can
fail, on copies of the models with one rule changed:

* with the ring size test taken out of the ingress spill rule, ``channel``
  reports a spilled flit that finds its ring full after 1,593 states. The
  engine's ring test of counterexample 4 is now this assertion, which counts
  slots read but not yet returned as used;
* with the exit rule of counterexample 6 undone, ``channel_2ch`` reports a
  violation of the liveness property;
* with the flit of a refused allocation held like any other flit in SPILL
  mode, ``pipeline`` reports a violation of the liveness property after
  630,148 states;
* with releases sent without waiting for earlier reads, ``pipeline`` reports
  a read of a segment that the channel does not hold after 1,675 states;
* with the tail release for a held flit allowed in SPILL mode as well as in
  POOL mode, ``channel`` releases a partly filled refill tail while refill
  still appends to it, and reports a refill that starts a chain inside a
  segment after 4,572 states.

The same release without a held flit, in POOL mode, passes ``channel`` and
``channel_2ch``. The release empties the part and returns the channel to
LOCAL in the same step, so the next flit never finds the released segment.
Decisions that meet in one cycle are not in the channel model, and the
pipeline model does not have this release (see What the models leave out).

Counterexamples
---------------

Each counterexample below was reported by rumur on the model as the plan
states it, and its fix was then put into the model. The traces are short
forms, with the model's segment and flit numbers.

1. Release before the read returns (channel model, ownership). With local
   quota 1 and tenant quota 2, flits 0 and 1 are local and flits 2 and 3 fill
   pool segment 2. Egress issues the reads of both words of segment 2, and
   with the second one it releases the full tail at once and empties the
   part. The release reaches the allocator, which frees segment 2, before the
   pool serves the first read. The design plan (section Segment release)
   releases a segment as soon as the read of its last word is issued. We
   release a pool segment only after every pool read that egress issued
   before the release has returned.

2. Hop after a released segment (channel model, stale link). With fix 1,
   tenant quota 2 and local quota 0, flits 0 and 1 fill pool segment 1 and
   flit 2 opens segment 0. Egress reads both words of segment 1, which is not
   the tail, so it is released once its reads return. Egress then issues
   "word 0 of the segment after 1", but the allocator has already freed
   segment 1 and cleared its link. The sections Segment release and Pool
   links and the hop request of the design plan allow this. We release a pool
   segment only once egress knows the number of the segment after it (from a
   hop response, an allocation grant or a refill append) and the reads issued
   before that point have returned.

3. Spill episode guessed by the engine (channel model, append out of place).
   With local and tenant quota 0, the first flit's allocation is refused and
   flits 0 and 1 are spilled. The engine writes flit 0, gets its B response,
   refills it into a new segment and sends its append. When it takes flit 1
   its ring is empty and no refill is in flight, so it opens a new episode
   and takes flit 1's predecessor (none). That drops the half-filled refill
   tail, and flit 1 would start a new chain. The design plan (section Spill
   and refill) has the engine take the predecessor from the first flit of an
   episode but does not say how the engine knows which flit that is, and the
   engine cannot know, because flits on their way to it may belong to the old
   episode. The slice must mark the flit that opens an episode (the first one
   spilled while its count is zero), and only that flit carries the pool
   tail.

4. Ring slot written again before its read returned (channel model, order).
   With local and tenant quota 0 and a ring of 4, flits 0 to 3 are spilled as
   one burst and committed. Refill issues a read of slots 0 and 1, which moves
   the read pointer to 2, so the engine sees two free slots and writes flit 4
   to slot 0. The memory performs that write before it serves the read,
   because AXI4 does not order a read and a later write, and flit 4 comes back
   in place of flit 0. The design plan (section Spill and refill) frees ring
   space with the read pointer, which moves when the read is issued. A slot
   must be written again only after the read data for it has returned, so the
   full test needs a fourth pointer that moves with the R data.

5. The kept tail holds the reserve (channel model, deadlock). One channel's
   tenant quota is 2 and is cleared to 0. After two spill episodes the
   channel's pool tail is a full segment charged to the reserve. The next
   flit needs a segment, its allocation is refused and the channel spills
   again. Egress reads the tail, which the design plan (section Segment
   release) keeps in SPILL mode until refill links a successor, but refill can
   only take the reserve, and that is the kept tail itself. We release a full
   tail whose flits have all been read in SPILL mode as well. The allocator
   then writes a refill link only while the predecessor is still held by the
   channel (owner tag), and otherwise the next append starts the pool part
   again. A tail that egress kept for an allocation is released when the
   allocation is refused.

6. A partly filled reserve segment left behind (two-channel model, deadlock).
   Channel 1 spills, refill fills half of the reserve segment, and channel 1
   leaves SPILL with that segment as its partly filled pool tail. Its
   producer stops, so the segment is never filled or released. Software
   clears the tenant quota, channel 0 spills, and its refill waits for the
   reserve for ever. This disproves the claim in the design plan (section
   Spill and refill) that a channel with a pool quota of 0 still drains. We
   let the slice leave SPILL only when its count is zero and its pool tail is
   full or absent. With a partly filled tail the channel stays in SPILL, and
   once the tail's flits have been read with the count still zero, the tail is
   released and the channel goes to LOCAL. The flit that opens the next
   episode carries the tail's segment and word, so refill goes on filling it
   while it is held.

7. Local tail released while ingress links after it (pipeline model, lost
   flit). With local quota 2, flits 0 and 1 fill local segment 0. In one
   cycle egress reads flit 1, the last word of the full tail, releases the
   tail and empties the part, while ingress puts flit 2 into local segment 1
   and links segment 0 to it. Flit 2 is then readable but in no part. The
   design plan (section Segment release) releases a full tail at once. When
   ingress links a successor to the tail in the same cycle, egress must
   release the tail as an ordinary segment and move its head to the
   successor.

8. Partly filled tail released as a new episode opens (pipeline model, after
   fix 6). After an episode ends with a partly filled tail, in one cycle
   egress reads the tail's last flit and releases the tail at count zero,
   while ingress spills a new flit that opens an episode with that tail as
   predecessor. Refill then appends into a freed segment. Every decision
   taken at count zero must use the count after all of the cycle's updates,
   so a flit spilled in the same cycle keeps the tail.

9. Pool tail released as an allocation names it (pipeline model, stale link).
   In one cycle egress reads the last word of the full pool tail in POOL
   mode, sees no allocation outstanding and releases the tail, while ingress
   requests a pool segment with that tail as predecessor. The allocator then
   writes the link into a freed segment. The design plan (section Segment
   release) does not say whether a request made in the same cycle is
   outstanding. It must be, through a bypass from ingress to egress.

10. SPILL left as a flit is spilled (pipeline model, order). In one cycle the
    append of the last spilled flit brings the count to zero with a full
    tail, so the slice leaves SPILL, while ingress, which saw SPILL at the
    start of the cycle, spills a new flit. The channel is then in POOL mode
    with a flit in DRAM, and later flits overtake it. The design plan (section
    Spill and refill) leaves SPILL "in the same step in which its count
    reaches zero". SPILL must be left only if the count after all of the
    cycle's updates is zero.

Each of these becomes a testbench case with the same stimulus at full size:
for 1 and 2, a channel streaming from a chain of pool segments while another
channel allocates and fills them; for 3, a channel that spills two flits back
to back with the engine idle; for 4, a spilling channel that fills its ring
while the memory model performs a write before an earlier read; for 5 and 6,
tenant quota 0 with one and with two channels of a slice spilling, the second
after the first has drained with a partly filled refill segment; for 7 to 10,
back-to-back flits of one channel arranged so that the named events meet in
one cycle.

Changes to the specification
----------------------------

The models say that the specification needs these changes:

* Design plan, Segment release: replace the release rule by "Egress releases
  a pool segment once it knows the number of the segment after it (from a hop
  response, an allocation grant or a refill append) and every pool read that
  it issued before has returned. A tail whose flits have all been read is
  released once those reads have returned, and its part becomes empty, if the
  tail is full, or if the channel is in SPILL mode with its count at zero. A
  tail that ingress links a successor to, or names in an allocation request,
  in the same cycle is not released as a tail. A tail kept for an allocation
  is released when the allocation is refused." Delete "In SPILL mode a full
  pool tail is kept until refill links its successor".
* Design plan, Pool links and the hop request: add "The allocator writes a
  refill's link only while the predecessor is still held by the channel.
  Otherwise the refilled segment starts a new pool part, which the slice
  takes from the append."
* Design plan, Spill and refill: "The first flit spilled while the count is
  zero opens an episode. It carries a mark and the pool tail (segment, word
  and valid bit), and the spill engine takes that tail as the refill tail.
  Later flits carry no tail." Replace the read pointer in the full test by
  "a slot is written again only after the read data for it has returned".
  Replace the exit rule by "The slice leaves SPILL when its count after all
  of the cycle's updates is zero and its pool tail is full or absent."
* Interface specification, Where a flit is stored: "until all of its spilled
  flits have come back to the pool and the segment that refill filled last
  is full or has been released".
* Partition interface: the overflow group needs a mark for the opening flit
  and the tail's word on spill flits (``ovf_word`` can carry the word, since
  it is unused on spill flits), and the spill engine's input needs the same
  two fields.

What the models leave out
-------------------------

* Credits, ``crd_hold`` as such, dequeue events and the credit aggregator.
* AXI4-Lite, the registers, resets and error responses.
* More than one slice. The reserve of another slice, the pool's arbitration
  between slices and banks, and the rule that a waiting write is granted once
  in five cycles are not modelled.
* Several tenants and changes of ``LQUOTA`` and ``TENANT``. Only one change
  of the tenant quota, to 0, is in the channel model.
* Segments of 4 flits, rings of more than 4 flits, 12 flits in egress, and
  latency bounds. The pipeline model allows any delay where the plan gives a
  window.
* The free list's order and its reset counter. The channel model may hand
  out any free segment, the pipeline model a fixed one.
* More than one refill burst in flight, refill bursts that cross a segment,
  and the spill engine's ring-pointer memory.
* In the pipeline model, DRAM. The spill engine appends spilled flits
  directly.
* In the pipeline model, the output stall and the return to the bank. In
  SPILL mode it holds the flit while the channel's local quota has room,
  except the flit of a refused allocation, which spills in the next cycle. In
  POOL mode every flit goes to the pool, and a partly filled pool tail is
  never released. A tail release for a held flit in the same cycle as an
  ingress or allocator decision is therefore not checked by either model.

Reference model
---------------

``model/cbuf_model.py`` is a transaction-level model of the whole block in
Python (standard library only). It holds the four slices with 16 channels
each, their local banks of 64 segments, the pool of 128 segments with the
tenant quotas and a refill reserve of one segment for each slice, the DRAM
rings, one credit event per dequeue and the register map with its reset
values and AXI4-Lite error rules. Placement follows the interface
specification (section Where a flit is stored) and the fixed rules above, so
a full tail that has been read is released in every mode and a channel
leaves SPILL for POOL only with a full tail.

Each slice's output is ready or stalled, as a case sets it. A flit that the
block would hold at the input is reported as a failed ``send``. With a ready
output, that includes a flit for a channel in POOL or SPILL mode whose local
quota has room again with a local segment free, until the case has drained the
channel. Once nothing of the channel is left to read, its partly filled pool
tail is released and the flit goes to the bank. With a stalled output such a
flit goes to the pool or the ring, and a flit drained is reported as a
failure.

The model has no clock. After every command it lets refill move flits from
DRAM into the pool as far as the quotas and the reserve allow, so the modes
and ``CH_STATUS`` that it gives are those of the block once it has settled.
A testbench compares them at points where traffic has stopped.
``POOL_LAT_MAX`` reads 0, since it is a latency, and ``STATUS.WERR`` and
``RERR`` are set by nothing in the model.

A case in ``tests/cases/model_*.txt`` is a list of commands, one a line, with
``#`` comments:

.. list-table::
   :header-rows: 1

   * - command
     - meaning
   * - ``write ADDR DATA [STRB] [resp okay|slverr]``
     - AXI4-Lite write, with the expected response (OKAY if not given)
   * - ``read ADDR [expect VALUE] [resp okay|slverr]``
     - AXI4-Lite read and its expected data and response
   * - ``send SLICE CH DATA...``
     - flits into channel CH of slice SLICE, in order
   * - ``drain SLICE CH [COUNT]``
     - dequeue COUNT flits of the channel, or all of them
   * - ``expect out SLICE CH DATA...``
     - every flit that the channel has given so far, in order
   * - ``expect mode SLICE CH local|pool|spill``
     - the channel's mode
   * - ``expect credits SLICE CH N``
     - credit events of the channel so far
   * - ``output SLICE ready|stalled``
     - the slice's output takes flits (the default after ``reset``), or holds
       one with ``tready`` low or ``crd_hold`` high
   * - ``reset``
     - ``rst_n``

``python3 model/cbuf_model.py CASE`` prints, for every channel that was used,
its output order, mode, ``CH_STATUS`` and credit count, and one line for each
expectation that fails, and it exits with 1 if any did.
``python3 -m unittest model/test_cbuf_model.py`` runs every case and checks
that a wrong expectation is reported. It also holds its own cases for a
stalled output (every flit of the channel's capacity taken, with and without a
pool quota, after egress has freed a local segment, and on a full bank) and for
the return to the bank, including a producer that keeps one flit in and one
out of a channel in POOL mode.

.. list-table:: Cases
   :header-rows: 1

   * - case
     - what it covers
   * - ``model_registers_local.txt``
     - reset values, unaligned and unmapped addresses, read-only registers,
       strobes, held ``RING_LOG2``, two channels streaming from their banks
   * - ``model_pool.txt``
     - local quota 1 into two pool segments, a spill on the tenant quota into
       the reserve, and the way back to LOCAL
   * - ``model_spill.txt``
     - local and tenant quota 0, draining 11 flits from DRAM through the
       reserve, then a quota that moves the channel to the pool
   * - ``model_reserve.txt``
     - counterexample 6 at full size: two channels of one slice share the
       reserve, and another slice uses its own
