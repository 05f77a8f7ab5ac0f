# FLAT TIMING AND IDLE POWER
# Both read the two levels flat: the top's netlist with the slice's netlist
# linked into its four copies, and each level's own parasitics. Neither
# builds a database, so a level that is not there yet fails.
FLAT_DIR ?= $(CURDIR)/build/flat
POWER_DIR ?= $(CURDIR)/build/power
STA = sta -no_init -exit
OPENROAD_RUN = openroad -exit -no_init -threads 2
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIBS = $(KIT_DIR)/lib/NLDM
SLICE_COPIES = u_slice_nw u_slice_ne u_slice_sw u_slice_se

# DATABASES
# The final databases and netlists by default. An earlier stage can stand in
# while the levels are routed, with parasitics estimated from placement, e.g.
# make check-idle-power FLAT_SLICE_STAGE=4_cts FLAT_TOP_STAGE=3_place PARASITICS_ESTIMATE=1
# Timing uses ideal clocks while either level is before its clock tree.
FLAT_SLICE_RESULTS ?= $(SLICE_RESULTS)
FLAT_TOP_RESULTS ?= $(TOP_RESULTS)
FLAT_SLICE_STAGE ?= 6_final
FLAT_TOP_STAGE ?= 6_final
FLAT_SLICE_ODB = $(FLAT_SLICE_RESULTS)/$(FLAT_SLICE_STAGE).odb
FLAT_TOP_ODB = $(FLAT_TOP_RESULTS)/$(FLAT_TOP_STAGE).odb
PARASITICS_ESTIMATE ?= 0
FLAT_CLOCKS ?= $(if $(filter 1_% 2_% 3_%,$(FLAT_SLICE_STAGE) $(FLAT_TOP_STAGE)),ideal,propagated)
ifeq ($(FLAT_SLICE_STAGE),6_final)
  FLAT_SLICE_V = $(FLAT_SLICE_RESULTS)/6_final.v
else
  FLAT_SLICE_V = $(FLAT_DIR)/netlist/cbuf_slice.v
endif
ifeq ($(FLAT_TOP_STAGE),6_final)
  FLAT_TOP_V = $(FLAT_TOP_RESULTS)/6_final.v
else
  FLAT_TOP_V = $(FLAT_DIR)/netlist/mastic_cbuf.v
endif
FLAT_NETLISTS = $(FLAT_SLICE_V) $(FLAT_TOP_V)

# LIBERTY
# Cell libraries of every Vt for one process corner (SS, TT or FF), and the
# macros' only views.
kit_cell_libs = $(foreach vt,RVT LVT SLVT,$(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
kit_seq_libs = $(foreach vt,RVT LVT SLVT,$(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACRO_LIBS = $(foreach name,fakeram7_256x256 fakeram7_128x64 fakeregfile_128x64,$(KIT_LIBS)/$(name).lib)

# The kit's clock gates carry their falling-edge arc only under a condition
# on ENA and SE. With SE held at 1 in shift, OpenSTA then passes no rising
# edge and leaves the gated registers untimed, so the timing sessions read
# copies of the sequential libraries without that condition.
FLAT_LIBERTY = $(FLAT_DIR)/liberty
$(FLAT_LIBERTY)/%.lib: $(KIT_LIBS)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@) -lt $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $<)

timing_libs = $(call kit_cell_libs,$(1)) $(patsubst $(KIT_LIBS)/%,$(FLAT_LIBERTY)/%,$(call kit_seq_libs,$(1))) $(MACRO_LIBS)
SLOW_LIBS = $(call timing_libs,SS)
FAST_LIBS = $(call timing_libs,FF)
TYPICAL_LIBS = $(call kit_cell_libs,TT) $(call kit_seq_libs,TT) $(MACRO_LIBS)

# NETLISTS OF AN EARLIER STAGE
# Written as the flow's last stage writes its netlist, without physical cells.
$(FLAT_DIR)/netlist/cbuf_slice.v: $(FLAT_SLICE_ODB)
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD_RUN) scripts/gatesim/write_netlist.tcl > $@.log

$(FLAT_DIR)/netlist/mastic_cbuf.v: $(FLAT_TOP_ODB)
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD_RUN) scripts/gatesim/write_netlist.tcl > $@.log

