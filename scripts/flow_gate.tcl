# Flow gate: reads a stage's database and writes what CI holds it to
# Environment: LEVEL, BUILD_DIR, GATE_STAGE (database name without .odb), GATE_OUT

source flow/$::env(LEVEL)/setup.tcl
read_db $::env(BUILD_DIR)/$::env(GATE_STAGE).odb

# constraints, as the routed stages read them
set routed [expr {[string index $::env(GATE_STAGE) 0] >= 5}]
if {$routed} {
    set ::clock_tree_built 1
}
puts "gate: reading constraints"
read_sdc $::env(SDC_FUNC)
puts "gate: constraints read"
if {$routed} {
    set_propagated_clock [all_clocks]
}

set out $::env(GATE_OUT)
set channel [open $out w]

# unconstrained endpoints and other timing set-up faults
set setup_report $out.check_setup
check_setup -verbose > $setup_report

# An asynchronous input is bounded by set_max_delay rather than an input delay, and an input
# that drives nothing (the AXI address's byte bits) has no path; the timer lists both, so each
# listed item is kept only when no timed path covers it.
proc covered {name} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"
            && [llength [[$bterm getNet] getITerms]] == 0} {
            return 1
        }
        if {[llength [find_timing_paths -from $port]] > 0 || [llength [find_timing_paths -to $port]] > 0} {
            return 1
        }
        return 0
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [llength [find_timing_paths -to $pin]] > 0} {
        return 1
    }
    return 0
}
set open_report $out.check_setup_open
set input [open $setup_report]
set output [open $open_report w]
set heading ""
while {[gets $input line] >= 0} {
    if {[string match "Warning:*" $line]} {
        set heading $line
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {![covered $name]} {
        puts $output "$heading $name"
    } else {
        puts "gate: $name is covered by a timed path or drives nothing"
    }
}
close $input
close $output
puts $channel "check_setup_file $open_report"

# placement legality
if {[catch {check_placement} message]} {
    puts $channel "placement_error [string map {"\n" " "} $message]"
} else {
    puts $channel "placement_ok 1"
}

# supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts $channel "grid_error_$net [string map {"\n" " "} $message]"
    } else {
        puts $channel "grid_ok_$net 1"
    }
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
puts $channel "unconnected_supply_pins $unconnected"

# macros inside the core, placed and fixed
set bad_macros 0
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "gate: macro [$inst getName] outside the core or unplaced"
        incr bad_macros
    }
}
puts $channel "illegal_macros $bad_macros"

# signal nets with two or more pins and no wires (routed stages only)
set unrouted 0
if {[string index $::env(GATE_STAGE) 0] >= 7} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 20} {
                puts "gate: unrouted net [$net getName]"
            }
        }
    }
}
puts $channel "unrouted_nets $unrouted"
close $channel
puts "gate: done"
