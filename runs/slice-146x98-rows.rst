Slice with the macro rows 43.2 um apart
=======================================

The run of ``slice-146x98-m6`` again with the macro rows 43.2 um apart
(``make slice-grt FLOW_CORES=8``, 24 minutes). After the tree::

  [INFO RSZ-0032] Inserted 1772 hold buffers.
  report 4_cts: cells 31902, cell area 5361.6 um2, flops 7097, clock gates 198
  report 4_cts: utilization 54.3% (cells, taps and macros over 14146 um2 of core)
  report 4_cts: WC setup WNS 1.2 ps, TNS 0.0 ps, hold WNS 24.2 ps
  report 4_cts: BC setup WNS 68.1 ps, TNS 0.0 ps, hold WNS 6.0 ps

Global routing failed with more overflow than at 41.04 um::

  M2              288111        141649           49.16%             1 /  0 / 55
  M4              319955        161726           50.55%             1 /  0 / 35
  M6              253725        140720           55.46%             2 /  0 / 23
  Total          1602122        728262           45.46%             4 /  4 / 126
  [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

The overflow stays over the bank's east column (113 units horizontal, 13
vertical above its upper macro), and the wider channel gave no gain over
7.44 um. We did not measure how far a new placement alone moves this
figure, so we read 81 against 126 as no gain, and the channel between the
rows as no further lever.

Fix
---

The rows go back to 41.04 um apart, the best figure measured. The remaining
overflow needs one of the plan-level changes in the floorplan notes' open
points. The series stopped here.
