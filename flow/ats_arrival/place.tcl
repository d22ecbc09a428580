# Arrival partition: placement and scan chains

source flow/ats_arrival/setup.tcl
read_db [stage_file 3_scan.odb]
read_sdc $::env(SDC_FUNC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# Lane output and credit registers in a strip along the south edge, beside their pins.
# The port budget leaves them 252 ps to the pin, and the placer drew them up to 170 um
# north toward the encoders, where the path to the pin missed by 7.5 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_area core_left core_bottom core_right
set region [odb::dbRegion_create $block lane_outputs]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round(($core_bottom + $output_strip_height) * $dbu)}]
set members 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {g_lane*.u_lane.out_*} $name] || [string match {g_lane*.u_lane.credit*} $name]} {
        $region addInst $inst
        incr members
    }
}
puts "place: $members lane output and credit registers kept in the south strip"

place_globally $place_density

# Spare cells for metal-only changes (the specification, Spare cells): the general mix
# spread over the logic
source flow/common/spares.tcl
# the spread: one group of the general mix on each 24 um tile that is at least 30% logic
set spare_tile 24
set spare_fill 0.3
add_spare_spread spread $spare_tile $spare_fill L

# two chains on core_clk, by location after the first global placement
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
write_spare_report $::env(BUILD_DIR)/reports/spares.json
save_stage 4_place
