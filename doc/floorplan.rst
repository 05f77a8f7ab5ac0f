Slice floorplan
===============

Floorplan
---------

The slice master is a 146 by 98 um block, placed as NW in orientation R0 and
copied as NE (MY), SW (MX) and SE (R180). Its north edge faces the die edge
and carries the fabric streams. Its east edge faces the column and carries
every other functional port, the clock, the reset and scan. The west edge is
the outer edge and carries only feedthroughs. Signals use M2 to M6, and the
supply pins are the M6 straps.

The core is inset from the die by 0.216 um on the sides and 0.27 um at the
top and bottom, so that only the M6 straps reach the edge and become supply
pins. That leaves 14,146 um2 of core.

Size
~~~~

The 54% utilization is met on the routed slice. Scan, the clock tree, hold
buffers and repair add 8 to 24% of cell area after placement on ASAP7, so we
hold the placed slice to 54% / 1.08 = 50%, the value above which even the
smallest growth misses the target.

The first estimate sized the slice at 124 by 90 um (11,042 um2 of core) for
about 3,750 um2 of routed cells beside 2,247 um2 of register files. At 16
channels the slice placed 4,533 um2 of cells there (62%) and carried
5,165 um2 after the tree (68%), so 54% after routing needs at least
(5,165 + 2,247) / 0.54 = 13,730 um2 of core. The outline is now 146 by 98 um,
which keeps the die a 2:1 rectangle of 416 by 208 um with a 120 um column.
The runs record the figures.

Local bank
~~~~~~~~~~

The bank is eight ``fakeregfile_128x64`` of 8.36 by 33.6 um. All 210 signal
pins of a macro are on its left edge, on M4, 0.144 um apart, and with the
write mask tied each macro has 146 signal nets of its own. The eight macros
form four lanes of 64 bits, and the two macros of a lane (word rows 0 and 1)
share their write data. We place each lane as a column of two macros, so
that one channel serves the lane over both rows:

- lanes 0 and 1 face each other across the west channel (lane 0 in MY, lane
  1 in R0), lane 2 (MY) faces the east channel, and lane 3 (MY) faces the
  logic east of the bank
- lanes 1 and 2 stand back to back, 0.06 um apart on the placement grid
- the rows start on multiples of the M4 pitch, 41.04 um apart, so that every
  macro pin lies on an M4 track, and the 7.44 um between them is a routing
  channel
- the bank is flush with the core's west and south edges and takes 55.2 by
  74.6 um, which leaves a 23 um strip above it for ingress, and the east
  half for egress, the channel table, the allocator and the pool interface

The macro placement script finds the macros by their master and pairs them
into lanes by the net on ``wdata_in[0]``, so it follows the data flow and not
the instance names.

Channel width
~~~~~~~~~~~~~

Every net of a channel leaves it at its north mouth, toward ingress and
egress. A channel carries the write data of two lanes (128 nets), the read
data of four macros (256), the addresses and enables (18) and the clocks,
about 404 nets in all. Between the macros the channel offers M3 and M5, 48.6
vertical tracks per um, and M5 over the two macros beside it adds about 160
tracks each after the supply straps. We keep the demand at half the
capacity:

    48.6 W + 320 >= 2 x 404, so W >= 10.0 um

The channels are 10.8 um (200 sites). Each also holds the hold buffers of
its four macros, about five on each of 80 inputs, or 117 um2 of its 600 um2
of rows. Global placement is kept out of the channels by soft blockages, so
that only repair puts buffers there.

The placer puts ingress just east of the bank and the egress output buffer
(3,152 flops) above the bank's east edge, so the bank's write and read data
leave it eastward too. Over a macro only M6 runs east, and there the first
global routes overflowed (runs/). The routing channel between the rows gives
those nets M2, M4 and M6 beside the macros, and it is kept free of cells by
a soft blockage as well.

Keep-outs
~~~~~~~~~

