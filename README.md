mastic-cbuf
===========

mastic-cbuf is the elastic channel buffer of one region of a streaming dataflow
accelerator. Four slices each terminate one AXI4-Stream port pair (256-bit
flits, TDEST is the channel) and hold 16 channels in an 8 KB local bank. A
channel that outgrows its local quota continues in a 16 KB overflow pool at the
top, and past its tenant's pool quota its tail spills to DRAM through an AXI4
master and is refilled in order. A credit aggregator returns one credit per
dequeued flit over a valid/ready port, and an AXI4-Lite slave on a half-rate
clock sets quotas, tenants and the DRAM rings. The target is ASAP7 at 850 MHz
in the SS corner, with the slice hardened once (`cbuf_slice`) and placed four
times in the top level (`mastic_cbuf`).

![Routed top-r36 (layout 3)](runs/top-r36.png)

**Status: neither level is signed off on the current RTL.** After the
freeze (902ac61, runs/rtl-freeze.rst) the RTL was changed to repair six
faults: a spilled flit that waited for ring room in the slice's shared
overflow path and stopped the slice, a channel that never left SPILL under a
steady producer, an AXI4-Lite reset during a per-channel access that gave
the next transaction the old answer, a spilling channel with local room that
held its port while the output was stalled, a channel that never left POOL
under a steady producer, and a flit spilled in the cycle in which its
channel's last refilled pool segment was released, which the channel's
later flits overtook. `POOL_LAT_MAX` now counts from the slice's request,
and the pool read bound counted that way is not met: 16 cycles in the
bench's pool run against 9. The runs pool, regs and reset_core therefore
fail on RTL and on netlists, and coverage and mutants, which need every run
to pass, are not measured. Each of these items has its row in
signoff/pending.

