# Slack of a routed level under one set of constraints, at one corner, for comparison

source scripts/handoff_design.tcl
set_thread_count $::env(THREADS)
read_handoff_design

# The project's constraints read the grade asked for. The handed ones must carry its
# figures themselves, so they are read with no grade set.
if {[info exists ::env(HANDOFF_GRADE)]} {
    set ::env(ATS_GRADE) $::env(HANDOFF_GRADE)
} else {
    unset -nocomplain ::env(ATS_GRADE)
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(HANDOFF_GRADE)]} {
    if {![info exists ::ats_grade] || $::ats_grade ne $::env(HANDOFF_GRADE)} {
        error "handoff timing: $::env(HANDOFF_SDC) did not read grade $::env(HANDOFF_GRADE)"
    }
} elseif {[info exists ::ats_grade]} {
    error "handoff timing: $::env(HANDOFF_SDC) reads a grade of its own"
}

# setup at the slow corner, hold at the fast one
set check $::env(HANDOFF_CHECK)
set side [dict get {setup max hold min} $check]
set lines {}
lappend lines [format "clock core_clk period %.3f" [get_property [get_clocks core_clk] period]]
lappend lines [format "%s worst %.3f" $check [worst_slack -$side]]
lappend lines [format "%s total %.3f" $check [total_negative_slack -$side]]

# Every endpoint of a path from an input or to an output, since the budgets of those
# paths are what the port reference sets.
foreach {label option ports} [list from_input -from [all_inputs -no_clocks] to_output -to [all_outputs]] {
    set found {}
    foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    foreach endpoint [lsort [dict keys $found]] {
        lappend lines [format "%s %s %s %.3f" $check $label $endpoint [dict get $found $endpoint]]
    }
}

set channel [open $::env(HANDOFF_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 2] \n]
