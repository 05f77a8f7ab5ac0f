Top clock tree: a branch of its own for each slice
==================================================

These runs took the top of commit 4a6768b, placed against the views of the
routed slice of ``slice-r5``, through the clock tree stage (6 threads, about
9 minutes each). The tree builder now gets ``BUFx4``, ``BUFx8`` and
``BUFx12f`` as in the slice.

Taps on the tree
----------------

The post-tree script drove each slice's clock pin from the tree net whose
predicted arrival came nearest the target. Its correction of the prediction
had the wrong sign, and every round moved further off. With the sign right
the rounds still could not converge, because the only ungated tree nets that
arrive early enough lie 100 to 190 um from the pins, and a wire that long
speeds up far less than cells at the fast corner::

  clk: mean register arrival 529.5 ps, slice view latency 273.7 ps at WC
  clk: mean register arrival 296.4 ps, slice view latency 172.8 ps at BC
  u_slice_sw clocked from delaynet_109_clk: pin arrival 298.5 ps at WC against 247.8, 216.9 ps at BC against 115.6

SW's clock came 100 ps late at the fast corner. Every fabric input of SW,
registered right at the slice's pin, then needed hold buffers, and they
overfilled the rows between SW and the die's south-west corner::

  [INFO RSZ-0032] Inserted 3688 hold buffers.
  [INFO DPL-0034] Detailed placement failed on the following 591 instances:
  [ERROR DPL-0036] Detailed placement failed.

All 591 cells stood within x 0 to 40 um and y 0 to 10 um.

Branches from the port
----------------------

Each slice now gets a chain of ``BUFx12f`` repeaters from the clock port, one
every 60 um down the column and across to the pin, then ``BUFx2`` delay
buffers ahead of the last repeater while the pin stays early at both
corners. A slice's miss is taken at its later corner::

  u_slice_sw: 4 repeaters over 204 um, 0 delay buffers, pin arrival 220.1 ps at WC against 247.8, 121.4 ps at BC against 115.6
  u_slice_se: 4 repeaters over 212 um, 0 delay buffers, pin arrival 229.2 ps at WC against 247.8, 126.5 ps at BC against 115.6
  u_slice_nw: 2 repeaters over 109 um, 2 delay buffers, pin arrival 233.0 ps at WC against 247.8, 119.5 ps at BC against 115.6
  u_slice_ne: 2 repeaters over 117 um, 1 delay buffers, pin arrival 219.6 ps at WC against 247.8, 113.3 ps at BC against 115.6

.. list-table::
   :header-rows: 1

   * - slice clocks
     - hold buffers
     - legalisation
     - setup after repair
   * - taps on the tree
     - 3,688
     - failed (DPL-0036)
     - not reached
   * - branches from the port
     - 1,247
     - passed
     - -57.1 ps, 2 endpoints, TNS -59.9 ps

The two setup misses are clock gate enables. A gate is clocked about 300 ps
ahead of its registers, so an enable from a port has that much less time:
``mem_wready`` reaches gate ``_79358_`` through NW's feedthrough (99 ps in
the slice's view), and ``rst_n`` reaches the refill queue's gates through a
700 ps fanout tree.
