# Top level: fill, final database and parasitics

source flow/ats_top/setup.tcl
source flow/common/route.tcl
read_db [stage_file 7_repair.odb]
read_routing_constraints

fill_rows
save_final $scan_chains $scan_blocks

# The constraints are read again, now that the timer has the extracted wires.
read_routing_constraints
report_stage_timing 8_final