Rows stop 1.08 um from every macro edge (the tap cell halo), so no standard
cell touches a macro. The soft blockages over the channels are the only other
blockages.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - place
   * - ``fab_in_*``
     - north
     - M5
     - over the bank (0.5 to 55 um), above ingress
   * - ``fab_out_*``
     - north
     - M5
     - over the east half (75 to 144 um), above the egress output buffer
   * - ``ovf_*``, ``pwr_ack``, ``palloc_*``, ``pfree_*``, ``clk``, ``rst_n``,
       ``scan_*``, ``cfg_*``, ``pool_lat_max``, ``rfl_*``, ``deq_*``,
       ``crd_hold``, ``prd_*``
     - east
     - M4
     - in this order from north to south over the whole edge, so that the two
       flit buses take the ends and the clock enters near the middle
   * - ``ft_edge_o``, ``ft_col_i``
     - west
     - M6
     - alternating, over the whole edge, clear of the M6 straps
   * - ``ft_edge_i``, ``ft_col_o``
     - east
     - M6
     - at the same heights as their partners on the west edge

Pins sit at least two tracks apart. A feedthrough runs straight across the
slice on one M6 track, over the bank or the strip above it. The plan had the
pins over the bank's height only, but there they took half of the M6 tracks
that the bank's read data need to leave eastward, so they spread over the
whole edge. A feedthrough's one repeater (``BUFx4``) stands a few um inside
its input pin, 1 um past the bank's outer macro column for a west input and
2 um inside the east edge for an east input, and is marked dont-touch so that
repair keeps the plan. The port's driver then sees a short stub, and the
repeater drives the whole 146 um run. With the repeater at the middle, the
driver's slew over the first 73 um cost up to 33 ps against the 200 ps
feedthrough budget (runs/slice-r5.rst).

In the mirrored copies the M6 pins keep their tracks only if the top places
each copy on a multiple of the M6 pitch (0.064 um) from the track origin,
because 98 um is not a multiple of it. The top's macro placement takes care
of that.

Power grid
~~~~~~~~~~

- M1 and M2 rails on every row
- M5 straps 0.12 um wide, a VDD and VSS pair every 5.4 um, across the whole
  slice and over the macros
- M6 straps 0.16 um wide, a pair every 10.8 um. That is 28% of the
  stock metal, because the feedthroughs need 928 free M6 tracks on each edge
  at two tracks apart, and M6 is the only layer that runs east over the
  bank. The M6 straps are the slice's supply pins, so their width barely
  adds to the slice's own drop.
- each macro's M4 supply bars are joined to the M5 straps above them

The drop along M5 between two M6 straps grows with the M6 pitch, but the M1
rails between M5 straps, which are unchanged, dominate the slice's drop.

Scan
~~~~

Every flop becomes an ``SDFH`` after floorplan, and every clock gate's test
enable joins ``scan_en``. After global placement the flops are stitched by
location into four chains, a serpentine over 5.4 um bands cut into equal
parts, from ``scan_in[i]`` to ``scan_out[i]``. The tie that the RTL puts on
each ``scan_out`` bit gives way to a buffer on the chain's last flop.

Open points
-----------

- The egress output buffer (12 flits of 261 bits in flops, 3,152 of the
  slice's 7,097 flops) and ingress do not fit above the bank together, so
  the bank's write and read data leave it eastward. Over the bank's east
  column only M6 runs east, and there global routing overflowed on every
  outline tried. Moving the fabric output pins east, narrower M6 straps and
  the routing channel between the macro rows (``BANK_ROW_PITCH``) brought
  the overflow from 5,972 (144 by 98 um) to 81 (146 by 98 um), but did not
  clear it. We expect that clearing it needs the bank's read and write logic
  above the bank, as the plan assumed, or a bank whose pin channels open to
  the east, which is another arrangement than the plan's facing pairs.
- The outline and the pin plan are shared with the top, so a change of
  either must be made in both.
