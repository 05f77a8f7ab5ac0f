# GATE-LEVEL SIMULATION
# Zero-delay runs of the final netlists in Verilator, with cell models read
# from the kit's Liberty at run time. The slices of the top are the slice's
# own netlist, linked in.
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
GATESIM_SLICE_NETLIST ?= $(CURDIR)/build/flow/cbuf_slice/results/asap7/cbuf_slice/base/6_final.v
GATESIM_TOP_NETLIST ?= $(CURDIR)/build/flow/mastic_cbuf/results/asap7/mastic_cbuf/base/6_final.v
GATESIM_SEED ?= 1
GATESIM_WORK = $(CURDIR)/build/gatesim
GATESIM_CELLS = $(GATESIM_WORK)/cells/cells.v
GATESIM_MODELS = $(GATESIM_CELLS) scripts/gatesim/clock_gate.v models/fakeregfile_128x64.v \
  models/fakeram7_256x256.v models/fakeram7_128x64.v
GATESIM_MODEL_ARGS = $(foreach model,$(GATESIM_MODELS),--model $(model))
GATESIM_SCAN = $(PYTHON) scripts/gatesim/scan.py $(GATESIM_MODEL_ARGS) --seed $(GATESIM_SEED)
GATESIM_LATENCY = $(PYTHON) scripts/gatesim/latency.py $(GATESIM_MODEL_ARGS) --seed $(GATESIM_SEED)

# Chain clocks in scan_in order: the top's own four, then four for each slice.
GATESIM_SLICE_CHAIN_CLOCKS = clk clk clk clk
GATESIM_TOP_CHAIN_CLOCKS = clk clk clk clk_axil $(foreach slice,nw ne sw se,$(GATESIM_SLICE_CHAIN_CLOCKS))

.PHONY: gatesim-netlist check-scan-shift check-scan-shift-slice check-scan-shift-top check-scan-shift-bad \
  check-latency check-latency-top check-latency-bad

$(GATESIM_CELLS): scripts/gatesim/cells.tcl
	mkdir -p $(dir $@)
	FLOW_HOME=$(FLOW_HOME) CELLS_OUT=$@ yosys -q -c scripts/gatesim/cells.tcl

# Netlist of a database that has no final netlist yet, e.g.
# make gatesim-netlist NETLIST_DB=build/flow/cbuf_slice/results/asap7/cbuf_slice/base/4_cts.odb NETLIST_OUT=build/gatesim/slice_cts.v
gatesim-netlist:
	mkdir -p $(dir $(NETLIST_OUT))
	NETLIST_DB=$(NETLIST_DB) NETLIST_OUT=$(NETLIST_OUT) \
	  openroad -exit -no_init -threads 1 scripts/gatesim/write_netlist.tcl

# SCAN SHIFT
check-scan-shift: check-scan-shift-slice check-scan-shift-top check-scan-shift-bad

check-scan-shift-slice: $(GATESIM_CELLS)
	$(GATESIM_SCAN) --top cbuf_slice --netlist $(GATESIM_SLICE_NETLIST) --clock clk \
	  $(foreach clock,$(GATESIM_SLICE_CHAIN_CLOCKS),--chain-clock $(clock)) --work $(GATESIM_WORK)/scan_slice

check-scan-shift-top: $(GATESIM_CELLS)
	$(GATESIM_SCAN) --top mastic_cbuf --netlist $(GATESIM_TOP_NETLIST) --netlist $(GATESIM_SLICE_NETLIST) \
	  --clock clk --clock clk_axil $(foreach clock,$(GATESIM_TOP_CHAIN_CLOCKS),--chain-clock $(clock)) \
	  --work $(GATESIM_WORK)/scan_top

# Copies of the slice netlist with a cut chain and with two flops that trade
# scan inputs. Each must fail on its chains, not on its build.
check-scan-shift-bad: $(GATESIM_CELLS)
	mkdir -p $(GATESIM_WORK)/bad
	test -f $(GATESIM_SLICE_NETLIST)
	sed -f tests/cases/gatesim_scan_broken_link.sed $(GATESIM_SLICE_NETLIST) > $(GATESIM_WORK)/bad/broken_link.v
	awk -f tests/cases/gatesim_scan_swapped_flops.awk $(GATESIM_SLICE_NETLIST) $(GATESIM_SLICE_NETLIST) \
	  > $(GATESIM_WORK)/bad/swapped_flops.v
	for case in broken_link swapped_flops; do \
	  $(GATESIM_SCAN) --top cbuf_slice --netlist $(GATESIM_WORK)/bad/$$case.v --clock clk \
	    --work $(GATESIM_WORK)/bad/scan_$$case > $(GATESIM_WORK)/bad/scan_$$case.log; \
	  status=$$?; cat $(GATESIM_WORK)/bad/scan_$$case.log; \
	  if [ $$status -ne 0 ] && grep -q '^SCAN FAIL' $(GATESIM_WORK)/bad/scan_$$case.log; then \
	    echo "scan check rejects $$case"; \
	  else \
	    echo "scan check accepted $$case"; exit 1; \
	  fi; \
	done

# LATENCIES
check-latency: check-latency-top check-latency-bad

check-latency-top: $(GATESIM_CELLS)
	$(GATESIM_LATENCY) --netlist $(GATESIM_TOP_NETLIST) --netlist $(GATESIM_SLICE_NETLIST) \
	  --work $(GATESIM_WORK)/latency

# A copy of the slice netlist with one more register on its pool responses
# and dequeue events must fail both figures.
check-latency-bad: $(GATESIM_CELLS)
	mkdir -p $(GATESIM_WORK)/bad
	$(PYTHON) tests/cases/gatesim_latency_extra_stage.py $(GATESIM_SLICE_NETLIST) $(GATESIM_WORK)/bad/extra_stage.v
	$(GATESIM_LATENCY) --netlist $(GATESIM_TOP_NETLIST) --netlist $(GATESIM_WORK)/bad/extra_stage.v \
	  --work $(GATESIM_WORK)/bad/latency_extra_stage > $(GATESIM_WORK)/bad/latency_extra_stage.log; \
	status=$$?; cat $(GATESIM_WORK)/bad/latency_extra_stage.log; \
	if [ $$status -ne 0 ] && grep -q '^credit.*FAIL$$' $(GATESIM_WORK)/bad/latency_extra_stage.log \
	   && grep -q '^POOL_LAT_MAX.*FAIL$$' $(GATESIM_WORK)/bad/latency_extra_stage.log; then \
	  echo "latency check rejects the extra stage"; \
	else \
	  echo "latency check accepted the extra stage"; exit 1; \
	fi
