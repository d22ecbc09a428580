# ECO 1: a class takes part in the selector only with at least three credits

set threshold 3
set pattern {^u_selector\.credit\[%d\]\[%d\]\$}

# Output of a gate for every value of the other pins (rows) and of the credit count
# (columns). A credit pin takes its value from a table over the count.
proc gate_table {inst credit_tables other_pins} {
    set table {}
    for {set row 0} {$row < (1 << [llength $other_pins])} {incr row} {
        set line {}
        for {set count 0} {$count < 16} {incr count} {
            set values {}
            foreach {pin column} $credit_tables {
                lappend values $pin [lindex $column $count]
            }
            set index 0
            foreach pin $other_pins {
                lappend values $pin [expr {($row >> $index) & 1}]
                incr index
            }
            lappend line [cell_value $inst $values]
        }
        lappend table $line
    }
    return $table
}

# True when the count reaches the gate only through a test against zero. Synthesis folds
# that test into an AND-OR gate of the class-ready logic, so no single net carries it.
proc zero_test_only {table} {
    set decides 0
    foreach line $table {
        if {[llength [lsort -unique [lrange $line 1 end]]] != 1} {
            return 0
        }
        if {[lindex $line 0] != [lindex $line 1]} {
            set decides 1
        }
    }
    return $decides
}

# The table that the gate must give once the test is against the threshold
proc threshold_table {table threshold} {
    set wanted {}
    foreach line $table {
        set row {}
        for {set count 0} {$count < 16} {incr count} {
            lappend row [lindex $line [expr {$count >= $threshold ? 15 : 0}]]
        }
        lappend wanted $row
    }
    return $wanted
}

set classes 0
while {![catch {find_instance [format $pattern $classes 0]}]} {
    incr classes
}
if {$classes == 0} {
    error "eco1: no credit registers found"
}
puts "eco1: $classes classes"

set below_threshold {}
set above_threshold {}
for {set count 0} {$count < 16} {incr count} {
    lappend below_threshold [expr {$count < $threshold}]
    lappend above_threshold [expr {$count >= $threshold}]
}
set unread {}
set entries 0

