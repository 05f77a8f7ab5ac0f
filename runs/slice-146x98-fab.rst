Slice on the 146 by 98 um outline with the fabric output pins moved east
========================================================================

The fabric output pins moved over the east half (75 to 144 um), the input
pins stayed over the bank, and the outline became 146 by 98 um. The run went
from the floorplan through the clock tree into global routing (``make
slice-grt FLOW_CORES=8``, 23 minutes).

The pins moved the logic as intended. The centres of the placed flops::

  u_egress.u_out_buffer     3152 flops  x 96.9 y 83.8   (was x 60.0 y 85.1)
  u_ingress.                1091 flops  x 46.2 y 71.6   (was x 55.9 y 58.1)

so ingress now stands above the bank, as the plan has it, and the output
buffer in the east half. The figures::

  report 3_3_place_gp: utilization 49.7% (cells, taps and macros over 14146 um2 of core)
  report 3_3_place_gp: WC setup WNS 4.7 ps, TNS 0.0 ps, hold WNS 11.3 ps
  [INFO RSZ-0032] Inserted 1957 hold buffers.
  report 4_cts: cells 32004, cell area 5370.9 um2, flops 7097, clock gates 198
  report 4_cts: utilization 54.4% (cells, taps and macros over 14146 um2 of core)
  report 4_cts: WC setup WNS 1.7 ps, TNS 0.0 ps, hold WNS 12.9 ps
  report 4_cts: BC setup WNS 68.1 ps, TNS 0.0 ps, hold WNS 5.0 ps

Global routing still failed, with a fifteenth of the overflow::

  M2              288130        143801           49.91%             1 /  0 / 48
  M4              319801        168897           52.81%             2 /  0 / 91
  M6              247605        140416           56.71%             2 /  0 / 247
  Total          1595868        764872           47.93%             5 /  3 / 394
  [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

All but 8 units of the overflow are horizontal, over the bank's east column
(x = 40 to 60 um), spread thinly over its height (about 20 to 45 units in
each 10 by 10 um). The nets there are buffer nets of repair and hold fixing
(376), feedthroughs (306), read data (298) and other logic (269). M6 is
the layer that runs east over the macro, and its supply straps take about
six tracks each there.

Fix
---

- The M6 straps become 0.16 um wide, the narrowest width the grid builder
  allows above the minimum. They are the slice's supply pins, so
  their width barely matters for the slice's own drop, and each frees about
  two tracks.
- The macro rows move to 41.04 um apart, which widens the routing channel
  between them to 7.44 um. Ingress above the bank keeps a 23 um strip.

Both went into ``slice-146x98-m6``.
