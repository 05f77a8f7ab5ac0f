top-r21: buffers for the slice inputs in the mending step
=========================================================

top-r21 is the mending step of top-r19 with two more rules, now options
that are off by default (``TOP_ECO_MEND_INPUTS`` and
``TOP_ECO_MEND_REROUTED``, flow/mastic_cbuf/eco_mend.tcl):

* a net that a top cell drives, with a slice input over the slew limit on
  the extracted routes, gets a BUFx4f for each slice whose pin is over,
  halfway from the driver to that slice's pins, moved back towards the
  driver in 5 um steps while the point lies in a macro or slice;
* a slice output net that the second pass's router report names beside a
  macro (``in_data[129]``) gets the slew buffer halfway to its far load,
  since its new route in top-r18 and top-r19 left its loads over the limit.

It ran on the slices' models with the slew limits, as ``make top-final
TOP_ECO_FIRST_PASS=3 TOP_ECO_MEND=1`` (6 threads) on top-r15's routed
database after both passes, with both rules on (the code that 4a6db46 puts
behind the two options). A first start, with a buffer for every slice on such
a net (201 buffers), was stopped before detailed routing for the rule above
and the second one.

The step added 142 slice input buffers on 53 nets, the buffers on
``in_data[152]`` (slew) and ``in_data[129]`` (rerouted), the 4 hold buffers,
the 2 leaf clock moves and the 5 resizes of top-r19, and routed 217 nets
again. No cell moved beside the markers: ``in_data[129]``'s loads had gone
to its new buffer. Detailed routing went 4,647, 242, 131, 14, 6, 6 and 0
markers (stage 39.5 minutes, 28.8 GB peak).

``signoff run signoff/mastic_cbuf.toml --only
slack,electrical,parasitics,routing,clocks -j 6 --out
build/signoff/n-partial`` (signoff 1.6d):

* Routing passes: 0 markers.
* Hold passes, +1.8 ps at FF. Setup -6.2 ps at SS on 5 endpoints (19.5 ps
  in all), the same paths from ``crd_ready`` as in top-r19.
* Slew: 63 pins over 320 ps at SS (37 at TT, 32 at FF), against 145 in
  top-r19: 43 slice inputs, 34 of them on the NE slice, 11 inputs of the
  new buffers, and 9 other pins. The worst is the NE slice's
  ``cfg_wdata[7]`` at 1,052 ps, which was 389 ps before: its buffer stands
  at (213.4, 92.6) um, between the driver at (176.4, 45.9) and the slice,
  and the new route from it runs south to y 47 um and north to y 188 um on
  M2 to M5 before it reaches the slice's pin. ``in_data[129]``'s loads are
  no longer over the limit.
* Clocks: one register clock pin over 60 ps at TT,
  ``u_pool_alloc.rsp_ok$_DFFE_PP_/CLK`` at 66.4 ps; it passed in top-r19.

Decision: not taken; top-r19 stays the top and both rules are off. A
buffer halfway along a straight line does not follow the route that the
net then gets around the pool banks. Threshold swaps of the 53 drivers to
SL, tried on top-r19's sign-off view (an STA session, not a run), bring
the slice input pins over the limit from 145 to 103 (worst 719 ps). The
repair at placement in the rebuilt top (top-r20) is the fix that covers all
of them.
