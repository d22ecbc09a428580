# Arrival partition
include = "signoff/ats_arrival.limits.toml"
design = "designs/ats_arrival.json"

[files]
synth = "build/ats_arrival/1_synth.v"
def = "build/ats_arrival/8_final.def"
gds = "build/ats_arrival/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ats_arrival.func.sdc"]
vars = { ATS_GRADE = "1190" }

[[mode]]
name = "shift"
sdc = ["constraints/ats_arrival.shift.sdc"]
vars = { ATS_GRADE = "1190" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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
