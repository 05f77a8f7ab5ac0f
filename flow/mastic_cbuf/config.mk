export DESIGN_NAME = mastic_cbuf
export DESIGN_NICKNAME = mastic_cbuf
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR := $(PROJECT_DIR)/flow/mastic_cbuf
COMMON_DIR := $(PROJECT_DIR)/flow/common

# SOURCES
TOP_DESIGN_JSON ?= $(PROJECT_DIR)/design.json
ifneq ($(wildcard $(TOP_DESIGN_JSON)),)
  export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN_JSON)))
else
  export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/cbuf_pkg.sv $(filter-out %/cbuf_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/mastic_cbuf.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# MACROS
MACRO_NAMES = fakeram7_256x256 fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# SLICE ABSTRACT
# The slices are read as the slice flow's abstract: its LEF and one Liberty
# file for each corner. Synthesis sees the slice as a black box.
SLICE_ABSTRACT ?= $(PROJECT_DIR)/build/flow/cbuf_slice/results/asap7/cbuf_slice/base/cbuf_slice
SLICE_LEF = $(SLICE_ABSTRACT).lef
export SLICE_LIB_WC = $(SLICE_ABSTRACT)_WC.lib
export SLICE_LIB_BC = $(SLICE_ABSTRACT)_BC.lib
export SLICE_LIB_TC = $(SLICE_ABSTRACT)_TC.lib
export SYNTH_BLACKBOXES = cbuf_slice

# The routed slice's GDS lies beside its abstract. Views of the placed slice
# have none, and the slices then stay empty in the top's GDS.
SLICE_GDS = $(wildcard $(dir $(SLICE_ABSTRACT))6_final.gds)
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = $(if $(SLICE_GDS),fake.*,fake.*|cbuf_slice)

# CORNERS
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_LIB_WC)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_LIB_BC)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4
# The credit message register (its flops are named after crd_data) loads on
# crd_ready, whose port budget leaves no room for a clock gate's early clock.
export CLOCK_GATE_UNGATED = u_credit.crd_data*

# FLOORPLAN
# A 416 by 208 um die: four 146 by 98 um slices, 2 um from the edges, around a
# 120 um column. The rows fill the die but for one row at the top and bottom,
# whose outer rail would lie on the die edge, so that the port buffers can
# stand in the margin between a slice and the die edge, next to their pins.
export DIE_AREA = 0 0 416 208
export CORE_AREA = 0 0.27 416 207.73
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macro_place.tcl
# Placement density allowed in the strips beside the pool banks, in percent
# (100 leaves them open). Held at 60% in top-r5, the strips pushed their
# cells against the north end of the east one, and detailed routing stalled
# there at 259 violations.
export TOP_STRIP_DENSITY = 100
# Placement density allowed in the allocator's corner, in percent (100
# leaves it open; flow/mastic_cbuf/macro_place.tcl).
export TOP_ALLOC_DENSITY ?= 100
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/pin_place.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/regfile_straps.tcl
export SCAN_CHAINS = 4
export SCAN_CHAIN_CLOCKS = clk clk clk clk_axil
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L

# PLACEMENT
# A fabric port has 30 ps between its pin and the slice's pin. BUFx2 takes
# about 50 ps into the port's 10 fF at the slow corner, BUFx4f about 30.
export PLACE_DENSITY = 0.50
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4f_ASAP7_75t_L
# In top-r3, with no margins, 156 routed pins were over the 320 ps slew
# limit and 3 drivers over their capacitance limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_place.tcl
# Empty sites on each side of the cells in the allocator's corner, for
# detailed placement alone (flow/mastic_cbuf/pre_detail_place.tcl); 0, the
# default, pads none (top-r28 used 2).
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/pre_detail_place.tcl
export TOP_ALLOC_PAD ?= 0
POST_GLOBAL_PLACE_HOOKS = $(TOP_DIR)/constant_outputs.tcl $(COMMON_DIR)/scan_stitch.tcl
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/set_rc.tcl

# CLOCK TREE
# Read from a file of its own, so that a change there redoes the tree and not
# the placement.
CLOCK_CONFIG = $(TOP_DIR)/clock.mk
include $(CLOCK_CONFIG)

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion

# FINISH
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/upper_rc.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1

include $(COMMON_DIR)/stages.mk
$(STAGE_RESULTS)/2_1_floorplan.odb: $(SLICE_LEF) $(SLICE_LIB_WC) $(SLICE_LIB_BC)
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(POST_MACRO_PLACE_TCL)
$(STAGE_RESULTS)/4_1_cts.odb: $(COMMON_POST_CTS_TCL) $(CLOCK_CONFIG)
$(STAGE_RESULTS)/6_report.log: $(PRE_FINAL_REPORT_TCL)
