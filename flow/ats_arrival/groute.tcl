# Arrival partition: global route and repair on its wires

set flow_corners {slow fast}
source flow/ats_arrival/setup.tcl
source flow/common/route.tcl
read_db [stage_file 5_clock.odb]
read_routing_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

route_globally $routing_adjustment $setup_margin $hold_margin
report_stage_timing 6_groute
write_guides [stage_file 6_groute.guide]
save_stage 6_groute
