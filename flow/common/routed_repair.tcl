# Repair on the routed database at one corner, named by REPAIR_CORNER, in the steps
# that REPAIR_STEPS lists, against the mode's constraints in REPAIR_SDC

# Hold cells on paths that miss setup at the slow corner are taken out before setup
# repair. Repair before routing put some of them on port paths whose registers the
# routed tree clocks earlier than the estimate did, so that no hold was left to mend
# there. The fast corner's session puts back what its own hold needs. Returns the
# nets that were joined to the buffers, which need routing again.
proc remove_late_hold_buffers {} {
    with_output_to_variable text {
        report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1
    }
    set block [ord::get_db_block]
    set names {}
    set nets {}
    foreach name [lsort -unique [regexp -all -inline {\mhold[0-9]+(?=/)} $text]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        lappend names $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
    }
    # An empty list would take out every buffer of the design.
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "repair: [llength $names] hold buffers taken out of late paths"
    return $nets
}

# Repair on the routed database, on extracted wires at the one corner that the session
# has loaded. Sign-off times each corner in a session of its own, and the port budgets
# then count from that corner's reference register, which a session with both corners
# picks differently. The steps are any of design (slew and capacitance), unbuffer,
# setup, hold, setup_misses and hold_misses. Only new and resized cells are legalized,
# and only their nets and those of removed buffers are routed again.
proc repair_routed {steps setup_margin hold_margin bottom top stage} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    set joined {}
    if {"design" in $steps} {
        repair_design
    }
    if {"unbuffer" in $steps} {
        set joined [remove_late_hold_buffers]
    }
    if {"setup" in $steps} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {"hold" in $steps} {
        repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
    }

    # Touch-ups after the other corner's session mend only what it broke, with a small
    # margin, so that they disturb that corner as little as possible.
    if {"setup_misses" in $steps && [worst_slack -max] < 0} {
        repair_timing -setup -setup_margin $::touchup_margin
    }
    if {"hold_misses" in $steps && [worst_slack -min] < 0} {
        repair_timing -hold -hold_margin $::touchup_margin {*}$::hold_repair_options
    }
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    set nets [instance_nets $changed]
    foreach name $joined {
        set net [$block findNet $name]
        if {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
        }
    }
    # Setup repair can also swap pins or rebuild a cone on unchanged masters, and then
    # takes those nets' wires out itself. Route every signal net left without wires.
    set unwired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || $net in $nets} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets $net
        incr unwired
    }
    puts "repair: $unwired nets without wires after the repair"
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "repair: [llength $changed] cells added or resized, [llength $nets] nets routed again"

    set violations 0
    if {[llength $nets]} {
        set violations [route_in_detail $bottom $top $stage]
    }
    return $violations
}

set flow_corners $::env(REPAIR_CORNER)
source flow/$::env(LEVEL)/setup.tcl
source flow/common/route.tcl
read_db [stage_file $::env(REPAIR_FROM).odb]
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# Wires first, then the constraints, as in sign-off: the port budgets count from the
# register that the constraints pick by its clock arrival.
set stage $::env(REPAIR_TO)
set spef [stage_file $stage.spef]
set ::clock_tree_built 1
read_extracted_wires $spef
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

set touchup_margin 2
lassign [split $signal_layers -] bottom top
set violations [repair_routed $::env(REPAIR_STEPS) $routed_setup_margin $routed_hold_margin $bottom $top $stage]

# Where the level asks for them, rounds of repair that route late long nets again follow
# the first setup repair at the slow corner. The router then clears what the rounds left.
if {[info exists routed_rounds] && $routed_rounds && "setup" in $::env(REPAIR_STEPS)} {
    routed_timing_rounds $routed_setup_margin $bottom $top
    set violations [route_in_detail $bottom $top $stage]
}
read_extracted_wires $spef
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
report_stage_timing $stage
save_stage $stage
if {$violations > 0} {
    error "repair: $violations violations left by the router"
}
