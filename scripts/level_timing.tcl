# Setup and hold of one partition from its final netlist and parasitics, one corner and mode a session

foreach name {TIMING_LEVEL TIMING_MODE TIMING_CORNER TIMING_LIBS TIMING_NETLIST TIMING_SPEF TIMING_SDC TIMING_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "level timing: $name is not set"
    }
}
set session $::env(TIMING_MODE)_$::env(TIMING_CORNER)
set spef $::env(TIMING_SPEF)
foreach file [concat $::env(TIMING_LIBS) $::env(TIMING_NETLIST) $spef $::env(TIMING_SDC)] {
    if {![file readable $file]} {
        error "level timing: missing input $file"
    }
}

# libraries, netlist, parasitics and constraints
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_LEVEL)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read once more.
read_spef $spef

with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "level timing: no count in the parasitic annotation report:\n$text"
}

# grade that the constraints read, none in a mode that reads no grade
set grade [expr {[info exists ::ats_grade] ? $::ats_grade : "none"}]
set core_period [get_property [get_clocks core_clk] period]

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(TIMING_OUT)/${session}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(TIMING_OUT)/${session}_hold_paths.txt

# The result file is written last, so that a session that stops early leaves none.
set result [open $::env(TIMING_OUT)/$session.result w]
puts $result "mode $::env(TIMING_MODE)"
puts $result "corner $::env(TIMING_CORNER)"
puts $result "clocks propagated"
puts $result "grade $grade"
puts $result [format "core_clk_period_ps %.1f" $core_period]
puts $result [format "setup_wns_ps %.2f" $setup_wns]
puts $result [format "setup_tns_ps %.2f" $setup_tns]
puts $result [format "hold_wns_ps %.2f" $hold_wns]
puts $result [format "hold_tns_ps %.2f" $hold_tns]
if {$unannotated > 0} {
    puts $result "note $unannotated drivers without parasitics, loaded or not"
}
close $result
puts [format "level timing %s %s, grade %s (core_clk %.1f ps): setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $::env(TIMING_LEVEL) $session $grade $core_period $setup_wns $setup_tns $hold_wns $hold_tns]
