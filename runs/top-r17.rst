top-r17: the mending step with the project's constraints
=========================================================

top-r17 is the mending step on top-r15's routed database after both ECO
passes, as in top-r16 (``make top-final TOP_ECO_FIRST_PASS=3
TOP_ECO_MEND=1``, 6 threads), with three changes from what top-r16 showed
(runs/top-r16.rst):

* The step's timing session loads the design with no constraints and reads
  the project's constraints after the extraction, with the tree built, as
  the sign-off does. Its first try stopped at once: the stage's environment
  no longer names ``SDC_FILE``, so the session now finds the constraints
  beside its own script.
* The slice-pin buffer sits halfway from the slice's pin to its farthest
  load.
* Each of the second pass's markers at a macro's edge gets a routing
  blockage on its layer, 0.15 um wide along the edge and 5 um either side.

The step chose:

* slice-pin buffers on ``in_data[152]`` (slew) and on the NE slice's
  ``ne_col_out[0]`` (``ft_col_o[0]``, setup); the SW output that top-r16
  buffered was no longer within the margin;
* the same 4 hold buffers and 2 leaf clock moves as top-r16;
* 5 resizes;
* two M2 blockages along pool bank 1's east edge (249.246 to 249.396 um,
  y 123.5 to 141.4 um) for ``in_data[129]``.

It routed 24 nets again. Detailed routing went 571, 188, 116, 28, 24, 24,
then 4, then 1 marker from its tenth iteration, and ended at its 24th with
1 (56 minutes, 30.8 GB peak): M4 spacing between pool bank 1 and net
``_30154_`` at (249.25, 133.45) um, the same edge.

``signoff run signoff/mastic_cbuf.toml --only slack,electrical,parasitics
-j 3 --out build/signoff/k-partial``:

* Hold passes (+2.0 ps at FF).
* Setup misses by 30.7 ps at SS on 45 endpoints, from ``crd_ready`` to the
  clock gates' enables. The buffer halfway along ``ne_col_out[0]`` left
  32 of the 37 fF on the slice's output (89.5 ps), and added 34 ps of its
  own.
* Slew: ``in_data[152]`` passes with its buffer halfway. Two other pins
  miss: ``entry[129]/D`` at 428 ps, the far load of ``in_data[129]``, which
  the blockage sent on a new route, and ``entry[404]/D`` at 351 ps, the
  load of ``hold20441`` on that net.

Decision: not taken. The mending step now puts the buffer halfway only for
a slew miss, and beside the pin for a setup path. The blockages are kept
behind ``TOP_ECO_MEND_BLOCKAGE=1``, off by default. top-r18 tried the buffer beside the pin (runs/top-r18.rst).
