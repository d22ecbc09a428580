# Regulator slice: detailed route

source flow/ats_slice/setup.tcl
source flow/common/route.tcl
read_db [stage_file 6_groute.odb]
read_guides [stage_file 6_groute.guide]
read_routing_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

route_in_detail M2 M6 7_route
save_stage 7_route
