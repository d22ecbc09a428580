# Routing procedures shared by the levels

# Clocks are propagated from here on, and the port budgets follow the tree.
proc read_routing_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    set_layer_values
}

# Global route, then repair on its wires. The route stops with an error where
# overflow is left, so no congested design goes on to detailed routing.
proc route_globally {adjustment setup_margin hold_margin} {
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    set_global_routing_layer_adjustment * $adjustment
    global_route -congestion_report_file $reports/6_groute_congestion.rpt
    estimate_parasitics -global_routing
    report_stage_timing 6_groute_before_repair

    global_route -start_incremental
    repair_design
    if {[info exists ::wide_late_nets] && $::wide_late_nets} {
        widen_late_nets
    }
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Violations in a report of the router
proc count_violations {file} {
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $channel
    return $count
}

proc route_in_detail {bottom top stage} {
    set report $::env(BUILD_DIR)/reports/${stage}_drc.rpt
    file mkdir [file dirname $report]
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    set count [count_violations $report]
    puts "route: $count violations left by the router"
    return $count
}

# Fill every row with filler cells. Decaps would go in before routing, since one
# added now can break spacing to the wires beside it.
proc fill_rows {} {
    # The sites kept for late changes get filler too, so that every row's n-well reaches a
    # tap. A late change removes the filler before it places its cells.
    foreach blockage [[ord::get_db_block] getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement
}

# The database and DEF are written before extraction, which drops the router's patches.
# The chains are traced again, with the cells that repair put on them.
proc save_final {chains blocks} {
    save_stage 8_final
    write_scan_chains $::env(BUILD_DIR)/scan_chains.json $chains $blocks
    write_verilog [stage_file 8_final.v]
    read_extracted_wires [stage_file 8_final.spef]
}

# Extracted wires for the timer, through a SPEF file as in sign-off
proc read_extracted_wires {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Signal nets on the pins of the given instances
proc instance_nets {instances} {
    set nets {}
    foreach inst $instances {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}
