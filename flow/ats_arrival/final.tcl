# Arrival partition: fill, final database and parasitics

source flow/ats_arrival/setup.tcl
source flow/common/route.tcl
read_db [stage_file 7_repair.odb]
read_routing_constraints

fill_rows
save_final [lmap pair $scan_ports {list [lindex $pair 0] core_clk}] {}

# The constraints are read again, now that the timer has the extracted wires.
read_routing_constraints
report_stage_timing 8_final
