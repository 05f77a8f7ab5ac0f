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

![Routed top level (top-r8b with its ECO), with the four slices as blocks](runs/top-r8b-final.png)

**Status: the slice is signed off, the top is not.** RTL freeze is declared
at commit 902ac61, with the outline below (runs/rtl-freeze.rst). The slice
on the frozen RTL (slice-r8, with the threshold-swap ECO of slice-r8-eco)
passes the whole sign-off (SIGNOFF PASS, runs/slice-r8-eco.rst), rerun on
its views with the supply pieces, and again at f9c4d30 with the current
bench. The top on the frozen RTL is top-r8b: top-r8 rebuilt from a clean
checkout (runs/rebuild-1.rst) and routed again with the M3 blockage at the
pool banks' pin edges (runs/top-r8b.rst), with the same threshold-swap ECO.
Its whole sign-off at 92b7601 is SIGNOFF OPEN with 25 checks passing.
Routing, IR drop, LVS and the function checks pass. It misses setup by
30.0 ps and hold by 13.9 ps, 7 pins are over the slew limit, and port skew
and one clock net's slew are over. Every miss is in signoff/pending. The
drc check's M4.W.3 markers come from a limitation of the sign-off command
(see below). A routed ECO that resizes and buffers is in the flow behind
`TOP_ROUTED_ECO=1`. With the untouched cells locked for legalisation
(top-r10) it routes with no marker and takes setup to -24.4 ps, hold to
-8.9 ps and port skew to 64.5 ps, but one of its hold buffers leaves a new
slew and capacitance miss, so it is not the default (runs/top-r10.rst). Its
later runs, with more repairs, stopped in detailed routing on pins left
without access points (runs/top-r12.rst). Copies of far clock gates and
moves of far flops to nearer leaves, tried at the clock tree stage, mended
the credit data registers' skew but cost 43 ps of setup at global routing,
and are not in the flow (runs/top-cts-10.rst); a clock layer range and a
tighter tree did not help either (runs/top-cts-11.rst).
Figures that rest on the typical-only SRAM models are estimates.

Outline at freeze: die 416 x 208 um, slice 146 x 98 um, routed slice
utilization 53.8% (slice-r8), channels between slices 7.8 um.

Targets and results
-------------------

