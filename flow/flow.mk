# FLOW SETTINGS SHARED BY BOTH LEVELS
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = $(CURDIR)/build/flow

# The platform sets DONT_USE_CELLS itself, so the list is given on make's
# command line, with DFFHQx4 added because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The platform sets MAKE_TRACKS too, so the project's tracks are also given
# on the command line.
FLOW_TRACKS = $(CURDIR)/flow/common/tracks.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" SCAN_ENABLE_FREE=1 MAKE_TRACKS=$(FLOW_TRACKS)

# SLICE
SLICE_CONFIG = $(CURDIR)/flow/cbuf_slice/config.mk
SLICE_WORK = $(FLOW_BUILD)/cbuf_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/cbuf_slice/base
# The slice runs on 8 threads, pinned so that a run repeats exactly.
SLICE_CORES ?= 8
# The ECO on the routed database is set here rather than in the slice's
# configuration, whose every change redoes the slice from its floorplan.
SLICE_ECO = $(CURDIR)/flow/cbuf_slice/eco_swaps.tcl
# The views give the supply straps in 2 um pieces (flow/common/supply_pieces.tcl).
SLICE_FLOW = $(ORFS) NUM_CORES=$(SLICE_CORES) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
  PRE_FILLCELL_TCL=$(SLICE_ECO) SUPPLY_PIECE_UM=2.0 SUPPLY_PIECE_OVERLAP_UM=0.6

.PHONY: slice-synth slice-floorplan slice-place slice-detail-place slice-cts slice-grt slice-route slice-final slice-abstract slice-report slice-congestion slice-image

slice-synth:
	$(SLICE_FLOW) synth

slice-floorplan:
	$(SLICE_FLOW) floorplan

# Global placement with the scan chains stitched, the stage that CI runs.
slice-place:
	$(SLICE_FLOW) 3_3_place_gp

slice-detail-place:
	$(SLICE_FLOW) place

slice-cts:
	$(SLICE_FLOW) cts

slice-grt:
	$(SLICE_FLOW) grt

slice-route:
	$(SLICE_FLOW) route

slice-final:
	$(SLICE_FLOW) finish

# One session for each corner, because a session with both loaded gives the
# fast view the slow clock-to-output.
slice-abstract: slice-final
	for corner in WC TC BC; do \
	  $(SLICE_FLOW) -f $(CURDIR)/flow/common/typical.mk run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner || exit 1; \
	done

# Figures of one stage's database, e.g. make slice-report STAGE=3_3_place_gp
STAGE ?= 3_3_place_gp
slice-report:
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl \
	  REPORT_ODB=$(SLICE_RESULTS)/$(STAGE).odb RUN_LOG_NAME_STEM=report_$(STAGE)

# Overflow of a quick global route of one stage, e.g. make slice-congestion STAGE=4_cts
slice-congestion:
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/congestion.tcl \
	  CONGESTION_STAGE=$(STAGE) RUN_LOG_NAME_STEM=congestion_$(STAGE)

# Layout picture of one stage, e.g. make slice-image STAGE=3_3_place_gp IMAGE=runs/name.png
IMAGE ?= $(SLICE_WORK)/$(STAGE).png
slice-image:
	IMAGE_ODB=$(SLICE_RESULTS)/$(STAGE).odb IMAGE_BOXES=$(SLICE_WORK)/$(STAGE).boxes \
	  IMAGE_CONGESTION=$(SLICE_WORK)/objects/asap7/cbuf_slice/base/$(STAGE)_congestion.rpt \
	  openroad -exit -no_init -threads 1 $(CURDIR)/flow/common/image.tcl
	klayout -zz -r $(CURDIR)/flow/common/image.py -rd boxes=$(SLICE_WORK)/$(STAGE).boxes \
	  -rd png=$(IMAGE) -rd width=620 -rd height=450

# FLOORPLAN CHECK
# The placed slice against the floorplan and scan plan, and once against a
# copy with one macro turned, which must fail.
SLICE_PLACED_ODB = $(SLICE_RESULTS)/3_3_place_gp.odb
SLICE_SYNTH_V = $(SLICE_RESULTS)/1_2_yosys.v
CHECK_FLOORPLAN = openroad -exit -no_init -threads 1 $(CURDIR)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: slice-place
	CHECK_ODB=$(SLICE_PLACED_ODB) CHECK_CONFIG=$(SLICE_CONFIG) CHECK_STAGE=place $(CHECK_FLOORPLAN)

check-floorplan-selftest: slice-place
	CHECK_SOURCE_ODB=$(SLICE_PLACED_ODB) CHECK_ODB=$(SLICE_WORK)/turned_macro.odb \
	  openroad -exit -no_init -threads 1 $(CURDIR)/tests/cases/rotate_macro.tcl
	CHECK_ODB=$(SLICE_WORK)/turned_macro.odb CHECK_CONFIG=$(SLICE_CONFIG) CHECK_STAGE=place \
	  $(CHECK_FLOORPLAN) > $(SLICE_WORK)/turned_macro.log; \
	status=$$?; cat $(SLICE_WORK)/turned_macro.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL macro-orientation' $(SLICE_WORK)/turned_macro.log; then \
	  echo "floorplan check rejects a turned macro"; \
	else \
	  echo "floorplan check accepted a turned macro"; exit 1; \
	fi
