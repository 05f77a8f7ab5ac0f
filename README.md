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

![Routed top level (top-r22), with the four slices as blocks](runs/top-r22-final.png)

**Status: neither level is signed off on the current RTL.** After the
freeze (902ac61, runs/rtl-freeze.rst) the RTL was changed to repair three
faults: a spilled flit that waited for ring room in the slice's shared
overflow path and stopped the slice, a channel that never left SPILL under a
steady producer, and an AXI4-Lite reset during a per-channel access that gave
the next transaction the old answer. `POOL_LAT_MAX` now counts from the
slice's request, and the pool read bound counted that way is not met: 16
cycles in the bench's pool run against 9, so the runs pool, regs and
reset_core fail, and coverage and mutants cannot run (signoff/pending). Both
levels are being laid out again on this RTL (runs/layout-2.rst).

The frozen design's last layouts are the slice slice-r8-eco (SIGNOFF PASS,
runs/slice-r8-eco.rst) and the top top-r22 (SIGNOFF OPEN with 26 checks
passing, runs/top-r22.rst). They rebuild with the flow at 6391f4d, whose
threshold-swap lists name cells of those netlists; the lists are kept in
eco/frozen, and the flow's own lists start empty for the new layout. Figures that rest
on the typical-only SRAM models are estimates.

Outline at freeze: die 416 x 208 um, slice 146 x 98 um, routed slice
utilization 53.8% (slice-r8), channels between slices 7.8 um.

Targets and results
-------------------

