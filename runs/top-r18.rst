top-r18: the mending step with the setup buffer beside the pin
===============================================================

top-r18 is the mending step as in top-r17 (runs/top-r17.rst), with the
code at b5c33e9: the slice-pin buffer for a slew miss halfway to the far
load, the one for a setup path beside the slice's pin, and no routing
blockage (``TOP_ECO_MEND_BLOCKAGE`` unset). It ran as ``make top-final
TOP_ECO_FIRST_PASS=3 TOP_ECO_MEND=1`` (6 threads) on top-r15's routed
database after both passes.

The step chose the same edits as top-r17 (buffers on ``in_data[152]``, slew,
and ``ne_col_out[0]``, setup; 4 hold buffers; 2 leaf clock moves; 5 resizes;
``hold20441`` moved 1 um) and routed 24 nets again. Detailed routing went
522, 158, 86, 18, 17, 15, 15, 3, 3, 3, 3, then 0 markers at its eleventh
iteration (45 minutes, 29.5 GB peak). The two M2 markers at pool bank 1's
edge are gone without the blockage.

``signoff run signoff/mastic_cbuf.toml --only
slack,electrical,parasitics,routing,clocks -j 5 --out
build/signoff/k18-partial``:

* Routing passes: 0 markers. The check fails only because the pending row
  for routing is then unused.
* Clocks pass (16 of 17 items; the 17th fails only because the pending
  row for clocks is then unused), as in top-r16.
* Hold passes (+2.1 ps).
* Setup misses by 33.8 ps at SS on 53 endpoints, from ``crd_ready`` to the
  clock gates' enables. The buffer stands 2 um from ``ft_col_o[0]`` on the
  NE slice's west edge, with 2.5 um of wire to it (6_final.def), yet the
  sign-off reads 29.7 fF on the slice's output (87.5 ps), and the buffer
  adds 33 ps. Where that load comes from was not looked into.
* Slew: ``in_data[152]`` passes. Three pins miss at SS, worst
  ``entry[129]/D`` at 425 ps and ``entry[404]/D`` at 352 ps, the loads of
  ``in_data[129]`` and of ``hold20441``, the net whose route changed.

Decision: not taken. The step's timing no longer asks for a buffer on a
setup path (flow/mastic_cbuf/eco_mend_timing.tcl); that version has not
run. The slew on ``in_data[129]`` after its new route is the next thing to
mend.