Layout 3 (runs/layout-3.rst) lays out both levels on this RTL. The slice,
slice-r12-eco, is SIGNOFF OPEN with 23 checks passing; its only open checks
are bench, coverage, mutants and gatesim, from the pool read bound. The top,
top-r36, was laid out from its floorplan with slice-r12-eco's views (`make
top-final` at 0a8b4ed, 12 threads), routed with no violation, and its sign-off
with those views and `--record` gives SIGNOFF OPEN with 22 checks passing. Setup
(+0.5 ps at SS) and hold (+4.1 ps at FF) are met, and so are the slew, clock
slew and macros checks. Still open: a static drop of 1.55% on VDD against
1.4% with the ring-pointer macro's 3 mW (ir), the drc check's M4.W.3 row,
which stays a limitation of the sign-off command, the levels check, since
the slice is open, and bench, coverage, mutants and gatesim on the pool read
bound. Each has its row in signoff/pending with its figure and cause.

Layout 2's last top, top-r34 (SIGNOFF OPEN with 19 checks passing,
runs/layout-2.rst), has slices of the RTL before the last repair. Its
threshold swaps and slice-r10-eco's name cells of those netlists, so they
are kept in eco/layout2 and run in the flow at 8505854.

The frozen design's last layouts are the slice slice-r8-eco (SIGNOFF PASS,
runs/slice-r8-eco.rst) and the top top-r22 (SIGNOFF OPEN with 26 checks
passing, runs/top-r22.rst). They rebuild with the flow at 6391f4d, whose
threshold-swap lists name cells of those netlists. The lists are kept in
eco/frozen, outside the build. slice-r9's swap list is kept in eco/layout2
and runs in the flow at aef3fad. Figures that rest on the typical-only SRAM
models are estimates.

Outline at freeze: die 416 x 208 um, slice 146 x 98 um, routed slice
utilization 53.8% (slice-r8), channels between slices 7.8 um.

Targets and results
-------------------

| target | specification | measured | run |
|---|---|---|---|
| stream throughput, lowest of eight directions | 1,000 flits per 1,000 cycles | 1,000 | bench `+test=workload`, slice-r12-eco sign-off at 004dce9 |
| throughput after a spill | one flit in and one out a cycle once every channel is within its local quota, within the interface specification's bound | 4,000 in and 4,000 out in 4,000 cycles on every port, back in LOCAL within the bound | bench `+test=spill`, same |
| pool read, request to egress pipeline | at most 9 cycles | **missed:** 16 in the pool run, 13 in regs and reset_core, 9 in the workload | same (`POOL_LAT_MAX`, counted from the slice's request) |
| dequeue to credit message | at most 7 cycles | 3 | same |
| testbench runs | all pass | 8 of 11 pass; pool, regs and reset_core fail on the pool read bound | same |
| mutants caught | 85% of 30, 70% of 20 in control logic | not measured, since three runs fail; a diagnostic copy with the bound raised to 16 caught 29 of 30 and 19 of 20 | runs/layout-2.rst |
| coverage | 90% of lines and branches | not measured, since three runs fail | slice-r12-eco sign-off |
| core clock, slice | 850 MHz at SS | setup +19.9 ps (feedthroughs), +10.5 ps (registers); hold +1.4 ps (FF) | slice-r12-eco sign-off (runs/layout-3.rst) |
| core clock, top | 850 MHz at SS | setup +0.5 ps (SS); hold +4.1 ps (FF) | top-r36 sign-off with slice-r12-eco's views (runs/layout-3.rst) |
| slice utilization, routed | 54% | **missed:** 54.11%; on slice-r10-eco (54.01%), 198 buffers and inverters one size down gave 53.98% but left 472 routing violations (slice-r11, not kept) | slice-r12-eco (146 x 98 um), `make check-outline`; runs/layout-3.rst and runs/layout-2.rst |
| SLVT share | at most 32% per level | slice 6.9%, top 6.8% | `make check-vt` on slice-r12-eco and top-r36 |
| slice cells (plan) | about 21,000 | 34,228 placed | slice-r12-eco |
| top cells (plan) | about 17,000 | 57,762 placed | top-r36 |
| channels between slices | at most 10 um | 7.8 um | top floorplan |
| slice static IR drop | 0.6% per rail | 0.29% (VDD), 0.26% (VSS) | slice-r12-eco sign-off |
| slice slew | 320 ps | worst 319.4 ps | slice-r12-eco sign-off |
| slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass; bench, coverage, mutants and gatesim are open on the pool read bound | slice-r12-eco (runs/layout-3.rst) |
| top global routing | no overflow | none, before and after the corner's reserves | top-r36 (runs/layout-3.rst) |
| top detailed routing | no violation | 0, in the eighth iteration, and 0 after each routing of the routed ECO | top-r36 (runs/layout-3.rst) |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass; ir is open on the drop below, drc on its M4.W.3 row (a limitation of the sign-off command), levels on the slice's sign-off, and bench, coverage, mutants and gatesim on the pool read bound, each with its row in signoff/pending | top-r36 with slice-r12-eco's views, with `--record` |
| top static IR drop | 1.4% per rail | **missed:** 1.55% (VDD), VSS within; with 3 mW for the ring-pointer macro | top-r36 sign-off |
| flat timing, both levels | setup and hold met | **missed:** setup -38.9 ps (SS), hold -9.5 ps (SS) and -11.6 ps (FF) | `make check-flat-timing` on top-r36 and slice-r12-eco |
| idle cell power | at most 15% of full load | **missed:** 38.15% (21.58 mW idle, 56.58 mW steady) | `make check-idle-power` on top-r36 and slice-r12-eco |
| latency bounds on the routed netlist | 9 and 7 cycles | passes in the check's own traffic: pool read 4 to 7 cycles at each slice's pins, credit 3 cycles | `make check-latency` on top-r36 and slice-r12-eco |
| scan shift through every chain | all chains shift | passes: four chains of the slice (7,102 flops); at the top, 20 chains with the slices' netlists (40,615 flops) | `make check-scan-shift` on top-r36 and slice-r12-eco |
| four-state reset run | no unknown control output | passes (40 outputs, 16 clock gates) | `make check-xprop` at a070056 |

Using it
--------

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs `rumur` (Debian package).

The test command, which CI runs through `.ci/run`:

    make -k ci

It runs `signoff run signoff/mastic_cbuf.toml --only
lock,design,bench,mutants,coverage`, the slice flow through global placement,
the floorplan check, `signoff run --early` on both levels and the reference
model's tests. With `-k` every part runs when one fails.

Other targets:

| target | what |
|---|---|
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-abstract` | slice flow stages, with the ECO's threshold swaps before fill (flow/cbuf_slice/eco_swaps.tcl, generated by scripts/eco/vt_swaps.tcl from the sign-off's timing), and its views (8 threads) |
| `make top-synth`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-abstract` | top flow stages, with the global routes routed again with more of the allocator's corner held back before detailed routing (flow/mastic_cbuf/alloc_reroute.tcl; `TOP_ALLOC_REROUTE=0` leaves it out), the routed ECO in two passes, its threshold swaps, the mending step and a last set of threshold swaps before fill (flow/mastic_cbuf/eco_route.tcl, eco_mend.tcl, eco_swaps_3.tcl), and its views (12 threads); `TOP_ECO_MEND=0` leaves out the mending step, and `TOP_ROUTED_ECO=0` runs the threshold swaps of flow/mastic_cbuf/eco_swaps.tcl alone (none for layout 3) |
| `make top-alloc-reroute` | the global routing stage's result routed again with the corner's reserves, which `make top-route` runs once after each run of that stage |
| `make signoff` | both levels from their sources to GDS, `signoff run` at each level, then the own checks |
| `make views` | hand-off views of both levels in build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and an SDC for each mode (`LEVEL.sdc`, `LEVEL_shift.sdc`) that a plain STA session reads on its own (doc/budgets.rst, section Hand-off SDC) |
| `make top-power-sources` | the top's feed points for the `[power]` table of its sign-off configuration |
| `make model` | Murphi models of the channel protocol and the slice pipeline (about 9 minutes) |
| `make model-test` | reference model cases |
| `make check-xprop` | four-state reset simulation in Icarus |
| `make check-scan-shift`, `check-latency` | scan shift through every chain, and both latency bounds, on the netlists |
| `make check-flat-timing`, `check-idle-power` | flat timing of both levels with extracted parasitics, idle against full-load cell power |
| `make check-handoff-sdc` | each hand-off SDC read alone against the constraints read as the flow reads them |
| `make check-vt`, `check-outline`, `check-bus-plan`, `check-floorplan` | SLVT share, utilization and channels, bus plan, floorplan |
| `make check-nested-drc` | the flow deck's M4 rules on the top GDS with the nested register files' supply bars drawn, in place of the sign-off's drc for those markers |
| `make check-selftest` and the `-selftest`/`-bad` targets | each own check on a bad input, expected to fail |
| `make eco-idle-copy`, `eco-idle-function` | the idle power prototype applied to a copy in build/eco/idle_power, and the top's function checks there |

Documents
---------

- doc/plan.rst: the design plan (structure, modes, partition interface, latencies)
- doc/interface.rst: ports, registers and behaviour at the ports
- doc/design_review.rst: review findings and their fixes
- doc/models.rst: the protocol models and their counterexamples
- doc/verification.rst: the testbench runs
- doc/floorplan.rst, doc/floorplan_top.rst, doc/budgets.rst, doc/bus_plan.rst: physical plan
- doc/idle_power.rst: idle power breakdown and the gating plan
- runs/: the run table and the records of runs that decided something

Open points
-----------

- **Pool read bound.** Counted from the slice's request, a pool read takes
  up to 16 cycles against 9 when slices compete for a bank. The column's
  station holds one read of each slice and takes the next only when that
  read is granted, so a slice's next read waits in the slice, and a read
  that waits in both places can reach 19 cycles (design plan, section Pool
  arbitration). Four slices streaming from two banks ask for twice what the
  banks serve, so the wait must come before the request, which needs the
  column to grant bank slots to the slices ahead of time, over new
  registered partition signals. That is not designed. The bench checks the
  bound, so three runs fail and coverage and mutants are not measured. The
  mutants of a diagnostic copy with the bound raised to 16 are in
  runs/layout-2.rst. While the three runs fail, a check that only they make
  catches no fault. SLVERR on B, which only regs and reset_core checked, is
  now also checked in reset_lite (runs/bench-lite-errors.rst). The other
  checks made only by these three runs have not been listed or moved.
- **Top flow.** Global placement packs the allocator's link table and the
  slices' link multiplexers into the corner of the column east of the free
  list, and on layout 2 detailed routing of the global routing stage's own
  routes stalled there (top-r24). The flow therefore routes that stage's
  result again with 40% of M2-M3 and 30% of M4-M5 held back in that corner
  alone (flow/mastic_cbuf/alloc_reroute.tcl), then runs the routed ECO's two
  passes and its mending step after detailed routing. On layout 3 this gave
  top-r36, with setup and hold met at its sign-off, so the threshold swaps
  after the mending step (flow/mastic_cbuf/eco_swaps_3.tcl) are empty. The
  options that spread the corner at placement instead (`TOP_ALLOC_RESERVE`,
  `TOP_ALLOC_PAD`, `TOP_ALLOC_DENSITY`) are off; they cost 68 to 273 ps at
  global routing on layout 2 (runs/layout-2.rst, section The allocator's
  corner).
- **Top IR drop.** With the 3 mW that the requirements give the
  ring-pointer macro, the top's static drop on VDD is 1.55% against 1.4%,
  at that macro (top-r36). The grid has not been changed.
- **Hand-off SDC.** `make views` writes each level's SDC with OpenSTA's
  `write_sdc` from one session with all three corners loaded, so the
  reference register of a port delay is chosen once. The sign-off picks it
  for each corner in a session of its own. On the rebuilt frozen slice the
  worst slack differed by at most 0.71 ps, but slack on port paths by up to
  33.7 ps (input setup at BC, with 296 ps to spare). On top-r36 and
  slice-r12-eco, `make check-handoff-sdc` passes at both levels in both
  modes, every figure within 0.01 ps of the constraints read as the flow
  reads them (worst setup at WC in func +0.54 ps at the top and +9.40 ps
  at the slice, either way), and its bad input fails (`make
  check-handoff-sdc-selftest`).
- **Spill rules.** The throughput bounds after a spill and after a burst
  into the pool (interface specification, section Fabric ports) assume that
  no other slice spills meanwhile. A channel returns to the bank only while
  its output and credits let egress run, so a consumer that stalls at times
  can keep it in POOL or SPILL; the bench measures the bound after a burst
  into the pool only with the output ready and one burst size. The pipeline
  model keeps the old spill rule and has no return to the bank
  (doc/models.rst).
- **AXI4-Lite reset.** While a request abandoned by `rst_axil_n` is still in
  the register block, the lite side can take a new address into the
  request fields. The register block samples those fields only when it
  starts an access, which it has done by then; no assertion checks this.
- **drc, M4.W.3.** The drc check at the top reports 448 M4.W.3 markers
  (top-r15 to top-r34, and top-r36 of layout 3), all of them the slices'
  M4 via pads on the supply bars of the register files inside the slices. These macros are black
  boxes with no layout. The slice's own drc draws their LEF bars and passes,
  but the top's does not draw the macros nested in a hardened slice,
  although they are listed under `[[macro]]` at both levels. The row in
  signoff/pending is marked as a limitation of the sign-off command, and
  `make check-nested-drc` stands in for it. It runs the flow deck's M4 rules
  (M4.W.1 to M4.W.3, M4.W.5, M4.S.1, M4.S.2) on a copy of the top GDS with
  the bars drawn, clipped to the macro's M4 blockage. It gave 0 markers on
  top-r36, and 20,416 M4.W.3 markers on top-r36's GDS as it is, which is
  its bad input (`make check-selftest`); top-r8, top-r15, top-r19, top-r22,
  top-r33 and top-r34 gave 0 with the bars drawn too. M4.S.3 to M4.S.5 are
  left out of it, since the routed top breaks them in thousands of places with or without
  the bars and the sign-off counts them as rules that stock blocks break too.
- **Idle power, flat timing and the bus plan** fail on layout 3 as on layout 2
  and the frozen design (top-r36 with slice-r12-eco: idle cells at 38.15% of full
  load against 15%; flat setup -38.9 ps at SS and hold -11.6 ps at FF,
  where the sign-off with the slice's timing views meets both; 279 of 464
  feedthroughs under 95% on M6, and the credit message register placed
  nearer the SE slice than the NE slice of the plan). doc/idle_power.rst
  plans the idle power fix; its prototype (eco/idle_power.patch, `make
  eco-idle-copy`) still applies to the current checkout but has not been
  taken through layout.
- The bench does not reach the read queue's link step (the `link_step`
  branch of cbuf_read_queue.sv). We argue that no traffic can reach it:
  after a channel's first read through a hop, egress issues at most four
  more reads before its response returns, and the two-step hop is always the
  fourth of them, so its link was written at most two pops earlier and is
  still remembered. This is reasoning and a probe in simulation, not a
  proof, and the lines are not excluded from coverage.
- The early top run in CI has no slice Liberty, so it does not judge the
  102 outputs that the RTL holds constant. They pass through tied slice
  feedthroughs in the synthesized netlist. The top's placement ties each at
  its port (constant_outputs.tcl).
- The clock port drives its 30 fF net through the SDC's BUFx2 driving cell.
  The sign-off credits none of that pin's early and late spread as common
  path (51 ps on top-r10's worst setup path). On top-r36 no pin is over
  the 320 ps slew limit, this net's included; layout 2's top-r34 had it at
  321.3 ps.
- The cell counts exceed the plan's estimates: 34,100 placed per slice at
  the lowest allowed channel count, and about 46,000 synthesized at the top.