| target | specification | measured | run |
|---|---|---|---|
| stream throughput, lowest of eight directions | 1,000 flits per 1,000 cycles | 1,000 | signoff bench, `+test=workload`, slice-r8-eco sign-off |
| pool read, request to egress pipeline | at most 9 cycles | missed: 16 in the pool run, 13 in reset_core, 9 in the workload | bench at e8efe53 (`POOL_LAT_MAX` counted from the slice's request) |
| dequeue to credit message | at most 7 cycles | 3 | same |
| testbench runs | all pass | every run passes at both levels (11 runs) | sign-off of the slice at f9c4d30 and of top-r19 |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 29 of 30 (96.7%), 19 of 20 (95%); slice 27 of 30 (90%), 17 of 20 (85%) | top-r19 sign-off; slice sign-off at f9c4d30 |
| coverage | 90% of lines and branches | top 99.4% and 99.0%; slice 100% and 100% (through the top's bench) | top-r19 sign-off; slice sign-off at f9c4d30 |
| core clock, slice | 850 MHz at SS | setup +3.2 ps (feedthroughs), +12.6 ps (registers); hold +3.3 ps at FF | slice-r8-eco sign-off (runs/slice-r8-eco.rst) |
| slice utilization, routed | 54% | 53.8% | slice-r8 (146 x 98 um) |
| SLVT share | at most 32% per level | slice 6.5%, top 8.0% | `make check-vt` on slice-r8-eco and top-r22 |
| slice cells (plan) | about 21,000 | 33,641 placed | slice-r8 |
| top cells (plan) | about 17,000 | 47,326 synthesized | `make top-synth`, commit 4a6768b |
| channels between slices | at most 10 um | 7.8 um | top floorplan |
| slice static IR drop | 0.6% per rail | 0.29% (VDD), 0.26% (VSS) | slice-r8-eco sign-off |
| slice slew | 320 ps | worst 297 ps | slice-r8 sign-off |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | slice-r8-eco, rebuilt by `make signoff` at b948b8b (runs/rebuild-1.rst) |
| top global and detailed routing | no overflow, no violation | 0 overflow, 0 router markers; the routing check passes | top-r22 sign-off (runs/top-r22.rst) |
| top timing, sign-off | setup and hold met | setup -5.5 ps at SS (4 endpoints), hold +1.7 ps at FF; output setup met | top-r22 sign-off |
| top utilization | none set | 59,571 cells, 9,287 um2 | top-r22 (`make check-vt`; sign-off figures) |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; drc, slack and electrical are open, each with its row in signoff/pending | top-r22, whole sign-off with `--record` (runs/top-r22.rst) |
| top static IR drop | 1.4% per rail | 1.35% (VDD, 9.4 mV), 1.18% (VSS, 8.3 mV) | top-r22 sign-off |
| flat timing, both levels | setup and hold met | setup -75.1 ps, hold -2.2 ps (SS) and -15.9 ps (FF) | `make check-flat-timing` on top-r22 and slice-r8-eco |
| idle cell power | at most 15% of full load | 38.0% (21.53 mW idle), mostly the clock tree | `make check-idle-power` on top-r22 and slice-r8-eco |
| latency bounds on the routed netlist | 9 and 7 cycles | pool read 4 to 7, credit 3 | `make check-latency` on top-r22 and slice-r8-eco |
| scan shift through every chain | all chains shift | slice 4 chains, top 20 chains, 40,611 flops | `make check-scan-shift` on top-r22 and slice-r8-eco |
| four-state reset run | no unknown control output | passes (40 outputs, 16 clock gates) | `make check-xprop` at 9301d4d |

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
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-abstract` | slice flow stages, with the ECO's threshold swaps (flow/cbuf_slice/eco.tcl) before fill, and its views (8 threads) |
| `make top-synth`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-abstract` | top flow stages, with the routed ECO in two passes, its threshold swaps and the mending step before fill (flow/mastic_cbuf/eco_route.tcl, eco_mend.tcl), and its views (6 threads); `TOP_ECO_MEND=0` leaves out the mending step, and `TOP_ROUTED_ECO=0` runs top-r8b's threshold swaps alone (flow/mastic_cbuf/eco_swaps.tcl) |
| `make signoff` | both levels from their sources to GDS, `signoff run` at each level, then the own checks |
| `make views` | hand-off views of both levels in build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and an SDC for each mode (`LEVEL.sdc`, `LEVEL_shift.sdc`) that a plain STA session reads on its own (doc/budgets.rst, section Hand-off SDC) |
| `make top-power-sources` | the top's feed points for the `[power]` table of its sign-off configuration |
| `make model` | Murphi models of the channel protocol and the slice pipeline (about 8 minutes) |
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

- The top (top-r22) misses setup by 5.5 ps at SS on 4 endpoints, the
  paths from `crd_ready` through the NE slice's feedthrough `ft_col_o[0]`
  to three clock gates' enables and the credit register `crd_hold[0]`.
  They have no L or R cell left. The clock gates' clock arrives about
  170 ps before the register that the port budget counts from, and a buffer
  after the slice's output only adds delay: the slice's model gives that
  pin 28.3 fF, its wire across the slice (runs/top-r19.rst). It is
  top-r8b's routes repaired by the routed ECO (runs/top-r15.rst, and
  doc/floorplan_top.rst, section Routed ECO):
  - a first pass, as in top-r10 (runs/top-r10.rst);
  - a second pass on an extraction of the first pass's routes, which
    changes clock cells by threshold swaps only;
  - threshold swaps chosen from the sign-off's timing of the second pass;
  - the mending step (flow/mastic_cbuf/eco_mend.tcl, on by default since
    top-r19): hold buffers at the D pins of registers fed straight from
    slice outputs, a buffer halfway along a slice output net over the slew
    limit or named by the router report, a move of two leaf clock buffers
    to the centre of their sinks, resizing for setup, and the drivers of
    slice inputs over the slew limit moved to SL.

  The mending step's runs (top-r16 to top-r22, runs/top-r16.rst to
  runs/top-r22.rst) took hold, the clock pin slew and the router markers to
  passing. Buffers on the slice output of the `crd_ready` paths made setup
  worse (top-r17, top-r18), and buffers for the slice inputs (top-r21) left
  fewer pins over the slew limit but worse ones, on routes that detoured
  around the pool banks; both are out of the default flow.
- 105 slice input pins are over the slew limit in top-r22 (see the status
  above): the top was placed against slice models without a slew limit.
  The fix is the top rebuilt against the models with the limit (top-r20),
  whose setup at global routing must first be brought from -50.9 ps to
  about zero: the logic on the `crd_ready` paths was placed further apart
  there (runs/top-r20.rst).
- The routed ECO touches clock nets only by threshold swaps. In top-r14 a
  root buffer at each clock port and larger clock buffers had their nets
  routed again without the tree's non-default rule. The port's net grew from
  30 to 53 fF, and hold missed by 154 ps on 3,157 endpoints
  (runs/top-r14.rst).
- Detailed routing of top-r7, top-r8 and its rebuild stopped at two M2
  spacing markers at a pool bank's pin edge. The flow blocks that M3 track
  before detailed routing, and top-r8b passes the sign-off's routing check
  (runs/top-r8b.rst). The routed ECO's second pass left two more at the
  same bank's east edge (top-r15); since top-r18 the mending step's new
  routes clear them (0 markers in top-r22).
