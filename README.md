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

![Routed top level, with the four slices as blocks](runs/top-r3-final.png)

**Status: not signed off.** The slice has been routed to GDS and run through
the whole sign-off: it is OPEN, with three misses listed in signoff/pending
(IR drop, one feedthrough 1.5 ps over its budget, three pins over the slew
limit). The top has been routed to GDS with no router violation against the
routed slice's views (runs/top-r3.rst), and its sign-off result is given
below. RTL freeze has not been
declared, because the top's clock tree run calls for one more RTL change
(see Open points). Figures that rest on the typical-only SRAM models are
estimates.

Targets and results
-------------------

| target | specification | measured | run |
|---|---|---|---|
| stream throughput, lowest of eight directions | 1,000 flits per 1,000 cycles | 1,000 | signoff bench, `+test=workload`, slice-r7 sign-off |
| pool read, request to egress pipeline | at most 9 cycles | 7 in the workload | same |
| dequeue to credit message | at most 7 cycles | 3 | same |
| testbench runs | all pass | 10 of 10 | same |
| mutants caught | 85% of 30, 70% of 20 in control logic | slice 27 of 30 (90%), 17 of 20 (85%); top 27 of 30, 17 of 20 | slice-r7 sign-off; `--only mutants` on the top, commit 1f275b4 |
| coverage | 90% of lines and branches | slice 100% and 100% (tested through the top's bench) | slice-r7 sign-off |
| core clock, slice | 850 MHz at SS | setup -1.5 ps on one feedthrough against its 200 ps, all register paths met; hold +3.0 ps | slice-r7 sign-off (runs/slice-r7.rst) |
| slice utilization, routed | 54% | 53.7% | slice-r7 (146 x 98 um) |
| SLVT share | at most 32% per level | slice 7.3%, top 4.5% | `make check-vt` on slice-r7 and top-r3 |
| slice cells (plan) | about 21,000 | 33,594 placed, 27,355 synthesized | slice-r7 |
| top cells (plan) | about 17,000 | 47,326 synthesized | `make top-synth`, commit 4a6768b |
| channels between slices | at most 10 um | 7.8 um | top floorplan |
| slice static IR drop | 0.6% per rail | 2.85% (VDD), 2.75% (VSS), listed miss | slice-r7 sign-off |
| slice slew | 320 ps | 3 pins at up to 339 ps, listed miss | slice-r7 sign-off |
| top global and detailed routing | no overflow, no violation | 0 and 0 | top-r3 (runs/top-grt-9.rst, runs/top-r3.rst) |
| top timing, flow's extraction | setup and hold met | setup -58.0 ps (TNS -482 ps) at the pool banks' address inputs and one clock gate enable; hold -10.5 ps at the fast corner | top-r3 |
| top utilization | none set | 84.3% of the core outside the slices | top-r3 |
| top sign-off | SIGNOFF PASS | FAIL: lock, placement, design, grid, bench, coverage, macros, routing, lvs, mutants, drc, goals, size, structure, equiv, parasitics, corners, gatesim and power pass; ir, slack, electrical, rtl, crossings, clocks and constrained fail, and sdc and exceptions pass; all misses listed in signoff/pending | `signoff run signoff/mastic_cbuf.toml` on top-r3, completed with `--only` for the checks that the first run could not start |
| top static IR drop | 1.4% per rail | 13.3%, at the slices | same |
| flat timing, both levels | setup and hold met | setup -58.0 ps, hold -50.3 ps (SS) and -46.0 ps (FF) | `make check-flat-timing` on top-r3 and slice-r7 |
| idle cell power | at most 15% of full load | 38.7% (21.63 mW idle, 55.88 mW steady), mostly the clock tree | `make check-idle-power` on top-r3 and slice-r7 |
| latency bounds on the routed netlist | 9 and 7 cycles | pool read 4 to 7, credit 3 | `make check-latency` on top-r3 and slice-r7 |
| scan shift through every chain | all chains shift | slice 4 chains, top 20 chains, 40,148 flops | `make check-scan-shift` on the routed netlists |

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
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-abstract` | slice flow stages and its views (8 threads) |
| `make top-synth`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-abstract` | top flow stages and its views (6 threads) |
| `make signoff` | both levels from their sources to GDS, `signoff run` at each level, then the own checks |
| `make views` | hand-off views of both levels in build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make top-power-sources` | the top's feed points for the `[power]` table of its sign-off configuration |
| `make model` | Murphi models of the channel protocol and the slice pipeline (about 8 minutes) |
| `make model-test` | reference model cases |
| `make check-xprop` | four-state reset simulation in Icarus |
| `make check-scan-shift`, `check-latency` | scan shift through every chain, and both latency bounds, on the netlists |
| `make check-flat-timing`, `check-idle-power` | flat timing of both levels with extracted parasitics, idle against full-load cell power |
| `make check-vt`, `check-outline`, `check-bus-plan`, `check-floorplan` | SLVT share, utilization and channels, bus plan, floorplan |
| `make check-selftest` and the `-selftest`/`-bad` targets | each own check on a bad input, expected to fail |

Documents
---------

- doc/plan.rst: the design plan (structure, modes, partition interface, latencies)
- doc/interface.rst: ports, registers and behaviour at the ports
- doc/design_review.rst: review findings and their fixes
- doc/models.rst: the protocol models and their counterexamples
- doc/verification.rst: the testbench runs
- doc/floorplan.rst, doc/floorplan_top.rst, doc/budgets.rst, doc/bus_plan.rst: physical plan
- runs/: the run table and the records of runs that decided something

Open points
-----------

- RTL freeze waits on one change. The write skid buffer's output register is
  loaded under `mem_wready`, which reaches the top through NW's feedthrough,
  and synthesis gates that register with this enable. A gate is clocked
  about 300 ps ahead of its registers, so the enable misses setup by 47 ps
  after global routing (top-r3). The fix is a two-entry buffer whose entries
  load only on the input handshake, with `mem_wready` moving the read pointer
  alone.
- Top IR drop is 13.3% at the slices against 1.4%: the slices take their
  supply only where the top's M7 straps cross their M6 pins. Together with
  the slice's own drop this calls for a new slice grid and a denser joint.
- Flat hold across the levels is -50 ps where the top's view-based timing
  shows -13 ps; the paths have not been read yet.
- The rtl check finds 512 registers of the spill engine's write buffer whose
  next state differs from the RTL, and the four-state reset simulation no
  longer compiles in Icarus. Both are open.
- Slice IR drop is 2.85% against its 0.6% share. The M6 straps are 0.16 um,
  kept narrow for the 928 feedthrough tracks, and the M5 straps over the bank
  are 0.12 um. A denser grid over the bank changes the slice's pin shapes and
  so the top's floorplan.
- Slice: one feedthrough 1.5 ps over its 200 ps, and three scan links up to
  19 ps over the slew limit, after routing. Both are small enough for an ECO
  on the routed slice, which has not been written.
- The cell counts exceed the plan's estimates: 33,594 placed per slice at the
  lowest allowed channel count, and 47,326 synthesized at the top.
- The reference model still describes 32 channels per slice.
