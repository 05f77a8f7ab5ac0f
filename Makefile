SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: ci check-function check-early check-floorplan model model-test signoff signoff-slice signoff-top own-checks views clean

# CONTINUOUS INTEGRATION
ci: check-function slice-place check-floorplan check-floorplan-selftest check-early model-test

check-function:
	$(SIGNOFF) run signoff/mastic_cbuf.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci-function

check-early: slice-place top-synth
	$(SIGNOFF) run signoff/cbuf_slice.toml --early $(SLICE_PLACED_ODB) --out build/signoff/ci-early-slice
	$(SIGNOFF) run signoff/mastic_cbuf.toml --early $(TOP_SYNTH_V) --out build/signoff/ci-early-top

# MODELS
model:
	sh model/run.sh

model-test:
	$(PYTHON) -m unittest -v model/test_cbuf_model.py

# SIGN-OFF
# Every level from its sources to GDS, the slice first, then the command at
# each level and the project's own checks. The top's levels check reads the
# slice's run in build/signoff/cbuf_slice.
signoff: signoff-slice signoff-top own-checks

signoff-slice: slice-abstract
	$(SIGNOFF) run signoff/cbuf_slice.toml -j 6 --out build/signoff/cbuf_slice

signoff-top: signoff-slice top-final
	$(SIGNOFF) run signoff/mastic_cbuf.toml -j 6 --out build/signoff/mastic_cbuf

own-checks: signoff-top
	$(MAKE) -k check-xprop check-vt check-outline check-bus-plan check-nested-drc check-selftest \
	  check-scan-shift check-latency check-flat-timing check-flat-timing-selftest \
	  check-idle-power check-idle-power-selftest

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels.
# The SDC of each mode is written from the routed database with the
# constraints read as the sign-off reads them, so that it needs none of the
# sign-off's Tcl and counts its port delays from the registers that the
# constraints chose. The flow's own SDC would carry the repair's extra hold
# margins. The sessions' Liberty is set in scripts/signoff_extra.mk.
VIEWS = build/views
VIEWS_LOGS = build/handoff/views

# handoff_sdc: level, results, constraints, SDC written, slice model stem
handoff_sdc = HANDOFF_DESIGN=$(1) HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef \
  HANDOFF_SDC=$(3) HANDOFF_CLOCKS=propagated HANDOFF_OUT=$(4) $(call handoff_libs,$(5)) \
  openroad -exit -no_init -threads 1 flow/common/handoff_sdc.tcl > $(VIEWS_LOGS)/$(notdir $(4)).log 2>&1 || \
  { tail -20 $(VIEWS_LOGS)/$(notdir $(4)).log; exit 1; }

views: slice-abstract top-abstract
	mkdir -p $(VIEWS)/cbuf_slice $(VIEWS)/mastic_cbuf $(VIEWS_LOGS)
	cp $(SLICE_RESULTS)/6_final.gds $(VIEWS)/cbuf_slice/cbuf_slice.gds
	cp $(SLICE_RESULTS)/cbuf_slice.lef $(foreach corner,WC TC BC,$(SLICE_RESULTS)/cbuf_slice_$(corner).lib) $(VIEWS)/cbuf_slice/
	cp $(SLICE_RESULTS)/6_final.v $(VIEWS)/cbuf_slice/cbuf_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(VIEWS)/cbuf_slice/cbuf_slice.spef
	$(call handoff_sdc,cbuf_slice,$(SLICE_RESULTS),constraints/cbuf_slice.sdc,$(VIEWS)/cbuf_slice/cbuf_slice.sdc)
	$(call handoff_sdc,cbuf_slice,$(SLICE_RESULTS),constraints/cbuf_slice_shift.sdc,$(VIEWS)/cbuf_slice/cbuf_slice_shift.sdc)
	cp $(TOP_RESULTS)/6_final.gds $(VIEWS)/mastic_cbuf/mastic_cbuf.gds
	cp $(TOP_RESULTS)/mastic_cbuf.lef $(foreach corner,WC TC BC,$(TOP_RESULTS)/mastic_cbuf_$(corner).lib) $(VIEWS)/mastic_cbuf/
	cp $(TOP_RESULTS)/6_final.v $(VIEWS)/mastic_cbuf/mastic_cbuf.v
	cp $(TOP_RESULTS)/6_final.spef $(VIEWS)/mastic_cbuf/mastic_cbuf.spef
	$(call handoff_sdc,mastic_cbuf,$(TOP_RESULTS),constraints/mastic_cbuf.sdc,$(VIEWS)/mastic_cbuf/mastic_cbuf.sdc,$(SLICE_RESULTS)/cbuf_slice_)
	$(call handoff_sdc,mastic_cbuf,$(TOP_RESULTS),constraints/mastic_cbuf_shift.sdc,$(VIEWS)/mastic_cbuf/mastic_cbuf_shift.sdc,$(SLICE_RESULTS)/cbuf_slice_)

-include flow/flow.mk
-include flow/top.mk
-include scripts/checks.mk
-include scripts/gatesim.mk
-include scripts/signoff_extra.mk
-include eco/eco.mk

clean:
	rm -rf build/*