# PARASITICS
# One extraction for each level, written once for each corner.
FLAT_SPEF = $(FLAT_DIR)/parasitics
PARASITICS = PLATFORM_DIR=$(KIT_DIR) PARASITICS_DIR=$(FLAT_SPEF) PARASITICS_CORNERS="slow fast typical" \
  PARASITICS_ESTIMATE=$(PARASITICS_ESTIMATE) PARASITICS_RC=$(CURDIR)/flow/common/set_rc.tcl

$(FLAT_SPEF)/cbuf_slice_slow.spef: $(FLAT_SLICE_ODB)
	mkdir -p $(@D)
	$(PARASITICS) PARASITICS_ODB=$< PARASITICS_LEVEL=cbuf_slice PARASITICS_LIBS="$(TYPICAL_LIBS)" \
	  $(OPENROAD_RUN) scripts/flat_timing/parasitics.tcl > $(FLAT_SPEF)/cbuf_slice.log 2>&1 || \
	  { tail -20 $(FLAT_SPEF)/cbuf_slice.log; rm -f $@; exit 1; }

$(FLAT_SPEF)/mastic_cbuf_slow.spef: $(FLAT_TOP_ODB)
	mkdir -p $(@D)
	$(PARASITICS) PARASITICS_ODB=$< PARASITICS_LEVEL=mastic_cbuf PARASITICS_LIBS="$(TYPICAL_LIBS)" \
	  $(OPENROAD_RUN) scripts/flat_timing/parasitics.tcl > $(FLAT_SPEF)/mastic_cbuf.log 2>&1 || \
	  { tail -20 $(FLAT_SPEF)/mastic_cbuf.log; rm -f $@; exit 1; }

FLAT_PARASITICS = $(FLAT_SPEF)/cbuf_slice_slow.spef $(FLAT_SPEF)/mastic_cbuf_slow.spef

# FLAT TIMING
# One session for each mode and corner, two at a time. Every session runs
# before the verdict, so that a failure in one still leaves the others'
# reports.
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_SDC_func = constraints/mastic_cbuf.sdc
FLAT_SDC_shift = constraints/mastic_cbuf_shift.sdc
FLAT_LIBS_slow = $(SLOW_LIBS)
FLAT_LIBS_fast = $(FAST_LIBS)

# flat_session: mode, corner, SDC, folder, and optionally another slice extraction
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_DIR=$(4) FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_CLOCKS=$(FLAT_CLOCKS) \
  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_TOP_SPEF=$(FLAT_SPEF)/mastic_cbuf_$(2).spef \
  FLAT_SLICE_SPEF=$(or $(5),$(FLAT_SPEF)/cbuf_slice_$(2).spef) FLAT_COPIES="$(SLICE_COPIES)" \
  $(STA) scripts/flat_timing/flat_timing.tcl > $(4)/timing.log 2>&1

.PHONY: check-flat-timing check-flat-timing-selftest check-idle-power check-idle-power-selftest
check-flat-timing: $(FLAT_NETLISTS) $(FLAT_PARASITICS) $(SLOW_LIBS) $(FAST_LIBS)
	@for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do mkdir -p $(FLAT_DIR)/$$mode/$$corner; done; \
	  case $$corner in \
	    slow) $(call flat_session,func,slow,$(FLAT_SDC_func),$(FLAT_DIR)/func/slow) & \
	          $(call flat_session,shift,slow,$(FLAT_SDC_shift),$(FLAT_DIR)/shift/slow) & wait ;; \
	    fast) $(call flat_session,func,fast,$(FLAT_SDC_func),$(FLAT_DIR)/func/fast) & \
	          $(call flat_session,shift,fast,$(FLAT_SDC_shift),$(FLAT_DIR)/shift/fast) & wait ;; \
	  esac; \
	done; \
	failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    log=$(FLAT_DIR)/$$mode/$$corner/timing.log; \
	    sed -n '/^FLAT /,$$p' $$log; \
	    if ! grep -q "^PASS flat-timing $$mode $$corner$$" $$log; then \
	      grep -m5 '^Error' $$log; \
	      echo "FAIL flat-timing $$mode $$corner (see $$log)"; failed=1; \
	    fi; \
	  done; \
	done; \
	echo "parasitics: $$(cat $(FLAT_SPEF)/cbuf_slice.source) and $$(cat $(FLAT_SPEF)/mastic_cbuf.source)"; \
	exit $$failed

