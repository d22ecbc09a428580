# Top level: placement and scan chains

source flow/ats_top/setup.tcl
read_db [stage_file 3_scan.odb]
read_sdc $::env(SDC_FUNC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

place_globally $place_density

# Spare cells for metal-only changes (the specification, Spare cells): the general mix
# spread over the logic
source flow/common/spares.tcl
# the spread: one group of the general mix on each 24 um tile of the bands whose cells cover 0.5% of it
set spare_tile 24
set spare_fill 0.005
add_spare_spread spread $spare_tile $spare_fill L

# one chain on each clock, by location after the first global placement
stitch_clock_chains core_clk {{scan_in[14] scan_out[14]}} $scan_stripe $sync_first_stage
stitch_clock_chains axi_clk {{scan_in[15] scan_out[15]}} $scan_stripe $sync_first_stage
foreach item $partition_chains {
    connect_block_scan_output {*}$item
}
# The placer's repair may have buffered scan_en by slew alone, eleven levels deep.
remove_fanout_tree scan_en
set buffers [build_fanout_tree scan_en {*}$scan_enable_buffers $scan_enable_fanout]
puts "scan: $buffers buffers in the scan_en tree"
report_fanout_tree scan_en
global_connect

finish_placement
report_stage_timing 4_place
write_scan_chains $::env(BUILD_DIR)/scan_chains.json $scan_chains $scan_blocks
write_spare_report $::env(BUILD_DIR)/reports/spares.json
save_stage 4_place
