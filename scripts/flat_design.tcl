# Flat ats_top for one corner and mode, from every level's final netlist and parasitics

foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_NETLISTS FLAT_PARASITICS FLAT_SDC FLAT_CLOCKS FLAT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat design: $name is not set"
    }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set session ${mode}_$corner
if {$::env(FLAT_CLOCKS) ni {propagated ideal}} {
    error "flat design: FLAT_CLOCKS is $::env(FLAT_CLOCKS), not propagated or ideal"
}

# every input before the first read
set parasitics $::env(FLAT_PARASITICS)
if {[llength $parasitics] % 2} {
    error "flat design: FLAT_PARASITICS needs pairs of instance and file"
}
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)]
foreach {instance spef} $parasitics {
    lappend inputs $spef
}
set missing {}
foreach file [lsort -unique $inputs] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    error "flat design: missing input [join $missing {, }]"
}
file mkdir $::env(FLAT_OUT)

# libraries, netlists and link
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design ats_top

# Parasitics come first, so that the SDC's port budgets see the built tree's latency.
# The top's file is read again after the SDC, because a load set after the
# parasitics is timed wrongly until they are read once more.
set top_spef ""
foreach {instance spef} $parasitics {
    if {$instance eq "."} {
        read_spef $spef
        set top_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
if {$top_spef ne ""} {
    read_spef $top_spef
}

# Every driver must have parasitics. Placement estimates leave clock-gate outputs and
# tie cells out, so a run on them may set FLAT_PARTIAL_PARASITICS to go on with a note.
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "flat design: no count in the parasitic annotation report:\n$text"
}
# A cell output that drives no load (the spare carry of an adder, say) has no wire to
# annotate, so only drivers with loads count.
if {$unannotated > 0} {
    report_parasitic_annotation -report_unannotated > $::env(FLAT_OUT)/${session}_unannotated.txt
    set loaded 0
    set channel [open $::env(FLAT_OUT)/${session}_unannotated.txt]
    while {[gets $channel line] >= 0} {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            close $channel
            error "flat design: unannotated driver $name not found"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
            incr loaded
        }
    }
    close $channel
    puts "flat design: $unannotated unannotated drivers, $loaded of them with loads"
    set unannotated $loaded
}
set parasitics_note ""
if {$unannotated + $partial > 0} {
    set parasitics_note "$unannotated drivers with loads but without parasitics, $partial in part"
    if {![info exists ::env(FLAT_PARTIAL_PARASITICS)] || $::env(FLAT_PARTIAL_PARASITICS) ne "1"} {
        report_parasitic_annotation -report_unannotated > $::env(FLAT_OUT)/${session}_unannotated.txt
        error "flat design: $parasitics_note (see ${session}_unannotated.txt)"
    }
    puts "flat design: $parasitics_note, allowed by FLAT_PARTIAL_PARASITICS"
}
