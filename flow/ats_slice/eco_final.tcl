# Regulator slice: fill, final database and parasitics after a late change and its repair

source flow/ats_slice/setup.tcl
source flow/common/route.tcl
read_db [stage_file 8_eco_repair.odb]
read_routing_constraints

fill_rows
save_final [lmap pair $scan_ports {list [lindex $pair 0] core_clk}] {}

read_routing_constraints
report_stage_timing 8_final
