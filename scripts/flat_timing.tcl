# Setup and hold of the flat ats_top, one corner and mode a session

# Port budgets count from the mean clock arrival at the top's own registers, as in
# the top's own sign-off, where the partitions are macros and left out. The helper
# that the constraints source would take every register of the flat netlist, whose
# mean lies elsewhere, so it is handed the top's registers alone.
set partition_instances {}
foreach {instance spef} $::env(FLAT_PARASITICS) {
    if {$instance ne "."} {
        lappend partition_instances $instance
    }
}

proc in_partition {pin} {
    return [expr {[lindex [split [get_full_name $pin] /] 0] in $::partition_instances}]
}

namespace eval ::clock_arrival {}
proc ::clock_arrival::all_registers {args} {
    set pins {}
    foreach pin [::all_registers {*}$args] {
        if {![in_partition $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

source scripts/flat_design.tcl

# Reference check: an input's budget must start from the top's own register nearest
# their mean latency, both counted here apart from the helper. Returns the mean and
# the distance of the nearest register from it.
proc top_register_mean {clock} {
    set head "([get_name $clock] ^) r "
    set edge [lindex [$clock waveform] 0]
    set latencies {}
    foreach pin [::all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[in_partition $pin]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        lappend latencies [expr {($early + $late) / 2.0 - $edge}]
    }
    if {![llength $latencies]} {
        error "flat timing: no register of the top on [get_name $clock]"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set nearest [tcl::mathfunc::min {*}[lmap latency $latencies {expr {abs($latency - $mean)}}]]
    return [list $mean $nearest]
}

# Launch clock of the first path from an input port, and the clock latency that its
# budget starts from: the time of the external delay less the delay and the edge.
# That is the reference register's late latency on a max path and its early one on a
# min path.
proc input_reference {port side} {
    with_output_to_variable text [list report_checks -from $port -path_delay $side -format full_clock -digits 3]
    if {![regexp {Startpoint: \S+ \(input port clocked by (\S+)\)} $text -> clock]} {
        return ""
    }
    set edge ""
    foreach line [split $text "\n"] {
        if {$edge eq "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \(rise edge\)} $line -> delay time]} {
            set edge $time
        }
        if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S+\s+input external delay} $line -> delay time]} {
            return [list $clock [expr {$time - $delay - $edge}]]
        }
    }
    return ""
}

set reference_lines {}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set references {}
    foreach port [all_inputs] {
        if {[llength [get_clocks -quiet [get_full_name $port]]] || [dict size $references] == [llength [all_clocks]]} continue
        set late [input_reference $port max]
        set early [input_reference $port min]
        if {$late eq "" || $early eq ""} continue
        set clock [lindex $late 0]
        if {![dict exists $references $clock]} {
            dict set references $clock [list [get_full_name $port] [expr {([lindex $late 1] + [lindex $early 1]) / 2.0}]]
        }
    }
    if {![dict size $references]} {
        error "flat timing: no input port with a budget against a propagated clock"
    }
    dict for {clock item} $references {
        lassign $item port latency
        lassign [top_register_mean [get_clocks $clock]] mean nearest
        lappend reference_lines [format "reference_%s_ps %.2f" $clock $latency] [format "top_mean_%s_ps %.2f" $clock $mean]
        puts [format "flat timing: %s budgets count from %.1f ps (%s), the top's registers' mean is %.1f ps, the nearest %.1f ps off" \
            $clock $latency $port $mean $nearest]
        if {abs($latency - $mean) > $nearest + 0.5} {
            error [format "flat timing: port budgets of %s count from %.1f ps, not from the top's own mean of %.1f ps" \
                $clock $latency $mean]
        }
    }
}

# grade that the constraints read, none in a mode that reads no grade
set grade [expr {[info exists ::ats_grade] ? $::ats_grade : "none"}]
set core_period [get_property [get_clocks core_clk] period]

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# worst paths beside the figures
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(FLAT_OUT)/${session}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(FLAT_OUT)/${session}_hold_paths.txt
check_setup -verbose > $::env(FLAT_OUT)/${session}_check_setup.txt

# The result file is written last, so that a session that stops early leaves none.
set result [open $::env(FLAT_OUT)/$session.result w]
puts $result "mode $mode"
puts $result "corner $corner"
puts $result "clocks $::env(FLAT_CLOCKS)"
puts $result "grade $grade"
puts $result [format "core_clk_period_ps %.1f" $core_period]
puts $result [format "setup_wns_ps %.2f" $setup_wns]
puts $result [format "setup_tns_ps %.2f" $setup_tns]
puts $result [format "hold_wns_ps %.2f" $hold_wns]
puts $result [format "hold_tns_ps %.2f" $hold_tns]
foreach line $reference_lines {
    puts $result $line
}
puts $result "note $parasitics_note"
close $result
puts [format "flat timing %s, grade %s (core_clk %.1f ps): setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $session $grade $core_period $setup_wns $setup_tns $hold_wns $hold_tns]
