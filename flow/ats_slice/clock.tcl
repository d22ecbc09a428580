# Regulator slice: clock tree, then setup and hold repair on the constraints read again

set flow_corners {slow fast}
source flow/ats_slice/setup.tcl
source flow/common/clock.tcl
read_db [stage_file 4_place.odb]
read_sdc $::env(SDC_FUNC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set hung [build_clock_tree fakeregfile_128x64 $clock_buffers $clock_root_buffer $clock_max_skew $clock_cluster_diameter]
puts "clock: $hung SRAM clock pins hung on the nearest leaf buffers"
estimate_parasitics -placement
# A gate's clock output reached its tree's first buffer at 327 ps of slew, over the 320 ps limit.
repair_clock_nets
tune_clock_tree $clock_useful_skew
time_after_tree $::env(SDC_FUNC) $setup_margin $hold_margin
report_stage_timing 5_clock
save_stage 5_clock