# The same functional session at the slow corner must fail twice: with both
# periods cut by 30% in a copy of the SDC, and with the coupling at the
# slice's port nodes dropped from a copy of its extraction.
FLAT_SELFTEST = $(FLAT_DIR)/selftest
check-flat-timing-selftest: $(FLAT_NETLISTS) $(FLAT_PARASITICS) $(SLOW_LIBS)
	mkdir -p $(FLAT_SELFTEST)/period $(FLAT_SELFTEST)/coupling
	sed -f tests/cases/flat_period_cut.sed $(FLAT_SDC_func) > $(FLAT_SELFTEST)/period/mastic_cbuf.sdc
	! cmp -s $(FLAT_SDC_func) $(FLAT_SELFTEST)/period/mastic_cbuf.sdc
	$(call flat_session,func,slow,$(FLAT_SELFTEST)/period/mastic_cbuf.sdc,$(FLAT_SELFTEST)/period); \
	status=$$?; sed -n '/^FLAT /,$$p' $(FLAT_SELFTEST)/period/timing.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL flat-timing func slow: negative slack' $(FLAT_SELFTEST)/period/timing.log; then \
	  echo "flat timing rejects the periods cut by 30%"; \
	else \
	  echo "flat timing accepted the periods cut by 30%"; exit 1; \
	fi
	awk -f tests/cases/flat_port_coupling_lost.awk $(FLAT_SPEF)/cbuf_slice_slow.spef > $(FLAT_SELFTEST)/coupling/cbuf_slice_slow.spef
	$(call flat_session,func,slow,$(FLAT_SDC_func),$(FLAT_SELFTEST)/coupling,$(FLAT_SELFTEST)/coupling/cbuf_slice_slow.spef); \
	status=$$?; sed -n '/^FLAT /,$$p' $(FLAT_SELFTEST)/coupling/timing.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL flat-timing func slow: nets across the slice boundary' $(FLAT_SELFTEST)/coupling/timing.log; then \
	  echo "flat timing rejects a slice extraction without its port coupling"; \
	else \
	  echo "flat timing accepted a slice extraction without its port coupling"; exit 1; \
	fi

# WORKLOAD ON THE NETLISTS
# Zero-delay simulation of both netlists with the kit's cells as models from
# its typical Liberty, written at run time.
POWER_CELLS = $(POWER_DIR)/cells/cells.v
POWER_BENCH = $(POWER_DIR)/bench/obj/Vpower_activity
POWER_TOP = $(POWER_DIR)/bench/mastic_cbuf_netlist.v $(POWER_DIR)/bench/mastic_cbuf_wrapper.v
POWER_SOURCES = rtl/cbuf_pkg.sv $(POWER_CELLS) scripts/gatesim/clock_gate.v models/fakeregfile_128x64.v \
  models/fakeram7_256x256.v models/fakeram7_128x64.v $(FLAT_SLICE_V) $(POWER_TOP) tb/cbuf_tb_memory.sv \
  tb/cbuf_tb.sv scripts/power/activity_tb.sv
POWER_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_RUN = $(POWER_BENCH) +test=workload +period_ns=$(POWER_PERIOD_NS)

$(POWER_CELLS):
	mkdir -p $(@D)
	CELLS_OUT=$@ yosys -q -l $(@D)/cells.log -c scripts/gatesim/cells.tcl

$(POWER_TOP) &: $(FLAT_TOP_V) scripts/power/wrap_top.py
	mkdir -p $(POWER_DIR)/bench
	$(PYTHON) scripts/power/wrap_top.py $< $(POWER_TOP)

# The C++ is compiled without optimisation: at -O1 the trace's set-up code
# alone takes about an hour on two threads, and the run only lasts seconds.
# The DFG optimizer is off: with the routed slice linked into the placed top,
# Verilator 5.046 stops in V3Localize on the bench's forked register reads.
$(POWER_BENCH): $(POWER_SOURCES) scripts/power/tracing.vlt
	mkdir -p $(POWER_DIR)/bench
	verilator --binary --timing --trace-saif --trace-underscore -fno-dfg -j 2 -o Vpower_activity \
	  --timescale 1ns/1ps \
	  -Mdir $(POWER_DIR)/bench/obj -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTIDRIVEN -Wno-MULTITOP -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-PINMISSING -Wno-IMPLICIT \
	  scripts/power/tracing.vlt $(POWER_SOURCES) \
	  > $(POWER_DIR)/bench/build.log 2>&1 || { tail -20 $(POWER_DIR)/bench/build.log; exit 1; }