for {set class 0} {$class < $classes} {incr class} {
    set flops [lmap bit {0 1 2 3} {find_instance [format $pattern $class $bit]}]

    # register outputs for every count
    set counts {}
    for {set count 0} {$count < 16} {incr count} {
        set leaves {}
        foreach flop $flops bit {0 1 2 3} {
            dict set leaves {*}[register_leaf $flop [expr {($count >> $bit) & 1}]]
        }
        lappend counts $leaves
    }

    # nets that depend on the count alone, and the gates where other signals join them
    set block [ord::get_db_block]
    set cone [dict create]
    foreach flop $flops {
        set net [[output_iterm $flop] getNet]
        dict set cone [$net getName] $net
    }
    set work [dict values $cone]
    set joins [dict create]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach load [signal_loads $net] {
            set inst [$load getInst]
            if {[is_register $inst]} continue
            set inside 1
            foreach iterm [input_iterms $inst] {
                if {![dict exists $cone [[$iterm getNet] getName]]} {
                    set inside 0
                }
            }
            if {$inside} {
                set output [[output_iterm $inst] getNet]
                if {![dict exists $cone [$output getName]]} {
                    dict set cone [$output getName] $output
                    lappend work $output
                }
                dict unset joins [$inst getName]
            } else {
                dict set joins [$inst getName] $inst
            }
        }
    }

    # the class-ready entries among the joins
    set below_net ""
    set above_net ""
    set found 0
    foreach inst [dict values $joins] {
        set credit_tables {}
        set other_pins {}
        foreach iterm [input_iterms $inst] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $cone [$net getName]]} {
                lappend credit_tables $pin [lmap leaves $counts {net_value $net $leaves}]
            } else {
                lappend other_pins $pin
            }
        }
        set table [gate_table $inst $credit_tables $other_pins]
        if {![zero_test_only $table]} continue
        set wanted [threshold_table $table $threshold]

        # One credit pin on the new compare is tried first, then all of them. Synthesis
        # may hand the gate the count's test against zero in either sense, so the
        # inverse compare (credit >= 3) is tried where (credit < 3) fits no pin.
        set choice ""
        set pins [dict keys $credit_tables]
        set trials [concat [lmap pin $pins {list $pin}] [list $pins]]
        foreach sense {below above} {
            set column [expr {$sense eq "below" ? $below_threshold : $above_threshold}]
            foreach trial $trials {
                set tables $credit_tables
                foreach pin $trial {
                    dict set tables $pin $column
                }
                if {[gate_table $inst $tables $other_pins] eq $wanted} {
                    set choice $trial
                    break
                }
            }
            if {$choice ne ""} break
        }
        if {$choice eq ""} {
            error "eco1: class $class, no rewiring of [plain_name $inst] gives the threshold"
        }
        # (credit < 3) from the register outputs: both low bits set, or a high bit, counts 3 or more
        set vt [lindex [split [[$inst getMaster] getName] _] end]
        if {$sense eq "below" && $below_net eq ""} {
            set below_name eco1_class${class}_below_threshold
            lassign [cell_location $inst] x y
            set below_cell [add_cell OA211x2_ASAP7_75t_$vt eco1_class${class}_compare $x $y]
            set below_net [add_net $below_name]
            set outputs [lmap flop $flops {[output_iterm $flop] getNet}]
            connect_pin $below_cell A1 [lindex $outputs 1]
            connect_pin $below_cell A2 [lindex $outputs 0]
            connect_pin $below_cell B [lindex $outputs 3]
            connect_pin $below_cell C [lindex $outputs 2]
            connect_pin $below_cell Y $below_net
            set check [lmap leaves $counts {net_value $below_net $leaves}]
            if {$check ne $below_threshold} {
                error "eco1: class $class, the new compare gives $check"
            }
        }
        # (credit >= 3), the inverse compare
        if {$sense eq "above" && $above_net eq ""} {
            set above_name eco1_class${class}_above_threshold
            lassign [cell_location $inst] x y
            set above_cell [add_cell OAI211xp5_ASAP7_75t_$vt eco1_class${class}_compare_inverse $x $y]
            set above_net [add_net $above_name]
            set outputs [lmap flop $flops {[output_iterm $flop] getNet}]
            connect_pin $above_cell A1 [lindex $outputs 1]
            connect_pin $above_cell A2 [lindex $outputs 0]
            connect_pin $above_cell B [lindex $outputs 3]
            connect_pin $above_cell C [lindex $outputs 2]
            connect_pin $above_cell Y $above_net
            set check [lmap leaves $counts {net_value $above_net $leaves}]
            if {$check ne $above_threshold} {
                error "eco1: class $class, the inverse compare gives $check"
            }
        }
        set new_net [expr {$sense eq "below" ? $below_net : $above_net}]
        set new_name [expr {$sense eq "below" ? $below_name : $above_name}]
        foreach pin $choice {
            lappend unread [[[$inst findITerm $pin] getNet] getName]
            connect_pin $inst $pin $new_net
        }

        # the gate as wired now, from the register outputs
        set tables {}
        foreach pin $pins {
            lappend tables $pin [lmap leaves $counts {net_value [[$inst findITerm $pin] getNet] $leaves}]
        }
        if {[gate_table $inst $tables $other_pins] ne $wanted} {
            error "eco1: class $class, [plain_name $inst] misses the threshold after rewiring"
        }
        puts "eco1: class $class enters at [plain_name $inst] ([[$inst getMaster] getName]),\
            pins [join $choice {, }] now read $new_name"
        incr found
    }
    if {$found == 0} {
        error "eco1: class $class, no gate takes the credit count through a test against zero"
    }
    incr entries $found
}

# gates that only the old test read
foreach name [lsort -unique $unread] {
    sweep_unread [[ord::get_db_block] findNet $name]
}
puts "eco1: $entries entries rewired, [llength $::eco_added] cells added, [llength $::eco_removed] removed\
    ([join $::eco_removed {, }])"
