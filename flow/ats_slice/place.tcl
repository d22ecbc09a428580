# Regulator slice: placement and scan chains

source flow/ats_slice/setup.tcl
read_db [stage_file 3_scan.odb]
read_sdc $::env(SDC_FUNC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

place_globally $place_density

# Spare sites next to the logic that the planned late changes join: each class's credit
# compare beside its credit counter, and the R4 decision beside the R4 time registers and
# the R5 discard flag. They are kept as hard blockages from here on, so legalization moves
# the cells that global placement put there.
proc reserve_near {patterns width height} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] left bottom
                set x [expr {$x + double($left) / $dbu}]
                set y [expr {$y + double($bottom) / $dbu}]
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "place: no cell matches $patterns"
    }
    set x0 [snap [expr {$x / $count - $width / 2.0}] 0.054]
    set y0 [snap [expr {$y / $count - $height / 2.0}] 0.27]
    return [reserve_sites $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}

set change_reserves {}
for {set class 0} {$class < 8} {incr class} {
    lappend change_reserves [reserve_near [list "u_selector.credit\\\[$class\\\]*"] 1.296 0.54]
}
lappend change_reserves [reserve_near {u_recompute.r4_arrival\\\[* u_recompute.r4_deadline\\\[* u_recompute.r4_group\\\[*} 3.24 1.08]
lappend change_reserves [reserve_near {u_recompute.r5_discard*} 2.16 0.54]
foreach box $change_reserves {
    puts "place: spare sites at [format {%.3f %.3f %.3f %.3f} {*}$box] um"
}

# The final stage fills the spare sites, so their boxes go with the database for the changes.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_boxes {}
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend spare_boxes [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]]
}
odb::dbStringProperty_create [ord::get_db_block] spare_sites [join $spare_boxes ";"]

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
