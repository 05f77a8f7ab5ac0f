Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below came with a
concrete failing case. A second set of cases (S1 to S6) was found later by
reading the plan and the requirements. Every finding has been fixed in the
specification. The last column names the testbench run or flow run that
covers it (the runs are described in the verification plan).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A channel with local quota 0 writes a flit to the pool, the write loses
       arbitration to another slice's read, egress sees the count rise and
       reads the old word. With reads always first, a write can also wait
       forever.
     - serious
     - Pool writes are acknowledged and counted from the acknowledgement. A
       waiting write is granted once in every five cycles of a bank, so a read
       waits at most four cycles.
     - bench ``pool``
   * - R2
     - A chain runs local, pool, local. The pool read of the last pool flit
       waits for its bank while the local read of the next flit returns first.
     - serious
     - Reads of one channel issue in chain order, no local read while a pool
       read of that channel is outstanding, and the local part never holds a
       flit younger than a pool flit (mode rule).
     - pipeline model, bench ``pool``
   * - R3
     - Leaving spill mode by pointer equality lets a local flit overtake two
       flits still on their way to DRAM. Refill can also read a slot before its
       write response.
     - serious
     - A count of flits spilled and not yet refilled, SPILL left only at zero,
       and a committed pointer advanced only by write responses.
     - protocol model, bench ``spill``
   * - R4
     - Six flits spill and the producer stops. Four-beat refill either waits
       for good or appends two stale flits.
     - serious
     - Bursts of one to four beats, and a DRAM ring addressed by flit, so a
       partial burst leaves no hole.
     - protocol model, bench ``spill``
   * - R5
     - Four slices dequeue every cycle. After five cycles of ``crd_ready`` low,
       the backlog never shrinks, and the events had no storage.
     - serious
     - A registered hold to the egress schedulers, a lane queue for each slice
       sized for every flit past the scheduler plus the hold's round trip, and a
       stated bound for dequeues after a stall.
     - bench ``credit``
   * - R6
     - One channel drains from the pool and loses a cycle at every segment
       boundary while it waits for the link.
     - serious
     - Hop requests ("word w of the segment after S"), resolved from the link
       table in the grant cycle. The pool read request station added later
       for timing made a hop response come five cycles after its issue, which
       brought the bubble back (28 consecutive flits of 56). Requests now also
       name the segment two after S, resolved with one lookup from the
       station's remembered links.
     - bench ``pool``
   * - R7
     - The slice height cannot hold two macro rows, 397 feedthroughs below the
       bank and the datapath registers.
     - serious
     - Feedthroughs on M6 over the bank, repeaters in the inner half, slice of
       124 by 90 um.
     - slice placement and global route
   * - R8
     - Every pin of the register-file macro is on one edge, so in a row of four,
       three face a neighbour's back.
     - serious
     - Facing pairs (R0 beside MY) around shared pin channels, write masks tied
       to all ones.
     - slice floorplan run, floorplan check
   * - R9
     - The memory port and AXI4-Lite need 465 bits to the edge and 353 to the
       column, more than the feedthrough groups held.
     - moderate
     - A bit-by-bit assignment table and groups of 248 and 216 bits.
     - bus plan table
   * - R10
     - At about 2 W/mm2 the top's share of the IR-drop limit is exceeded with
       feed points 50 um apart.
     - moderate
     - Feed points on M9 spaced from the power density (about 40 um), confirmed
       on the first grid run.
     - first top grid run
   * - R11
     - A slice sized at 54% on the synthesized netlist ends at 56 to 62% after
       scan, tree, hold buffers and repair.
     - moderate
     - Size for routed cells, about 3,750 um2.
     - utilization check on the routed slice
   * - R12
     - An idle channel's register bank has its clock gate closed when
       ``rst_n`` is asserted, so the clear never arrives.
     - moderate
     - Every functional gate enable includes its domain's reset.
     - four-state reset simulation, bench ``reset_core``
   * - R13
     - The free-list macro is not cleared by reset, so a segment left from
       before the reset is handed out twice.
     - moderate
     - After reset, ids 0 to 127 come from a counter, and the macro holds only
       returned ids. Each ring-pointer entry has a valid flop.
     - bench ``reset_core``
   * - R14
     - A spilling channel whose pool quota is set to 0 is never refilled.
     - moderate
     - Refill has a reserve of pool segments outside the tenants' quotas.
     - bench ``spill``
   * - R15
     - A core reset reaches the AXI4-Lite side one core cycle late, so a write
       can be accepted into registers in reset and a response is lost.
     - moderate
     - ``rst_n`` changes in the ``clk`` cycle before a ``clk_axil`` edge
       (integration rule), readies are low under either reset, a pending
       request is answered with SLVERR.
     - bench ``reset_core``

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spilling channel flushes a partial slot of two flits and then fills
       the next slot. With slot-based refill, the partial slot may be appended
       only when spill mode ends, which needs a count that cannot reach zero,
       so the channel hangs.
     - serious
     - The DRAM ring is addressed by flit and refill packs flits into the
       chain's open pool tail segment, so partial bursts need no special rule.
     - protocol model, bench ``spill``
   * - S2
     - A chain returns from pool to local. A later local flit is counted at
       once while an older pool write still waits, and egress reads the
       unwritten pool word.
     - serious
     - Writes retire in order through one queue, so no flit is readable before
       every older write of its slice has completed. A channel also returns
       to local only with an empty pool part.
     - pipeline model, bench ``pool``
   * - S3
     - ``crd_ready`` is low and an output completes its stalled handshake after
       the hold reached the scheduler. Its event finds the queue full and a
       credit is lost.
     - serious
     - Each slice has its own lane queue, sized for every flit that can be past
       its scheduler plus the hold's round trip.
     - bench ``credit``
   * - S4
     - Producers send right after reset, before software has written the
       quotas and rings. Every channel spills to DRAM address 0.
     - serious
     - ``CTRL.ENABLE``, cleared by ``rst_n``, keeps every fabric input's
       ``tready`` low until software sets it.
     - bench ``regs``, bench ``reset_core``
   * - S5
     - A stalled slice takes the single refill reserve, and a channel of
       another slice with pool quota 0 can no longer drain.
     - moderate
     - One reserve segment for each slice, usable only by that slice's refills.
     - bench ``spill``
   * - S6
     - A pool read response carries a link that was read before the next
       segment was linked, and egress follows it to a stale segment.
     - serious
     - The allocator marks a new segment's link empty and links the
       predecessor in the grant cycle. Egress follows hop requests, resolved at
       grant, and issues one only for a readable flit, which is linked before
       it becomes readable.
     - protocol model, bench ``pool``

