source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}[env_var_or_empty SYNTH_ARGS]
synth -top $::env(DESIGN_NAME) -run fine: {*}[env_var_or_empty SYNTH_ARGS]
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# CLOCK GATES
# Flops named in CLOCK_GATE_UNGATED keep their enable as a mux, because an
# enable that arrives late from a port cannot meet a gate's early clock.
set ungated [env_var_or_empty CLOCK_GATE_UNGATED]
if {[llength $ungated]} {
  dffunmap -ce-only {*}[lmap pattern $ungated {string cat c: $pattern}]
}

# Only flops whose enable already contains the reset are gated, because
# clockgate skips a reset that overrides the enable. The test enable is tied
# low here and joined to scan_en by the scan swap after floorplan.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(CLOCK_GATE_CELL)

# FLOPS
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# COMBINATIONAL MAPPING
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
