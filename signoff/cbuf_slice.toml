include = "signoff/cbuf_slice.limits.toml"
design = "designs/cbuf_slice.json"
patience = 3

[vars]
results = "build/flow/cbuf_slice/results/asap7/cbuf_slice/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# TEAM'S PORT BUDGETS
# Derived in the slice budget notes from the top's locked budgets.
[timing]
max_delay_ns = 0.2             # a feedthrough, pin to pin

[[timing.port]]
name = "ft_*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.412]
output_ns = [0.0, 0.412]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/cbuf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbuf_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# TOP MACROS IN THE BENCH
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

# RESERVED REGISTER BITS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[7]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "CH_CFG, the only register that a slice holds, has LQUOTA in bits 6 to 0 and TENANT in bits 10 to 8 (interface specification, section Registers)"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[11]", "cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "bits 11, 14 and 15 of CH_STATUS and bits 7 and 11 to 15 of CH_CFG are unused, and the flits in DRAM of one channel (bits 31 to 16 of CH_STATUS) are at most one ring of 4,096, so bits 29 to 31 read 0"

# The slice's power is the NW copy's share of the top's workload, over the
# same steady window as at the top.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
