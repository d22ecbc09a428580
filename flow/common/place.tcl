# Placement procedures shared by the levels

# Timing-driven global placement, design repair and legalization, against the
# functional constraints with ideal clocks
proc place_level {density} {
    set_dont_use $::env(DONT_USE_CELLS)
    global_placement -timing_driven -density $density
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

proc report_stage_timing {stage} {
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at the slow corner" $stage $wns $tns $hold]
    set channel [open $reports/${stage}_timing.txt w]
    puts $channel [format "wns_ps %.1f\ntns_ps %.1f\nhold_wns_ps %.1f" $wns $tns $hold]
    close $channel
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 2 -digits 1 > $reports/${stage}_hold_paths.txt
    report_utilization
}
