# Clock latency, skew and port-register spread of the flat ats_top, and the
# clock-path slew where the SDC limits it; one corner and mode a session

source scripts/flat_design.tcl

# grade that the constraints read, none in a mode that reads no grade
set grade [expr {[info exists ::ats_grade] ? $::ats_grade : "none"}]
set core_period [get_property [get_clocks core_clk] period]

set report [open $::env(FLAT_OUT)/$session.txt w]
puts $report "Clocks of the flat ats_top, $mode mode, $corner corner, grade $grade, $::env(FLAT_CLOCKS) clocks (times in ps)"

# Ports whose registers count for the spread. Clocks, resets and scan pins have none.
set skipped_ports {core_clk axi_clk core_rst_n axi_rst_n scan_en scan_in* scan_out*}

proc skipped {port} {
    foreach pattern $::skipped_ports {
        if {[string match $pattern [get_full_name $port]]} {
            return 1
        }
    }
    return 0
}

# Without LEF views the SRAMs are known by their Liberty memory attribute.
proc is_sram {instance} {
    return [expr {[get_property $instance is_macro] || [get_property $instance is_memory]}]
}

proc is_register {instance} {
    return [expr {[get_property $instance is_sequential] && ![get_property $instance is_clock_gate]}]
}

# Registers reached from a net through logic, forwards to data pins or backwards to
# outputs. A walk stops at registers, clock gates and partition pins.
proc port_registers {net direction} {
    set found {}
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set filter [expr {$direction eq "forward" ? "direction==input" : "direction==output"}]
        foreach pin [get_pins -quiet -of_objects $net -filter "is_hierarchical==0 && $filter"] {
            set instance [get_cells -of_objects $pin]
            set name [get_full_name $instance]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[is_register $instance]} {
                if {$direction eq "backward" || ![get_property $pin is_register_clock]} {
                    lappend found $instance
                }
                continue
            }
            if {[get_property $instance is_clock_gate] || [is_sram $instance]} continue
            set side [expr {$direction eq "forward" ? "direction==output" : "direction==input"}]
            foreach next [get_pins -quiet -of_objects $instance -filter $side] {
                set next_net [get_nets -quiet -of_objects $next]
                if {$next_net ne ""} {
                    lappend nets $next_net
                }
            }
        }
    }
    return $found
}

# Early and late arrival of the clock's rising edge at a register clock pin
proc clock_arrival {pin clock} {
    set head "([get_name $clock] ^) r "
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock report: no arrival of [get_name $clock] at [get_full_name $pin]:\n$text"
    }
    set edge [lindex [$clock waveform] 0]
    return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

proc statistics {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [list $count $low $high $mean]
}

# port registers
set port_cells [dict create]
foreach port [all_inputs] {
    if {[skipped $port]} continue
    foreach instance [port_registers [get_nets -of_objects $port] forward] {
        dict set port_cells [get_full_name $instance] 1
    }
}
foreach port [all_outputs] {
    if {[skipped $port]} continue
    foreach instance [port_registers [get_nets -of_objects $port] backward] {
        dict set port_cells [get_full_name $instance] 1
    }
}
puts $report "[dict size $port_cells] registers on port paths"

