# Top level: floorplan, power grid and pins

source flow/ats_top/setup.tcl
read_physical_views
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(LEVEL)
read_sdc $::env(SDC_FUNC)

# fixed outline
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
lassign $die_area - - die_width
lassign $core_area core_left core_bottom core_right core_top

# partition sizes from their abstracts
set block [ord::get_db_block]
set widths {}
set height 0.0
foreach name $partitions {
    lassign [macro_size [[[$block findInst $name] getMaster] getName]] width part_height
    lappend widths $width
    set height [expr {max($height, $part_height)}]
}

# Partitions west to east, the outer two flush with the core's sides. The width left over
# is shared equally by the channels, and each inner corner is rounded to the step.
set channel [expr {($core_right - $core_left - [tcl::mathop::+ {*}$widths]) / ([llength $partitions] - 1)}]
if {$channel < $least_channel} {
    error [format "channels of %.3f um, below the least of %.1f um" $channel $least_channel]
}
set last [expr {[llength $partitions] - 1}]
set spans {}
set west_widths 0.0
set index 0
foreach name $partitions width $widths {
    if {$index == 0} {
        set x $core_left
    } elseif {$index == $last} {
        set x [expr {$core_right - $width}]
    } else {
        set x [snap [expr {$core_left + $west_widths + $index * $channel}] $partition_step_x]
    }
    dict set spans $name [list $x [expr {$x + $width}]]
    set west_widths [expr {$west_widths + $width}]
    incr index
}
set partition_y [snap [expr {$core_bottom + $south_band}] $partition_step_y]
if {$partition_y + $height + $north_band > $core_top} {
    error [format "partitions reach %.3f um, closer than the north band to the core top at %.3f um" \
        [expr {$partition_y + $height}] $core_top]
}
set east_edge $core_left
dict for {name span} $spans {
    lassign $span west east
    place_macro_at [$block findInst $name] $west $partition_y R0
    puts [format "%s at x %.3f um, %.3f um east of the edge before it" $name $west [expr {$west - $east_edge}]]
    set east_edge $east
}

# Rows stop short of each partition by half a channel, so no cell lands in a channel.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [expr {$partition_step_x + $least_channel / 2.0}] -halo_width_y 1.08

# Power grid: rails and M5 and M6 straps in the bands, M7 straps, and the M8 and M9 mesh
# under the bumps. The cut pitches keep the stacked vias of M6 to M7 and M8 to M9 at the
# deck's spacing, and straps of 1.6 um on M8 and M9 need 1.0 um between them by the
# wide-metal rule, so 5.4 um is the densest pitch for a pair.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over each partition the M7 straps land on its supply pins, which are the parts of its M6
# straps under pairs every 2.7 um, one pair centred on the partition's centre line with VSS
# to the west. The top routes almost no signal over the partitions, so M7 is free there.
# The grid keeps 1 um from the partitions' sides only: with a halo above and below as well,
# the M5 straps stopped short of the rail of the row next to a partition, which was then fed
# from the channels alone.
foreach master {ats_slice ats_arrival} {
    set center [snap [expr {[lindex [macro_size $master] 0] / 2.0}] 0.054]
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {1.0 0.0 1.0 0.0}
    add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 \
        -offset [expr {fmod($center - 0.32, 2.7)}]
    add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $master -layers {M7 M8}
}
pdngen

# South pins: each release lane under its slice, and the buffer manager's group in port
# order under the arrival partition and its channels. North pins: clocks, resets, scan
# and the AXI4-Lite slave, over the middle of the die.
set south {}
set edge_inset 2.0
foreach port {0 1} name {u_slice0 u_slice1} {
    lassign [dict get $spans $name] from to
    set pins [bus_list [list rel${port}_valid rel${port}_desc rel${port}_credit]]
    place_pin_row $pins south [expr {$from + $edge_inset}] [expr {$to - $edge_inset}] {M5 M7 M3}
    lappend south {*}$pins
}
set manager {}
foreach port {0 1 2 3} {
    lappend manager {*}[bus_list [list arr${port}_valid arr${port}_desc arr${port}_credit \
        drop${port}_valid drop${port}_desc drop${port}_residence_valid drop${port}_residence_desc]]
    if {$port == 1} {
        lappend manager {*}[bus_list tod]
    }
}
set manager_from [expr {[lindex [dict get $spans u_slice1] 1] + $edge_inset}]
set manager_to [expr {[lindex [dict get $spans u_slice2] 0] - $edge_inset}]
place_pin_row $manager south $manager_from $manager_to {M5 M7 M3}
lappend south {*}$manager
foreach port {2 3} name {u_slice2 u_slice3} {
    lassign [dict get $spans $name] from to
    set pins [bus_list [list rel${port}_valid rel${port}_desc rel${port}_credit]]
    place_pin_row $pins south [expr {$from + $edge_inset}] [expr {$to - $edge_inset}] {M5 M7 M3}
    lappend south {*}$pins
}
# The partitions' scan chains get their pins above their own partition. From the
# middle, the idle chains of the outer slices missed the functional mode's 420 ps
# budget for the scan ports by 12 ps on the wire alone.
set partition_scan {}
dict for {name span} $spans {
    set pins {}
    foreach item $partition_chains {
        lassign $item instance chain bit
        if {$instance eq $name} {
            lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
    }
    lassign $span from to
    place_pin_row $pins north [expr {$from + $edge_inset}] [expr {$to - $edge_inset}] {M5 M7 M3}
    lappend partition_scan {*}$pins
}
set north {}
foreach pin [bus_list {core_clk axi_clk core_rst_n axi_rst_n scan_en scan_in scan_out
    s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
    s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr
    s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp}] {
    if {$pin ni $partition_scan} {
        lappend north $pin
    }
}
set middle [expr {$die_width / 2.0}]
place_pin_row $north north [expr {$middle - 60.0}] [expr {$middle + 60.0}] {M5 M7 M3}
lappend north {*}$partition_scan

set cell_area [scan_cell_area]
report_utilization

write_floorplan_settings $::env(BUILD_DIR)/floorplan_settings.json [dict create \
    level $::env(LEVEL) \
    start_cell_area_um2 [format %.2f $cell_area] \
    signal_layers $signal_layers \
    south_pins $south \
    north_pins $north]
save_stage 2_floorplan
