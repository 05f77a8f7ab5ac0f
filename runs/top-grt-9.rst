Top global routing: the ring-pointer macro closed a channel
===========================================================

The top of commit 4a6768b, against the views of ``slice-r6``, went through
placement and the clock tree with the slice branches of ``top-cts-8``
(setup -30.6 ps at one clock gate enable, 28 hold buffers), then stopped in
global routing after 30 rounds of overflow removal (34 minutes)::

  M2              564325        296724           52.58%             3 /  1 / 1375
  M3              794399        437434           55.06%             1 /  8 / 1445
  Total          3586530       1519748           42.37%            15 / 15 / 3507
  [ERROR GRT-0116] Global routing finished with congestion.

Only 42% of the tracks were in use. Of the 3,055 congested gcells, 2,700 lay
within x 100 to 160 um and y 60 to 140 um, and the nets through them were
mostly the overflow queues' data and clocks. The ring-pointer macro
(``fakeram7_128x64``, 16.7 by 21.6 um) stood at mid height 0.5 um from the
west slices' column edge. It closed the east mouth of the 8 um channel
between NW and SW and the column pins of both slices around it, so the
overflow queues, which the placer puts beside those pins, had no way out.

A second global route with the reserve cut to 12% on M2 and M3 and 8% above
(``flow/mastic_cbuf/global_route.tcl``) still left 1,371 overflows, in the
same place.

Fix: the ring-pointer macro moved south of the west pool bank, halfway
between the bank and the south edge, 10 um from SW's column edge. Global
routing of the next run (``top-r3``) then ended with no overflow::

  M2              656429        213817           32.57%             0 /  0 /  0
  M3              928428        333762           35.95%             0 /  0 /  0
  Total          4390127       1205932           27.47%             0 /  0 /  0
