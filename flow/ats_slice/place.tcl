# Regulator slice: placement and scan chains

source flow/ats_slice/setup.tcl
read_db [stage_file 3_scan.odb]
read_sdc $::env(SDC_FUNC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

place_globally $place_density

# three chains on core_clk, by location after the first global placement
stitch_clock_chains core_clk $scan_ports $scan_stripe {}
# The placer's repair may have buffered scan_en by slew alone, eleven levels deep.
remove_fanout_tree scan_en
set buffers [build_fanout_tree scan_en {*}$scan_enable_buffers $scan_enable_fanout]
puts "scan: $buffers buffers in the scan_en tree"
report_fanout_tree scan_en
global_connect

finish_placement
report_stage_timing 4_place
write_scan_chains $::env(BUILD_DIR)/scan_chains.json [lmap pair $scan_ports {list [lindex $pair 0] core_clk}] {}
save_stage 4_place
