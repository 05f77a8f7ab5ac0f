Slice with narrower M6 straps and a wider channel between the rows
==================================================================

The M6 supply straps became 0.16 um wide (the grid builder refused 0.144 um:
``PDN-0114 ... must be 0.0320, 0.1600, 0.2880``), and the macro rows moved to
41.04 um apart, so that 7.44 um of routing channel lies between them. The
run went from the floorplan into global routing (``make slice-grt
FLOW_CORES=8``, 23 minutes).

After the tree::

  [INFO RSZ-0032] Inserted 2194 hold buffers.
  report 4_cts: cells 32261, cell area 5390.1 um2, flops 7097, clock gates 198
  report 4_cts: utilization 54.5% (cells, taps and macros over 14146 um2 of core)
  report 4_cts: WC setup WNS 1.9 ps, TNS 0.0 ps, hold WNS 10.0 ps
  report 4_cts: BC setup WNS 69.1 ps, TNS 0.0 ps, hold WNS 5.1 ps

Global routing failed with a fifth of the overflow of the run before::

  M4              319780        164671           51.50%             2 /  0 / 22
  M6              253725        141006           55.57%             1 /  0 / 23
  Total          1601917        740694           46.24%             4 /  3 / 81
  [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

Of the 81 units, 63 are horizontal over the bank's east column between
y = 30 and 60 um, around the channel between the rows, and 18 are vertical
just above the column's upper macro, where the east channel's nets turn
toward ingress.

Fix
---

The macro rows move to 43.2 um apart (9.6 um of channel), which leaves 21 um
above the bank for ingress (``slice-146x98-rows``).

.. list-table::
   :header-rows: 1

   * - figure
     - 144 x 98, fabric pins over the bank
     - 146 x 98, output pins east
     - 146 x 98, narrower M6 straps, rows 41.04 apart
   * - global route overflow
     - 5,972
     - 394
     - 81
   * - utilization after the tree
     - 55.5%
     - 54.4%
     - 54.5%
   * - setup WNS, WC, after the tree
     - -0.2 ps
     - +1.7 ps
     - +1.9 ps
   * - hold buffers
     - 2,537
     - 1,957
     - 2,194
