# Regulator slice: floorplan, power grid and pins

source flow/ats_slice/setup.tcl
read_physical_views
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(LEVEL)
read_sdc $::env(SDC_FUNC)

# cell area with scan flops, for the utilization check, taken before the taps come in
set cell_area [scan_cell_area]

# fixed outline
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
lassign $die_area - - die_width
lassign $core_area core_left core_bottom core_right

# register file columns, flush with the core's top edge
lassign [macro_size $macro_master] macro_width macro_height
# The rows end a little below the margin, so the columns hang from the core's real top,
# one track pitch lower, since place_macro may move a macro by up to a pitch.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_top [expr {double([[[ord::get_db_block] getCoreArea] yMax]) / $dbu - 0.048}]
set center [snap [expr {$die_width / 2.0}] 0.054]
set columns [list \
    [list $core_left MY] \
    [list [expr {$center - $macro_width}] R0] \
    [list $center MY] \
    [list [expr {$core_right - $macro_width}] R0]]
set row_y {}
for {set row 0} {$row < 5} {incr row} {
    lappend row_y [expr {$core_top - (5 - $row) * $macro_height - (4 - $row) * $macro_gap}]
}

set srams [macros_of $macro_master]
for {set column 0} {$column < 4} {incr column} {
    lassign [lindex $columns $column] x orientation
    set inst [pick_instance $srams [format $flow_state_pattern $column]]
    place_macro_at $inst $x [lindex $row_y 0] $orientation
}
for {set bank 0} {$bank < 8} {incr bank} {
    set row [expr {1 + $bank / 2}]
    set bay [expr {$bank % 2}]
    foreach half $queue_halves offset {0 1} {
        lassign [lindex $columns [expr {2 * $bay + $offset}]] x orientation
        set inst [pick_instance $srams [format $queue_pattern $bank $half]]
        place_macro_at $inst $x [lindex $row_y $row] $orientation
    }
}

# rows, halos and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# spare sites along the south strip
set strip_top [expr {[lindex $row_y 0] - $macro_halo}]
set reserve_y [expr {($core_bottom + $strip_top - $reserve_height) / 2.0}]
set reserve_pitch [expr {($core_right - $core_left) / $reserve_count}]
set reserves {}
for {set index 0} {$index < $reserve_count} {incr index} {
    set x [snap [expr {$core_left + ($index + 0.5) * $reserve_pitch - $reserve_width / 2.0}] 0.054]
    set y [snap $reserve_y 0.27]
    lappend reserves [join [reserve_sites $x $y [expr {$x + $reserve_width}] [expr {$y + $reserve_height}]]]
}


# power grid: rails on M1 and M2, straps on M5 and M6, M6 straps as the partition's pins
# The 18 nm rails and their via stacks up to M5 hold most of the drop, so the M5 pairs stand
# about 2.7 um apart. One pair is centred on the centre line and the pitch is stretched so that
# a pair also stands just inside the halo of each side column, since the rows that end at a
# column carry the clock buffers of its register files.
set m5_width 0.12
set m5_spacing 0.072
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set side_rows_start [expr {$core_left + $macro_width + $macro_halo}]
set m5_reach [expr {$center - $side_rows_start - $m5_pair / 2.0 - 0.1}]
set m5_pitch [snap_down [expr {$m5_reach / round($m5_reach / 2.7)}] 0.002]
set m5_offset [expr {fmod($center - $core_left - ($m5_width + $m5_spacing) / 2.0, $m5_pitch)}]
puts [format "power grid: M5 pairs of %.3f um at %.3f um pitch, offset %.3f um" $m5_width $m5_pitch $m5_offset]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
# Each register file draws its current from its M4 pins through the M5 straps above it, so
# these stand twice as dense as in the rows, where they would cost routing.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing $m5_spacing -pitch 1.35 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# South pins west to east: release lane, lane from the arrival partition, drop lanes.
# North pins: clock, reset, scan, control and events.
set south [bus_list {rel_valid rel_desc rel_credit lane_valid lane_queue lane_entry lane_now
    drop_valid drop_desc drop_residence_valid drop_residence_desc}]
set north [bus_list {core_clk core_rst_n scan_en scan_in scan_out ctrl evt_pass evt_discard}]
place_pin_row $south south [expr {$core_left + 1.0}] [expr {$core_right - 1.0}] {M5 M3}
place_pin_row $north north [expr {$center - 20.0}] [expr {$center + 20.0}] {M5 M3}

report_utilization

write_floorplan_settings $::env(BUILD_DIR)/floorplan_settings.json [dict create \
    level $::env(LEVEL) \
    start_cell_area_um2 [format %.2f $cell_area] \
    signal_layers $signal_layers \
    macro_halo_um $macro_halo \
    south_pins $south \
    north_pins $north \
    reserve_boxes $reserves]
save_stage 2_floorplan