| target | specification | measured | run |
|---|---|---|---|
| stream throughput, lowest of eight directions | 1,000 flits per 1,000 cycles | 1,000 | signoff bench, `+test=workload`, slice-r8-eco sign-off |
| pool read, request to egress pipeline | at most 9 cycles | 7 in the workload | same |
| dequeue to credit message | at most 7 cycles | 3 | same |
| testbench runs | all pass | every run passes at both levels (11 runs) | sign-off of the slice at f9c4d30 and of top-r8b at 92b7601 |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 29 of 30 (96.7%), 19 of 20 (95%); slice 27 of 30 (90%), 17 of 20 (85%) | top-r8b sign-off at 92b7601; slice sign-off at f9c4d30 |
| coverage | 90% of lines and branches | top 99.4% and 99.0%; slice 100% and 100% (through the top's bench) | top-r8b sign-off at 92b7601; slice sign-off at f9c4d30 |
| core clock, slice | 850 MHz at SS | setup +3.2 ps (feedthroughs), +12.6 ps (registers); hold +3.3 ps at FF | slice-r8-eco sign-off (runs/slice-r8-eco.rst) |
| slice utilization, routed | 54% | 53.8% | slice-r8 (146 x 98 um) |
| SLVT share | at most 32% per level | slice 6.5%, top 7.9% | `make check-vt` on slice-r8-eco and top-r8b with its ECO |
| slice cells (plan) | about 21,000 | 33,641 placed | slice-r8 |
| top cells (plan) | about 17,000 | 47,326 synthesized | `make top-synth`, commit 4a6768b |
| channels between slices | at most 10 um | 7.8 um | top floorplan |
| slice static IR drop | 0.6% per rail | 0.29% (VDD), 0.26% (VSS) | slice-r8-eco sign-off |
| slice slew | 320 ps | worst 297 ps | slice-r8 sign-off |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | slice-r8-eco, rebuilt by `make signoff` at b948b8b (runs/rebuild-1.rst) |
| top global and detailed routing | no overflow, no violation | 0 overflow, 0 router violations; the sign-off's routing check passes | top-r8b sign-off at 92b7601 (runs/top-r8b.rst) |
| top timing, sign-off | setup and hold met | setup -30.0 ps at SS (5 endpoints), hold -13.9 ps at FF (88); output setup met | top-r8b sign-off at 92b7601, after its ECO |
| top utilization | none set | 59,294 cells | top-r8b, after its ECO |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; drc, slack, clocks and electrical are open, each with its row in signoff/pending | top-r8b with its ECO, whole sign-off at 92b7601 |
| top static IR drop | 1.4% per rail | 1.34% (VDD, 9.4 mV), 1.17% (VSS, 8.2 mV) | top-r8b sign-off at 92b7601 |
| flat timing, both levels | setup and hold met | setup -72.8 ps, hold -12.9 ps (SS) and -28.4 ps (FF) | `make check-flat-timing` on top-r8b and slice-r8-eco |
| idle cell power | at most 15% of full load | 38.0% (21.54 mW idle), mostly the clock tree | `make check-idle-power` on top-r8b and slice-r8-eco |
| latency bounds on the routed netlist | 9 and 7 cycles | pool read 4 to 7, credit 3 | `make check-latency` on top-r8b and slice-r8-eco |
| scan shift through every chain | all chains shift | slice 4 chains, top 20 chains, 40,611 flops | `make check-scan-shift` on top-r8b and slice-r8-eco |
| four-state reset run | no unknown control output | passes (40 outputs, 16 clock gates) | `make check-xprop` at 9301d4d |

Using it
--------

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs `rumur` (Debian package).

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/mastic_cbuf.toml --only
lock,design,bench,mutants,coverage`, the slice flow through global placement,
the floorplan check, `signoff run --early` on both levels and the reference
model's tests.

Other targets:

| target | what |
|---|---|
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-abstract` | slice flow stages, with the ECO's threshold swaps (flow/cbuf_slice/eco.tcl) before fill, and its views (8 threads) |
| `make top-synth`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-abstract` | top flow stages, with the ECO's threshold swaps (flow/mastic_cbuf/eco_swaps.tcl, written by scripts/eco/vt_swaps.tcl) before fill, and its views (6 threads); `TOP_ROUTED_ECO=1` runs the routed ECO (flow/mastic_cbuf/eco_route.tcl) in place of the swaps |
| `make signoff` | both levels from their sources to GDS, `signoff run` at each level, then the own checks |
| `make views` | hand-off views of both levels in build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make top-power-sources` | the top's feed points for the `[power]` table of its sign-off configuration |
| `make model` | Murphi models of the channel protocol and the slice pipeline (about 8 minutes) |
| `make model-test` | reference model cases |
| `make check-xprop` | four-state reset simulation in Icarus |
| `make check-scan-shift`, `check-latency` | scan shift through every chain, and both latency bounds, on the netlists |
| `make check-flat-timing`, `check-idle-power` | flat timing of both levels with extracted parasitics, idle against full-load cell power |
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

- The top misses setup by 30.0 ps at SS and hold by 13.9 ps at FF after
  its threshold ECO (top-r8b), and 7 pins are over the slew limit. The
  hold paths already consist of R cells and hold buffers, and threshold
  swaps, which keep every wire, are used up. Two tries at the clock tree did
  not help (runs/top-cts-9.rst). The routed ECO behind `TOP_ROUTED_ECO=1`
  (runs/top-r9.rst) sizes and buffers with the sign-off's extraction and
  routes the changed nets again. On top-r9 it mended the 7 slew pins and
  brought hold to -7.8 ps, but the rerouted nets came out longer than its
  estimates: 14 other pins went over the slew limit, one over capacitance,
  setup stayed at -32.0 ps, and detailed routing ended at 214 markers after
  a restart on a pin without access (DRT-1231). With the cells that the
  repairs leave alone locked for legalisation (top-r10, runs/top-r10.rst)
  it touched 368 nets and routed to 0 markers in 34 minutes, and sign-off's
  timing checks gave setup -24.4 ps, hold -8.9 ps at FF, port skew 64.5 ps,
  3 clock pins at 73.6 ps, and 4 slew pins and 1 capacitance pin, all on one
  new hold buffer of a barred cell driving 36 um across a pool bank. The ECO
  now bars those cells, mends slew after hold, sizes up the drivers of slow
  clock pins and can run a second pass on an extraction of its own routes
  (`TOP_ECO_PASSES=2`). With hold repaired to 10 ps (top-r12) and 7 ps
  (top-r13) it touched 2,951 and 1,276 nets, and detailed routing stopped
  again and again on pins of locked cells with no access point (DRT-1231),
  with a free site beside each new cell too. top-r12 was stopped in its
  third start, and top-r13 held at 634 markers after two restarts
  (runs/top-r12.rst). It is left out of the default flow.
- Detailed routing of top-r7, top-r8 and its rebuild stopped at two M2
  spacing markers at a pool bank's pin edge. The flow blocks that M3 track
  before detailed routing, and top-r8b passes the sign-off's routing check
  (runs/top-r8b.rst).
- The drc check at the top reports 448 M4.W.3 markers, all of them the
  slices' M4 via pads on the supply bars of the register files inside the
  slices. These macros are black boxes with no layout. The slice's own drc
  draws their LEF bars and passes, but the top's does not draw the macros
  nested in a hardened slice, although they are listed under `[[macro]]` at
  both levels. The row in signoff/pending is marked as a limitation of the
  sign-off command, and `make check-nested-drc` stands in for it. It runs the
  flow deck's M4 rules (M4.W.1 to M4.W.3, M4.W.5, M4.S.1, M4.S.2) on a copy of
  the top GDS with the bars drawn, clipped to the macro's M4 blockage. It
  gives 0 markers on top-r8, and 20,416 M4.W.3 markers on top-r8's GDS as it is,
  which is its bad input. M4.S.3 to M4.S.5 are left out of it, since the
  routed top breaks them in thousands of places with or without the bars and
  the sign-off counts them as rules that stock blocks break too.
- Top IR drop passes at 1.34% and 1.17% (top-r8b). The slice's views give
  the supply straps in 2 um pieces of the same metal
  (flow/common/supply_pieces.tcl), because the sign-off draws each slice's
  current at the middle of each pin rectangle, and one more M6 pair crosses
  the free list's register file. The pieces change only how the view
  describes the straps. The drop along a strap between crossings is left
  out of the figure (under 1 mV by a hand estimate), and VDD's margin is
  thin.
- Idle power is 38.0% of full load against 15% (top-r8b). doc/idle_power.rst
  breaks it down and plans the fix: the reset in every register enable, a
  gate at each slice's clock root and gates for the column's units. The
  prototype is kept as a patch on the frozen design (eco/idle_power.patch),
  which `make eco-idle-copy` applies to a copy of the checkout. Both benches
  pass on it, but the top's mutants reach 24 of 30 against the 85% bar, and
  it has not been taken through layout. An earlier version of it gave an
  estimate of 2.85% on the slice after its tree and the placed top.
- Flat timing (top-r8b, slice-r8-eco) misses setup by 72.8 ps (mem_bvalid
  into the spill engine through the NW feedthrough) and hold by 28.4 ps at
  FF (NE slice into overflow queue 1). The hold miss lies inside the slice's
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
- Port skew at the top is 103.2 ps against 58.8 at 9 port registers, and 5
  clock pins are over 60 ps slew at TT, up to 210 ps (top-r8b). The worst
  register shares one leaf net of the register tree with another 56 um away,
  routed over 208 um around the east pool bank. The other 8 are the north
  credit data registers, 78 um from their clock gate. The routed ECO moved
  the far register to a nearer leaf, which cleared it, and moved the credit
  data gate to SL and then ICGx2, which left those registers 64.5 ps late
  (top-r10). The other three slow clock pins (up to 73.6 ps) hang on branch
  buffers. The clock port drives its 30 fF net through the SDC's BUFx2
  driving cell, and the sign-off credits none of that pin's early and late
  spread (51 ps on the worst setup path of top-r10) as common path. A root
  buffer at the port ahead of the tree was not tried; a strong driving cell
  alone, tried in a timing session, made setup worse, since the tree is
  balanced around the slow port.
- The cell counts exceed the plan's estimates: 33,641 placed per slice at the
  lowest allowed channel count, and about 47,000 synthesized at the top.
