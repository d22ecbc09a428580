# Arrival partition: placement

source flow/ats_arrival/setup.tcl
read_db [stage_file 2_floorplan.odb]
read_sdc $::env(SDC_FUNC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

place_level $place_density
report_stage_timing 4_place
save_stage 4_place
