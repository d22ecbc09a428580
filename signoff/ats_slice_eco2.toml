# Regulator slice with both late changes: the credit threshold of three, and with ctrl[7] set a
# late frame is released and counted instead of dropped
include = "signoff/ats_slice.limits.toml"
design = "designs/ats_slice_eco2.json"

[files]
synth = "build/ats_slice_eco2/1_synth.v"
def = "build/ats_slice_eco2/8_final.def"
gds = "build/ats_slice_eco2/8_final.gds"

# The change is a script on the first revision that claims spare cells, in metal alone. The
# boundary register of ctrl[7] is a claimed spare flop, on its clock leaf and chain already.
[frozen]
start = "build/ats_slice_eco1/8_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/ats_slice.func.sdc"]
vars = { ATS_GRADE = "1190" }

[[mode]]
name = "shift"
sdc = ["constraints/ats_slice.shift.sdc"]
vars = { ATS_GRADE = "1190" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Partition port budgets (the specification, section on partition port budgets): every port is
# registered inside the partition and meets a register of a neighbour or the top, and 588 ps of
# the 840 ps lie outside the partition.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# activity for power: the steady window of the sustained workload
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Control bits 6:1 are reserved and kept in the register bank only.
[[allow]]
what = "unread_input"
names = ["ctrl[1]", "ctrl[2]", "ctrl[3]", "ctrl[4]", "ctrl[5]", "ctrl[6]"]
reason = "reserved control bits, which the slice does not read"

# A metal-only change adds, removes, resizes and moves no cell. The spares that it claims, at
# most 1% of the partition's instances (700 by the specification's count of 70,000), are counted
# by the change flow.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