# The whole workload must pass on the netlists. Its figures give the windows.
$(POWER_DIR)/windows.txt: $(POWER_BENCH)
	$(POWER_RUN) > $(POWER_DIR)/workload.log 2>&1 || { tail -20 $(POWER_DIR)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_DIR)/workload.log
	awk '/^FIGURE (steady|idle)_(start|end)_ns [0-9]+$$/ { figure[$$2] = $$3 } \
	  END { if (length(figure) != 4) exit 1; \
	        print "steady", figure["steady_start_ns"], figure["steady_end_ns"]; \
	        print "idle", figure["idle_start_ns"], figure["idle_end_ns"] }' $(POWER_DIR)/workload.log > $@ || \
	  { rm -f $@; echo "FAIL idle-power: the workload printed no window figures"; exit 1; }

# POWER OF ONE WINDOW
# activity_window: window name, windows file, folder
activity_window = window=$$(awk '$$1 == "$(1)" { print $$2, $$3 }' $(2)); set -- $$window; \
  test -n "$$2" && \
  $(POWER_RUN) +dump_file=$(3)/$(1)_raw.saif +dump_from_ns=$$1 +dump_to_ns=$$2 > $(3)/$(1)_sim.log 2>&1 && \
  grep -q '^ACTIVITY WINDOW' $(3)/$(1)_sim.log && \
  POWER_WINDOW=$(1) POWER_DIR=$(3) POWER_FROM_NS=$$1 POWER_TO_NS=$$2 POWER_SAIF=$(3)/$(1)_raw.saif \
  POWER_LIBS="$(TYPICAL_LIBS)" POWER_NETLISTS="$(FLAT_NETLISTS)" POWER_SDC=$(FLAT_SDC_func) \
  POWER_TOP_SPEF=$(FLAT_SPEF)/mastic_cbuf_typical.spef POWER_SLICE_SPEF=$(FLAT_SPEF)/cbuf_slice_typical.spef \
  POWER_SCOPE=cbuf_tb/dut/u_netlist POWER_COPIES="$(SLICE_COPIES)" \
  $(STA) scripts/power/power.tcl > $(3)/$(1)_power.log 2>&1 || \
  { tail -20 $(3)/$(1)_sim.log $(3)/$(1)_power.log; exit 1; }

$(POWER_DIR)/steady.power: $(POWER_DIR)/windows.txt $(FLAT_PARASITICS)
	$(call activity_window,steady,$<,$(POWER_DIR))

$(POWER_DIR)/idle.power: $(POWER_DIR)/windows.txt $(FLAT_PARASITICS)
	$(call activity_window,idle,$<,$(POWER_DIR))

check-idle-power: $(POWER_DIR)/steady.power $(POWER_DIR)/idle.power
	@echo "parasitics: $$(cat $(FLAT_SPEF)/cbuf_slice.source) and $$(cat $(FLAT_SPEF)/mastic_cbuf.source)"
	tclsh scripts/power/idle_ratio.tcl $(POWER_DIR)

# An idle window taken from the end of the steady window must fail.
check-idle-power-selftest: $(POWER_DIR)/steady.power
	mkdir -p $(POWER_DIR)/selftest
	awk -f tests/cases/power_idle_in_steady.awk $(POWER_DIR)/windows.txt > $(POWER_DIR)/selftest/windows.txt
	cp $(POWER_DIR)/steady.power $(POWER_DIR)/selftest/
	$(call activity_window,idle,$(POWER_DIR)/selftest/windows.txt,$(POWER_DIR)/selftest)
	tclsh scripts/power/idle_ratio.tcl $(POWER_DIR)/selftest > $(POWER_DIR)/selftest/ratio.log; \
	status=$$?; cat $(POWER_DIR)/selftest/ratio.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL idle-power: idle cells at' $(POWER_DIR)/selftest/ratio.log; then \
	  echo "idle power check rejects an idle window inside the steady window"; \
	else \
	  echo "idle power check accepted an idle window inside the steady window"; exit 1; \
	fi

