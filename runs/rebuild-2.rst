Rebuild on a new machine
========================

The build folder was empty at the start of this session, so both levels
were rebuilt from the committed files at 9e6119c: ``make slice-abstract``
(8 threads, 60 minutes), the slice's sign-off, then the top with the
default flow (6 threads) and its sign-off (``signoff run
signoff/mastic_cbuf.toml -j 8``).

.. list-table::
   :header-rows: 1

   * - top stage
     - time
     - figures
   * - synthesis, floorplan, placement
     - 13 min
     -
   * - clock tree
     - 6 min
     - flow setup -1.0 ps after the tree (placement parasitics)
   * - global routing
     - 15 min
     - flow setup +6.1 ps, hold +5.6 ps
   * - detailed routing
     - 68 min, 25.8 GB
     - 0 markers
   * - fill with the threshold swaps
     - under 1 min
     - ``ECO: 261 threshold swaps, 0 nets without wires before and after``

Both sign-offs came out as recorded:

* ``cbuf_slice``: SIGNOFF PASS, 28 checks,
* ``mastic_cbuf``: SIGNOFF OPEN, 26 checks pass (levels passes against the
  slice's run of this session, and the record check finds 22 figures within
  2% of runs/signoff.csv). Open are drc (M4.W.3, 448 markers), slack (setup
  -30.0 ps at SS, hold -13.9 ps at FF on 88 endpoints), clocks (port skew
  103.2 ps, clock pin slew 210.4 ps at TT) and electrical (7 slew pins,
  worst 369 ps), each under its row in signoff/pending. Mutants: survivors
  0 and 107 only, as before.

The own checks were not run on this rebuild.