- The drc check at the top reports 448 M4.W.3 markers, all of them the
  slices' M4 via pads on the supply bars of the register files inside the
  slices. These macros are black boxes with no layout. The slice's own drc
  draws their LEF bars and passes, but the top's does not draw the macros
  nested in a hardened slice, although they are listed under `[[macro]]` at
  both levels. The row in signoff/pending is marked as a limitation of the
  sign-off command, and `make check-nested-drc` stands in for it. It runs the
  flow deck's M4 rules (M4.W.1 to M4.W.3, M4.W.5, M4.S.1, M4.S.2) on a copy of
  the top GDS with the bars drawn, clipped to the macro's M4 blockage. It
  gives 0 markers on top-r8, top-r15, top-r19 and top-r22, and 20,416 M4.W.3 markers on
  top-r8's GDS as it is, which is its bad input. M4.S.3 to M4.S.5 are left out of it, since the
  routed top breaks them in thousands of places with or without the bars and
  the sign-off counts them as rules that stock blocks break too.
- Top IR drop passes at 1.35% and 1.18% (top-r15 to top-r22). The slice's views give
  the supply straps in 2 um pieces of the same metal
  (flow/common/supply_pieces.tcl), because the sign-off draws each slice's
  current at the middle of each pin rectangle, and one more M6 pair crosses
  the free list's register file. The pieces change only how the view
  describes the straps. The drop along a strap between crossings is left
  out of the figure (under 1 mV by a hand estimate), and VDD's margin is
  thin.
- Idle power is 38.0% of full load against 15% (top-r15 to top-r22). doc/idle_power.rst
  breaks it down and plans the fix: the reset in every register enable, a
  gate at each slice's clock root and gates for the column's units. The
  prototype is kept as a patch on the frozen design (eco/idle_power.patch),
  which `make eco-idle-copy` applies to a copy of the checkout. Both benches
  pass on it, but the top's mutants reach 24 of 30 against the 85% bar, and
  it has not been taken through layout. An earlier version of it gave an
  estimate of 2.85% on the slice after its tree and the placed top.
- Flat timing (top-r22, slice-r8-eco) misses setup by 75.1 ps (mem_bvalid
  into the spill engine through the NW feedthrough) and hold by 15.9 ps at
  FF (NE slice into overflow queue 1); top-r15 gave 73.3 and 24.4 ps. The hold miss lies inside the slice's
  view, so the top's sign-off does not see it.
- The bus plan check fails on the slice's feedthroughs: 322 of 464 have
  less than 95% of their length on M6. The east slices' overflow queues
  now stand between the banks in the plan, where placement puts them on
  every run (doc/bus_plan.rst).
- The bench does not reach the read queue's link step (the `link_step`
  branch of cbuf_read_queue.sv, lines 121, 122, 149 and 150). We argue that
  no traffic can reach it: after a channel's first read through a hop,
  egress issues at most four more reads before its response returns, and the
  two-step hop is always the fourth of them, so its link was written at most
  two pops earlier and is still remembered. This is reasoning and a probe in
  simulation, not a proof, and the lines are not excluded from coverage.
  The run `+test=links` brings every pool segment through both remembered
  links of every station and catches the mutant of the one-hot decode that
  had survived (`signoff run --only mutants` on the commit that adds the
  run: 27 of 30 and 17 of 20 at the top).
- The early top run in CI has no slice Liberty, so it does not judge the
  102 outputs that the RTL holds constant. They pass through tied slice
  feedthroughs in the synthesized netlist, and an early run made with the
  slice's views at hand reports them as untimed endpoints. The top's
  placement ties each at its port (constant_outputs.tcl).
- Port skew at the top passes (top-r15 to top-r22). top-r8b had 9 port registers over
  the 58.8 ps limit, up to 103.2 ps: `lane_valid[1]`, whose leaf net was
  routed over 208 um around the east pool bank, and 8 credit data registers
  78 um from their clock gate. The first ECO pass moved the far register to
  a nearer leaf and the credit gate to ICGx2 SL (64.5 ps in top-r10). The
  second pass moved the leaf buffer that clocks that gate to SL. Two clock
  pins of the spill read data tree were then over 60 ps of slew at TT
  (73.8 ps in top-r15). Their drivers are SL, and a larger driver would
  route the clock net again (top-r14). The mending step moves the two leaf
  buffers to the centre of their sinks, and the clocks check passes
  (top-r16, top-r19, top-r22).
- The clock port drives its 30 fF net through the SDC's BUFx2 driving cell.
  The sign-off credits none of that pin's early and late spread as common
  path (51 ps on top-r10's worst setup path). A root buffer put at the port
  by the routed ECO broke hold, since its net was routed again
  (top-r14). One put there ahead of the clock tree has not been tried.
- The cell counts exceed the plan's estimates: 33,641 placed per slice at the
  lowest allowed channel count, and about 47,000 synthesized at the top.
