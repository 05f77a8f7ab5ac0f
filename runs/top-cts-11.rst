Top clock wires: clock routing layers and tree spacing
=====================================================

Sign-off of top-r8b puts the worst setup and hold paths behind long,
resistive clock wires. The register tree's net ``clknet_4_13_0_clk_regs``
drives seven leaf buffers through 47.8 fF and 5.1 kohm of extracted wire,
and the leaf buffer at its far end (``clkbuf_leaf_120_clk_regs``) shows 82 ps
at the slow corner, against 36 ps for a leaf near its driver. On the
capture side of the worst hold path, ``clkbuf_leaf_68_clk`` shows 111 ps at
the fast corner for a 10.9 fF load. The leaf net
``clknet_leaf_49_clk_regs`` (``lane_valid[1]``) has 3.8 kohm. The tree is
built against M5's resistance (flow/common/set_rc.tcl), but nothing held
the clock nets to the upper layers.

We tried two changes in this session, each on a copy of the rebuild's
database (build from 85ed019, 6 threads), and judged each at global
routing against the rebuild. Neither is in the flow.

Clock routing layers (top-grt-11)
---------------------------------

``set_routing_layers -clock M4-M7`` before global routing. The global
router reported 3,150 clock nets, and wrote a guide file identical to the
rebuild's, byte for byte (md5 fe79e17b). Its timing after the repair was
the rebuild's too: setup +6.1 ps, hold +5.6 ps. The router keeps the clock
layer range for clock nets that reach no register (the OpenROAD pull
request "grt: layer restrictions" shows this in its code), and since no
guide changed, the trunk nets that it governs were already routed within
the range. The leaf nets are routed as signals. The command had no effect and was taken
out.

Tree spacing (top-cts-11)
-------------------------

The tree stage again from the rebuild's placement, with
``CTS_BUF_DISTANCE = 40`` (a buffer every 40 um along the tree's wires)
and ``CTS_CLUSTER_DIAMETER = 30`` (leaf clusters at most 30 um across).
With a diameter given, the builder clusters by size and diameter and no
longer by the buffer's capacitance. It made larger clusters: the register
tree fell from 147 clusters to 41, and all trees together from 2,613 clock
buffers to 1,753.

Figures from the same script after global routing (flow estimates, slow
corner; the port register count is of the 958 port registers of ``clk``):

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild
     - top-cts-11
   * - setup WNS
     - +6.1 ps
     - -43.3 ps (``u_slice_nw/prd_req_ready``)
   * - setup TNS
     - 0
     - -51.1 ps
   * - hold WNS at the fast corner
     - +5.9 ps
     - +5.2 ps
   * - port registers over 45 ps from the mean
     - 9 (worst 79.6 ps, ``lane_valid[1]``)
     - 6 (worst 88.6 ps, the credit lane registers)
   * - worst register clock slew
     - 177.2 ps
     - 121.8 ps

Clock slew improved, but setup lost 49 ps on the paths into the NW slice,
and the credit block's registers were further from the mean. Not taken.
