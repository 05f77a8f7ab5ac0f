top-r12: routed ECO in two passes (stopped)
===========================================

top-r12 took top-r10's ECO (runs/top-r10.rst) and changed it where top-r10's
sign-off showed the cause of a miss:

* the flow's barred cells (``DONT_USE_CELLS``) are barred in the ECO too,
  since the fill stage does not load them (top-r10's HB4xp67 hold buffer);
* slew is mended after the setup and hold repairs, not before;
* hold is repaired to 10 ps instead of 4, because the sign-off's fast corner
  found a slice output 6.5 ps worse than the ECO's own timing;
* the driver of a register clock pin over 62 ps of slew in the ECO's timing
  (slow corner) is sized up one step, to SL. In top-r10, 73.6 ps at TT in the
  sign-off was 80.2 ps in this timing. Four drivers were sized up, among
  them the branch buffer above ``u_spill.u_read_data.entries[553]``;
* the buffer below the credit data gate goes to BUFx12f SL even when the
  threshold swaps had made it SL already (top-r10 skipped it);
* ``TOP_ECO_PASSES=2`` extracts the rerouted database in a session of its
  own and repairs a second time.

It ran from the rebuild's detailed routes (6 threads) and was stopped in its
first pass. Three earlier starts, while these changes were being added,
were stopped or ended early (one on a Tcl error in the new clock code) and
are not counted.

What happened
-------------

The hold repair at 10 ps found 1,513 endpoints below the margin (282 at
4 ps in top-r10), raised the cell area by 0.1%, and left hold at -5.4 ps
in the ECO's own timing (TNS -7.1 ps, against -83 ps in top-r10). The ECO
touched 2,951 nets, against 368 in top-r10.

Detailed routing then stopped three times on pins with no access point
(DRT-1231), each time on cells that the ECO had locked, beside new ones::

  Number of violations = 6207, 716
  [ERROR DRT-1231] Pin u_spill.u_read_data.entries\[503\]$_DFFE_PP_/SI does not have access point
  Number of violations = 6888, 1374          (after the first restart)
  [ERROR DRT-1231] Pin u_spill.mem_awaddr\[22\]$_DFFE_PP_/SI ... (and four more pins)

After 70 minutes it was in its third start of the first pass, with the
second pass still to come, and was stopped so that a shorter run could
finish within the session.

Outcome
-------

Locking the untouched cells keeps them in place, but a new cell can still
be legalised against one and take its pin access. With few new cells
(top-r10) that did not happen; with many it happened every pass. The next
run (top-r13) keeps top-r12's changes, repairs hold to 7 ps, runs one pass,
and legalises new and resized cells with a free site on either side.

top-r13
-------

top-r12's ECO, in one pass, with hold repaired to 7 ps and every new or
resized cell legalised with a free site on either side (the committed
flow/mastic_cbuf/eco_route.tcl with ``TOP_ECO_PASSES=1``; 6 threads, from
the rebuild's detailed routes)::

  ECO: 59251 cells locked, 624 legalised with a site either side
  ECO: 1276 nets touched, 8 of them had wires
  Number of violations = 3843, 406
  [ERROR DRT-1231] Pin u_spill.u_read_data.entries\[664\]$_DFFE_PP_/D does not have access point
  [ERROR DRT-1231] Pin u_pool.u_refill_queue.entry\[322\]$_DFF_P_/D does not have access point
  Number of violations = 4182, 730            (after the first restart)
  [ERROR DRT-1231] Pin u_spill.u_read_data.entries\[664\]$_DFFE_PP_/D does not have access point
  Number of violations = 4535, 1047, 936, 682, ... 634   (after the second)

The padding did not stop the access point losses: two of the pins
(``entries[664]/D``, ``entry[322]/D``) had stopped top-r12 too. After the
second restart the router held at 634 markers for 20 passes (shorts and
end-of-line keep-outs on M2 and M3 for the most part) and was stopped at its
36th pass, 100 minutes into the stage. The ECO's timing before routing was
not read for this record.

Neither run was carried to fill or sign-off, to leave time for these records.
The default flow keeps top-r8b.
