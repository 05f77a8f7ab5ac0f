Bench: error responses on the AXI4-Lite side in a passing run
=============================================================

The runs that checked SLVERR on the write response channel were ``regs``
(unmapped and unaligned addresses) and ``reset_core`` (a write pending at
``rst_n``). Both fail on the pool read bound, so a fault that answers every
write with OKAY changed no run's verdict. The fault tried was the top's SW
feedthrough input for ``BRESP`` left undriven (its assignment in
``mastic_cbuf`` replaced by an empty statement), applied to a copy of the
checkout outside the repository.

The ``reset_lite`` run now writes and reads the unmapped address 0x0018 after
its three resets and expects SLVERR on B and on R, read data 0 and no
register changed (ddb5d86). Runs of ``signoff run signoff/mastic_cbuf.toml
--only bench`` at ddb5d86:

.. list-table::
   :header-rows: 1

   * - RTL
     - bench verdict
     - ``reset_lite``
   * - as committed
     - OPEN, 12 of 15 items pass (pool, regs and reset_core open on the pool
       read bound, as before)
     - BENCH PASS
   * - with the fault
     - FAIL, 11 of 15 items pass
     - ``ERROR cycle 1862: write to unmapped or unaligned 0018 answered 0,
       expected SLVERR``

``signoff run signoff/cbuf_slice.toml --only bench`` at ddb5d86 gives OPEN,
10 of 13 items, the same three runs open. The new accesses were not run on
netlists: gatesim stays open on the pool read bound at both levels, and the
mutants check cannot run while three runs fail.
