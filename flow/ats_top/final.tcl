# Top level: fill, final database and parasitics

source flow/ats_top/setup.tcl
source flow/common/route.tcl
read_db [stage_file 7_route.odb]
read_routing_constraints

fill_rows
save_final $scan_chains $scan_blocks
report_stage_timing 8_final
