# Placement procedures shared by the levels

# Timing-driven global placement against the functional constraints with ideal clocks
proc place_globally {density} {
    global_placement -timing_driven -density $density
}

# Design repair and legalization once the scan nets stand
proc finish_placement {} {
    # Sign-off wants a buffer between every port that switches and its logic. Later
    # setup repair took some of them out again, so they are marked dont_touch.
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    buffer_ports -inputs -outputs
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    # Where the placer's own repair had already put a buffer on a port, no new one comes,
    # and setup repair later took that buffer out (lane_valid of the slice at 800 ps). The
    # buffer next to each port is therefore kept, new or not.
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }
    }
    estimate_parasitics -placement
    repair_design
    detailed_placement
    optimize_mirroring
    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
    check_placement
    check_power_grid -net VDD
    check_power_grid -net VSS
    estimate_parasitics -placement
}

# Slack, cell area and, once the tree stands, clock figures of a stage, at the corners
# that the session has loaded
proc report_stage_timing {stage} {
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    set corners [join $::flow_corners -]
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]
    set hold_tns [total_negative_slack -min]
    set area [cell_area]
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, cell area %.0f um2 (%s)" \
        $stage $wns $tns $hold $hold_tns $area $corners]
    set channel [open $reports/${stage}_${corners}_timing.txt w]
    puts $channel [format "wns_ps %.1f\ntns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f\ncell_area_um2 %.0f" \
        $wns $tns $hold $hold_tns $area]
    close $channel
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_${corners}_setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_${corners}_hold_paths.txt
    if {[info exists ::clock_tree_built]} {
        report_clock_latency -digits 1 > $reports/${stage}_${corners}_clock.txt
        report_clock_skew -digits 1 >> $reports/${stage}_${corners}_clock.txt
    }
    report_utilization
}

# Standard cells without fill and taps
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}