# latency at each register clock pin: early, late and the midpoint
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set registers {}
    set macros {}
    set port_latencies {}
    set early_values {}
    set late_values {}
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    puts $report ""
    puts $report [format "clock %s, period %.1f ps, %d register clock pins" $name $period [llength $pins]]

    # With ideal clocks the timer's late arrival still follows the unbuffered nets, so
    # only the counts mean anything then.
    if {$::env(FLAT_CLOCKS) ne "propagated"} {
        puts $report "  ideal clocks: latency and skew are the SDC's, not measured"
        continue
    }
    foreach pin $pins {
        set instance [get_cells -of_objects $pin]
        if {[get_property $instance is_clock_gate]} continue
        lassign [clock_arrival $pin $clock] early late
        set middle [expr {($early + $late) / 2.0}]
        if {[is_sram $instance]} {
            lappend macros $middle
            continue
        }
        lappend registers $middle
        lappend early_values $early
        lappend late_values $late
        if {[dict exists $port_cells [get_full_name $instance]]} {
            lappend port_latencies $middle
        }
    }
    if {![llength $registers]} {
        error "clock report: clock $name reaches no register"
    }

    lassign [statistics $registers] count low high mean
    puts $report [format "  registers          %6d  insertion delay min %.1f (early %.1f) max %.1f (late %.1f) mean %.1f" \
        $count $low [tcl::mathfunc::min {*}$early_values] $high [tcl::mathfunc::max {*}$late_values] $mean]
    puts $report [format "  skew               %.1f between midpoints, %.1f from earliest to latest" \
        [expr {$high - $low}] [expr {[tcl::mathfunc::max {*}$late_values] - [tcl::mathfunc::min {*}$early_values]}]]
    if {[llength $macros]} {
        lassign [statistics $macros] macro_count macro_low macro_high macro_mean
        puts $report [format "  SRAMs              %6d  latency min %.1f max %.1f mean %.1f" \
            $macro_count $macro_low $macro_high $macro_mean]
    }
    if {[llength $port_latencies]} {
        lassign [statistics $port_latencies] port_count port_low port_high port_mean
        set deviation [expr {max($port_high - $mean, $mean - $port_low)}]
        puts $report [format "  port registers     %6d  latency min %.1f max %.1f, spread %.1f, %.1f (%.1f%% of the period) from the mean of all registers" \
            $port_count $port_low $port_high [expr {$port_high - $port_low}] $deviation [expr {100.0 * $deviation / $period}]]
    } else {
        puts $report "  port registers          0"
    }
    foreach check {setup hold} {
        with_output_to_variable text [list report_clock_skew -$check -clock $clock -digits 1]
        puts $report "  skew at $check checks, register pairs with a path:"
        foreach line [split [string trim $text] "\n"] {
            puts $report "    $line"
        }
    }
}

# Clock-path slew, only where the SDC limits it
# Where the SDC gives several clock-path limits, the smallest one holds for every clock.
set limit ""
set channel [open $::env(FLAT_SDC)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]} {
        if {![regexp {\s(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s} $line -> value]} {
            error "clock report: no value in '$line'"
        }
        if {$limit eq "" || $value < $limit} {
            set limit $value
        }
    }
}
close $channel

set over {}
if {$limit eq ""} {
    puts $report "\nclock-path slew: the SDC sets no limit, so it is not measured"
} else {
    set checked 0
    foreach pin [get_pins -hierarchical -quiet -filter "is_clock==1 && is_hierarchical==0" *] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr checked
        if {$slew > $limit} {
            lappend over [list $slew [get_full_name $pin]]
        }
    }
    if {!$checked} {
        error "clock report: no clock-tree pin found for the slew check"
    }
    puts $report [format "\nclock-path slew: %d pins of the clock tree against the limit of %.1f ps, %d over" \
        $checked $limit [llength $over]]
    foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
        puts $report [format "  %.1f  %s" {*}$item]
    }
}
close $report

# The result file is written last, so that a session that stops early leaves none.
set result [open $::env(FLAT_OUT)/$session.result w]
puts $result "mode $mode"
puts $result "corner $corner"
puts $result "clocks $::env(FLAT_CLOCKS)"
puts $result "grade $grade"
puts $result [format "core_clk_period_ps %.1f" $core_period]
puts $result "slew_limit_ps [expr {$limit eq "" ? "none" : $limit}]"
puts $result "slew_over [llength $over]"
puts $result "note $parasitics_note"
close $result
puts "clock report $session: [llength $over] clock-tree pins over the slew limit ([expr {$limit eq "" ? "none" : $limit}])"
