# Arrival partition: clock tree on the placed design

source flow/ats_arrival/setup.tcl
source flow/common/clock.tcl
read_db [stage_file 4_place.odb]
read_sdc $::env(SDC_FUNC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

build_clock_tree {fakeram_256x64} {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} BUFx12_ASAP7_75t_R
time_after_tree $::env(SDC_FUNC)
report_stage_timing 5_clock
save_stage 5_clock
