# Top level: register bank, counters, edge pipeline and the five partitions
include = "signoff/ats_top.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/ats_top/1_synth.v"
def = "build/ats_top/8_final.def"
gds = "build/ats_top/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ats_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ats_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "ats_slice"
lef = "build/ats_slice/views/ats_slice.lef"
gds = "build/ats_slice/8_final.gds"
lib = { slow = "build/ats_slice/views/ats_slice_slow.lib", fast = "build/ats_slice/views/ats_slice_fast.lib", typical = "build/ats_slice/views/ats_slice_typical.lib" }

[[macro]]
name = "ats_arrival"
lef = "build/ats_arrival/views/ats_arrival.lef"
gds = "build/ats_arrival/8_final.gds"
lib = { slow = "build/ats_arrival/views/ats_arrival_slow.lib", fast = "build/ats_arrival/views/ats_arrival_fast.lib", typical = "build/ats_arrival/views/ats_arrival_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each taken through a two-flop synchronizer on its own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# AXI4-Lite: word addresses, and OKAY or SLVERR only
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte offset within a word is not read"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, never EXOKAY or DECERR, so bit 0 of both responses is 0"

# activity for power: the steady window of the sustained workload
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