Faults found by the protocol models
-----------------------------------

The Murphi models of the channel protocol and of the slice pipeline found these
faults in the plan as first written. The model notes give each trace. The plan
now states the fixed rule, and the models pass with it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A pool segment is released when the read of its last word is issued and
       is freed before the read is served.
     - serious
     - Release only after every earlier pool read has returned.
     - channel model, bench ``pool``
   * - M2
     - A hop is issued after its segment was released, and reads a cleared
       link.
     - serious
     - Release a segment only once egress knows the next segment's number.
     - channel model, bench ``pool``
   * - M3
     - The spill engine cannot tell which flit opens a spill episode, and
       tears the refill chain.
     - serious
     - The slice marks the opening flit, which alone carries the pool tail.
     - channel model, bench ``spill``
   * - M4
     - A ring slot is written again after its refill read was issued but
       before the read data returned.
     - serious
     - A fourth ring pointer that moves with the read data frees ring space.
     - channel model, bench ``spill``
   * - M5
     - With tenant quota 0 the full tail kept in SPILL mode is the reserve
       segment, so refill can never take a successor.
     - serious
     - Release a read full tail in SPILL mode too, and link a refill only to a
       predecessor the channel still holds.
     - channel model, bench ``spill``
   * - M6
     - A channel leaves SPILL holding a partly filled reserve segment, and
       another channel's refill waits for the reserve for ever.
     - serious
     - Leave SPILL only with a full or absent tail; release a partly filled
       tail once read.
     - channel model, bench ``spill``
   * - M7
     - Egress releases the full local tail in the cycle in which ingress links
       a new segment after it, and the new flit is lost.
     - serious
     - A tail linked in the same cycle is released as an ordinary segment.
     - pipeline model, bench ``pool``
   * - M8
     - A partly filled tail is released in the cycle in which a new flit opens
       an episode on it.
     - serious
     - Decisions at count zero use the count after the cycle's updates.
     - pipeline model, bench ``spill``
   * - M9
     - The full pool tail is released in the cycle in which ingress names it
       in an allocation request.
     - serious
     - A same-cycle request counts as outstanding.
     - pipeline model, bench ``pool``
   * - M10
     - SPILL is left in the cycle in which a new flit is spilled, which breaks
       order.
     - serious
     - Leave SPILL only if the count after the cycle's updates is zero.
     - pipeline model, bench ``spill``
