Top clock tree on views of the placed slice
============================================

This run took the top of commit a4bd798 (RTL of d205d70) through the clock
tree, against views of the slice written from its placement after the bank
and pin change (``make slice-abstract-placed``). It stopped in the hold repair
of the post-tree script and wrote no database.

Floorplan and placement
-----------------------

The four slices are now placed with ``place_macro``, which checks every pin
against the top's tracks (MPL-0005). With the flow's own M6 tracks every copy
fits at the next track position inward from its 2 um corner::

  placed u_slice_ne  MY    at  267.976  107.904 to  413.976  205.904
  placed u_slice_nw  R0    at    2.016  107.904 to  148.016  205.904
  placed u_slice_se  R180  at  267.976    2.056 to  413.976  100.056
  placed u_slice_sw  MX    at    2.016    2.056 to  148.016  100.056
  west channel 7.848 um
  east channel 7.848 um

Placement with ideal clocks (``make top-report TOP_STAGE=3_place``)::

  report 3_place: cells 52162, cell area 8044.4 um2, flops 11489, clock gates 408
  report 3_place: SLVT 5.5% of cells
  report 3_place: utilization 83.1% (cells, taps and macros over 86254 um2 of core)
  report 3_place: WC setup WNS -41.7 ps, TNS -213.4 ps, hold WNS 4.8 ps
  report 3_place: BC setup WNS 186.4 ps, TNS 0.0 ps, hold WNS -8.2 ps

The worst path runs from ``crd_ready`` through NE's feedthrough (106 ps) and
ten levels of the credit lanes' hold logic to ``crd_hold[2]``.

Clock tree
----------

The placed views load the slice's clock pin with its whole unbuffered clock
net (1,500 fF), so no buffer of the top's tree could bring it near the
registers' arrival: the first try put the pins 480 ps late. The top now runs
on copies of the views with the pin at a BUFx24 input
(``make top-placed-views``). Their arcs assume an ideal clock inside the
slice, so the slices are clocked at the mean arrival of the top's registers.
The post-tree script taps each slice's buffer from an ungated tree net chosen
by arrival (a first version took a station's gated clock for NW, which would
have stopped the slice with the station). clk_axil got 13 BUFx2 at its root::

  clk: mean register arrival 521.8 ps, slice view latency 0.0 ps at WC
  u_slice_sw clocked from clknet_leaf_95_clk: pin arrival 528.9 ps at WC against 521.8
  u_slice_se clocked from clknet_leaf_96_clk: pin arrival 515.7 ps at WC against 521.8
  u_slice_nw clocked from clknet_leaf_95_clk: pin arrival 577.9 ps at WC against 521.8
  u_slice_ne clocked from clknet_leaf_96_clk: pin arrival 555.0 ps at WC against 521.8
  clk_axil: 13 delay buffers, mean arrival 516.3 ps against 521.8 ps of clk at WC

NW and NE ended 56 and 33 ps late, because the last of three tap rounds was
kept rather than the best one.

The tree builder puts the 405 clock gates on one tree and the 1,031 ungated
flops on another, and balanced them with 103 delay buffers. At the slow
corner the registers arrive at 495 ps (10th percentile), 519 (median) and
548 (90th), with ungated outliers up to 646 ps.

Repair::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 7096 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 12448 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Setup repair left five endpoints, the worst at -168 ps. They are clock gate
enables fed from ports: four gates of the spill engine's read data, enabled
from ``mem_rvalid`` through NW's feedthrough. A gate with a large branch is
clocked some 250 ps before its registers, and the enable from a port with a
640 ps budget cannot make up for that. The same holds, by less, for gates
enabled from ``crd_ready`` and ``mem_wready``.

Hold was dominated by two things. The hold margin of 15 ps is paid on every
scan hop of 11,500 flops. The fabric inputs run from the port buffer straight
to a slice input register, whose hold arc is -15 ps at BC, so every ps that a
slice's clock pin lies after the mean counts directly (the worst were NW's
``fab_in_tdata`` at -101 ps).

Fix
---

- Tap rounds keep the best round (up to four).
- Hold margin 6 ps as in the slice, and the slice's 40% buffer share.
- Not fixed in the flow: the gate enables from ``mem_rvalid`` need a register
  between the port and the gate.

Not run: routing, and any timing on the routed slice's views.
