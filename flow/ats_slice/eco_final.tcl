# Regulator slice: final database and parasitics after a metal-only change. The fill of
# the base stays as it is, since no cell moved.

source flow/ats_slice/setup.tcl
source flow/common/route.tcl
read_db [stage_file $::env(ECO_FINAL_FROM).odb]
read_routing_constraints

save_final [lmap pair $scan_ports {list [lindex $pair 0] core_clk}] {}

read_routing_constraints
report_stage_timing 8_final
