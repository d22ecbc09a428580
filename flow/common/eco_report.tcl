# Slack through the cells that a late change added or rewired, at one corner

set flow_corners $::env(REPORT_CORNER)
source flow/$::env(LEVEL)/setup.tcl
source flow/common/eco.tcl
read_db [stage_file $::env(REPORT_STAGE).odb]
set_layer_values
read_spef [stage_file $::env(REPORT_STAGE).spef]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set channel [open $::env(ECO_CELLS)]
set lines [split [string trim [read $channel]] \n]
close $channel

# spare sites that the floorplan kept, as boxes in microns
set channel [open $::env(ECO_RESERVES)]
if {![regexp {"reserve_boxes":\s*\[([^]]*)\]} [read $channel] -> boxes]} {
    error "eco: no spare boxes in $::env(ECO_RESERVES)"
}
close $channel
set reserves [regexp -all -inline {[0-9.]+ [0-9.]+ [0-9.]+ [0-9.]+} $boxes]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Where an added cell landed: its spare box if any, and how far it is from the nearest
# cell that it is wired to
proc landing {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set spare -
    set index 0
    foreach reserve $::reserves {
        lassign $reserve left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set spare $index
        }
        incr index
    }
    set nearest ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set distance [cell_distance $inst [$other getInst]]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
    }
    return [list [format %.2f $x] [format %.2f $y] $spare [expr {$nearest eq "" ? "-" : [format %.2f $nearest]}]]
}

set report [open $::env(ECO_REPORT) w]
puts $report [format "%-8s %-40s %-24s %8s %8s %8s %8s %5s %7s  %s" kind cell master setup_ps hold_ps x_um y_um spare near_um \
    "setup endpoint"]
foreach line $lines {
    lassign $line kind name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts $report [format "%-8s %-40s %-24s %8s %8s" $kind $name - - -]
        continue
    }
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set late [find_timing_paths -through $pin -path_delay max]
    set early [find_timing_paths -through $pin -path_delay min]
    set setup [expr {[llength $late] ? [format %.1f [get_property $late slack]] : "-"}]
    set hold [expr {[llength $early] ? [format %.1f [get_property $early slack]] : "-"}]
    set endpoint [expr {[llength $late] ? [get_full_name [get_property $late endpoint]] : "-"}]
    lassign [landing $inst] x y spare near
    puts $report [format "%-8s %-40s %-24s %8s %8s %8s %8s %5s %7s  %s" $kind $name [[$inst getMaster] getName] \
        $setup $hold $x $y $spare $near $endpoint]
}
close $report
puts "eco: slack through the changed cells in $::env(ECO_REPORT)"
