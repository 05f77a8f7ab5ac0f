yosys -import

# TYPICAL LIBERTY OF EACH VT
# The clock gates have no function there, so they come from clock_gate.v.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_*_TT_nldm_211120.lib.gz OA_*_TT_nldm_211120.lib.gz SIMPLE_*_TT_nldm_211120.lib.gz
                 INVBUF_*_TT_nldm_220122.lib.gz SEQ_*_TT_nldm_220123.lib} {
    set path $library/asap7sc7p5t_[string map [list * $vt] $group]
    if {![file exists $path]} {
      error "missing Liberty $path"
    }
    read_liberty -ignore_miss_func $path
  }
}
write_verilog -noattr $::env(CELLS_OUT)