# HAND-OFF SDC
# Each SDC from make views, read alone in a fresh sta session with the view's
# Liberty, netlist and SPEF, must give the worst setup and hold slack at every
# corner that the constraints give on the routed database. Those are read as
# the sign-off reads them, with the three corners in one session as in the
# flow.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_CORNERS = WC TC BC
HANDOFF_SEQ_LIBS = $(foreach corner,SS TT FF,$(patsubst $(KIT_LIBS)/%,$(FLAT_LIBERTY)/%,$(call kit_seq_libs,$(corner))))
views: $(HANDOFF_SEQ_LIBS)

# handoff_libs: the slice's timing model without its corner and .lib, for the top
handoff_libs = HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
  HANDOFF_LIBS_WC="$(call timing_libs,SS) $(if $(1),$(1)WC.lib)" \
  HANDOFF_LIBS_TC="$(call timing_libs,TT) $(if $(1),$(1)TC.lib)" \
  HANDOFF_LIBS_BC="$(call timing_libs,FF) $(if $(1),$(1)BC.lib)"

HANDOFF_RESULTS_cbuf_slice = $(SLICE_RESULTS)
HANDOFF_RESULTS_mastic_cbuf = $(TOP_RESULTS)
HANDOFF_MODEL_mastic_cbuf = $(VIEWS)/cbuf_slice/cbuf_slice_
handoff_mode_sdc = $(if $(filter shift,$(2)),$(1)_shift,$(1)).sdc

# handoff_check: level, mode, folder, hand-off SDC
handoff_check = mkdir -p $(3) && rm -f $(3)/constraints.slack $(3)/handoff.slack && \
  { HANDOFF_WAY=constraints HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_CLOCKS=propagated \
      HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS_$(1))/6_final.spef \
      HANDOFF_SDC=constraints/$(call handoff_mode_sdc,$(1),$(2)) HANDOFF_SLACK=$(3)/constraints.slack \
      $(call handoff_libs,$(HANDOFF_MODEL_$(1))) \
      openroad -exit -no_init -threads 1 scripts/handoff_sdc/slack.tcl > $(3)/constraints.log 2>&1 & \
    HANDOFF_WAY=handoff HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) \
      HANDOFF_NETLIST=$(VIEWS)/$(1)/$(1).v HANDOFF_SPEF=$(VIEWS)/$(1)/$(1).spef \
      HANDOFF_SDC=$(4) HANDOFF_SLACK=$(3)/handoff.slack $(call handoff_libs,$(HANDOFF_MODEL_$(1))) \
      $(STA) scripts/handoff_sdc/slack.tcl > $(3)/handoff.log 2>&1 & wait; } ; \
  tclsh scripts/handoff_sdc/compare.tcl $(1) $(2) $(3)/constraints.slack $(3)/handoff.slack

HANDOFF_LEVELS ?= cbuf_slice mastic_cbuf
.PHONY: check-handoff-sdc check-handoff-sdc-selftest
check-handoff-sdc: $(HANDOFF_SEQ_LIBS)
	@failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,\
	  { $(call handoff_check,$(level),$(mode),$(HANDOFF_DIR)/$(level)/$(mode),$(VIEWS)/$(level)/$(call handoff_mode_sdc,$(level),$(mode))); } || failed=1;)) \
	exit $$failed

# The slice's functional SDC with its clocks left ideal must fail.
HANDOFF_SELFTEST = $(HANDOFF_DIR)/selftest
check-handoff-sdc-selftest: $(HANDOFF_SEQ_LIBS)
	mkdir -p $(HANDOFF_SELFTEST)
	sed -f tests/cases/handoff_ideal_clocks.sed $(VIEWS)/cbuf_slice/cbuf_slice.sdc > $(HANDOFF_SELFTEST)/cbuf_slice.sdc
	! cmp -s $(VIEWS)/cbuf_slice/cbuf_slice.sdc $(HANDOFF_SELFTEST)/cbuf_slice.sdc
	$(call handoff_check,cbuf_slice,func,$(HANDOFF_SELFTEST),$(HANDOFF_SELFTEST)/cbuf_slice.sdc) > $(HANDOFF_SELFTEST)/compare.log; \
	status=$$?; cat $(HANDOFF_SELFTEST)/compare.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL handoff-sdc cbuf_slice func: [a-z_]* at [A-Z]* is' $(HANDOFF_SELFTEST)/compare.log; then \
	  echo "hand-off SDC check rejects the slice's SDC with ideal clocks"; \
	else \
	  echo "hand-off SDC check accepted the slice's SDC with ideal clocks"; exit 1; \
	fi
