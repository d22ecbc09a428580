# Hand-off SDC: a level's constraints with the port reference resolved for one corner

source scripts/handoff_design.tcl
set_thread_count $::env(THREADS)
read_handoff_design

set corner $::env(HANDOFF_CORNER)
set grade $::env(HANDOFF_GRADE)
set source_sdc $::env(HANDOFF_SDC_IN)
set channel [open $source_sdc]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# The constraints are read as sign-off reads them, with the tree built and the clocks
# propagated, so that each budget's reference is the register that sign-off times from.
set ::env(ATS_GRADE) $grade
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# A mode that reads the speed grade must have read the one asked for.
set graded [expr {[lsearch -regexp $lines {^\s*source\s+\S*grade\.tcl\s*$}] >= 0}]
if {$graded && (![info exists ::ats_grade] || $::ats_grade ne $grade)} {
    error "handoff sdc: $source_sdc was read at grade [expr {[info exists ::ats_grade] ? $::ats_grade : "none"}], not $grade"
}

# the words that each reference variable stands for
set references {}
foreach line $lines {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} continue
    lassign [set ::$name] clock_option clock_name pin_option pin
    if {$pin_option ne "-reference_pin"} {
        error "handoff sdc: $clock has no clock tree in $::env(HANDOFF_NETLIST), so its reference can't be resolved"
    }
    set pin_name [string map {outside reference} $name]
    if {$pin_name eq $name} {
        set pin_name ${name}_reference
    }
    set mean [format %.1f [mean_clock_arrival $clock]]
    set text [list \
        "# $clock budgets count from the register nearest its mean clock arrival ($mean ps at the $corner corner)." \
        "set $pin_name \[get_pins {[get_full_name $pin]}\]"]
    dict set references $name [list "-clock $clock_name -reference_pin \$$pin_name" [join $text \n]]
}
if {![dict size $references]} {
    error "handoff sdc: $source_sdc sets no port reference"
}

# The grade's file is replaced by the figures that it gave, since the chip has no copy of it.
# So is every budget that it worked out as a share of the period.
set body [join [lrange $lines 1 end] \n]
set output {}
lappend output [lindex $lines 0]
if {$graded} {
    lappend output "# Written by scripts/handoff_sdc.tcl from $source_sdc for the $corner corner of the routed layout,"
    lappend output "# at speed grade $grade (core_clk [format %g [get_property [get_clocks core_clk] period]] ps)."
} else {
    lappend output "# Written by scripts/handoff_sdc.tcl from $source_sdc for the $corner corner of the routed layout."
}
foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} continue
    if {[regexp {^\s*source\s+\S*grade\.tcl\s*$} $line]} {
        foreach name {core_period axi_period} {
            if {[regexp "\\\$$name\\M" $body]} {
                lappend output "set $name [set ::$name]"
            }
        }
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[ats_share\s[^]]*\]\s*$} $line -> name]} {
        lappend output "set $name [set ::$name]"
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival} $line -> name]} {
        lappend output [lindex [dict get $references $name] 1]
        continue
    }
    dict for {name resolved} $references {
        set line [string map [list "{*}\$$name" [lindex $resolved 0]] $line]
    }
    lappend output $line
}

# Nothing of the sign-off command's procedures may be left, since the chip has no copy of them.
set text [join $output \n]
foreach word [concat {at_mean_arrival mean_clock_arrival signoff grade.tcl ats_share ats_grade ATS_GRADE} \
        [lmap name [dict keys $references] {string cat \$ $name}]] {
    if {[string first $word $text] >= 0} {
        error "handoff sdc: '$word' is still in the constraints written for $source_sdc"
    }
}

set channel [open $::env(HANDOFF_SDC_OUT) w]
puts $channel $text
close $channel
puts "handoff sdc: $::env(HANDOFF_SDC_OUT) with [dict size $references] references resolved"
