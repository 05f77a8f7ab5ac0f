# STAGE INPUTS
# ORFS follows its results and a few named files. These rules add the hook
# scripts and the level's configuration, so that a stage is redone whenever
# one of its inputs changes.
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)

$(STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(SYNTH_CONFIG) $(SDC_FILE) $(DESIGN_SOURCES)
$(STAGE_RESULTS)/1_2_yosys.v: $(SYNTH_SCRIPT)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(POST_FLOORPLAN_TCL) $(LAYER_PARASITICS_FILE) $(MAKE_TRACKS)
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(MACRO_PLACEMENT_TCL)
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(PDN_TCL) $(POST_PDN_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_HOOKS)
$(STAGE_RESULTS)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL)
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(CONSTRAINTS_SDC) $(REPAIR_SDC)
$(STAGE_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
$(STAGE_RESULTS)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL)
$(STAGE_RESULTS)/5_3_fillcell.odb: $(PRE_FILLCELL_TCL) $(PRE_FILLCELL_INPUTS)
