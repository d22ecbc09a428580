# Arrival partition: floorplan, power grid and pins

source flow/ats_arrival/setup.tcl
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
lassign $core_area core_left - core_right

# table columns, flush with the core's top and side edges, pins toward the middle
lassign [macro_size $macro_master] macro_width macro_height
# The rows end a little below the margin, so the columns hang from the core's real top,
# one track pitch lower, since place_macro may move a macro by up to a pitch.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_top [expr {double([[[ord::get_db_block] getCoreArea] yMax]) / $dbu - 0.048}]
set center [snap [expr {$die_width / 2.0}] 0.054]
set srams [macros_of $macro_master]
set row 0
foreach west $west_tables east $east_tables {
    set y [expr {$core_top - (4 - $row) * $macro_height - (3 - $row) * $macro_gap}]
    place_macro_at [pick_instance $srams [format $table_pattern {*}$west]] $core_left $y MY
    place_macro_at [pick_instance $srams [format $table_pattern {*}$east]] [expr {$core_right - $macro_width}] $y R0
    incr row
}
set strip_top [expr {$core_top - 4 * $macro_height - 3 * $macro_gap - $macro_halo}]

# rows, halos and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid: rails on M1 and M2, straps on M5 and M6, M6 straps as the partition's pins
# The 18 nm rails and their via stacks up to M5 hold most of the drop, so the M5 pairs stand
# about 2.7 um apart. One pair is centred on the centre line and the pitch is stretched so that
# a pair also stands just inside the halo of each table column, since the rows that end at a
# column carry the clock buffers of its tables.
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
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# South pins west to east: lanes 0 and 1 toward their slices, the buffer manager's
# group in port order with the time of day in the middle, lanes 2 and 3.
# North pins: clock, reset, scan and the table access.
set south [bus_list {lane0_valid lane0_queue lane0_entry lane1_valid lane1_queue lane1_entry
    arr0_valid arr0_desc arr0_credit arr1_valid arr1_desc arr1_credit
    tod lane_now
    arr2_valid arr2_desc arr2_credit arr3_valid arr3_desc arr3_credit
    lane2_valid lane2_queue lane2_entry lane3_valid lane3_queue lane3_entry}]
set north [bus_list {core_clk core_rst_n scan_en scan_in scan_out
    cfg_valid cfg_write cfg_table cfg_address cfg_write_data cfg_done cfg_read_data}]
place_pin_row $south south [expr {$core_left + 0.5}] [expr {$core_right - 0.5}] {M5 M3}
place_pin_row $north north [expr {$core_left + 0.5}] [expr {$core_right - 0.5}] {M5 M3}

report_utilization

write_floorplan_settings $::env(BUILD_DIR)/floorplan_settings.json [dict create \
    level $::env(LEVEL) \
    start_cell_area_um2 [format %.2f $cell_area] \
    signal_layers $signal_layers \
    macro_halo_um $macro_halo \
    south_pins $south \
    north_pins $north]
save_stage 2_floorplan
