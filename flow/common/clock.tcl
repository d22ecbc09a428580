# Clock tree procedures shared by the levels

# The tree runs on M5 with strong buffers. The SRAMs come off the clock net while the
# tree is built and go back on the register tree after, so that they do not get a
# macro tree of their own that arrives long before the flops. Their clock pins load
# 25 fF each, too much to add to a leaf, so each SRAM gets a buffer of its own next to
# its clock pins. The buffer hangs one level above the nearest leaf buffer, which makes
# up for its heavier load, and the SRAM's slow read starts no later than the flops.
proc build_clock_tree {macro_masters buffers root_buffer max_skew {cluster_diameter {}}} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm core_clk] getNet]
    set macro_pins {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $macro_masters} {
            dict lappend macro_pins $inst $iterm
            $iterm disconnect
        }
    }
    set options {}
    if {$cluster_diameter ne ""} {
        lappend options -sink_clustering_max_diameter $cluster_diameter
    }
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -sink_clustering_enable -max_skew $max_skew \
        {*}$options
    set leaves [clock_leaf_buffers $clock_net]
    set master [[ord::get_db] findMaster $root_buffer]
    dict for {inst iterms} $macro_pins {
        lassign [[lindex $iterms 0] getAvgXY] found x y
        set nearest ""
        set best 0
        foreach leaf $leaves {
            lassign [inst_center $leaf] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
        set source [[$nearest findITerm A] getNet]
        set driver [net_driver $source]
        if {$driver ne ""} {
            set source [[[$driver getInst] findITerm A] getNet]
        }
        set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
    }
    global_connect
    detailed_placement
    set_propagated_clock [all_clocks]
    return [dict size $macro_pins]
}

# Buffers of a clock tree that drive register clock pins
proc clock_leaf_buffers {root_net} {
    set leaves {}
    set frontier [list $root_net]
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKBUF|INV|CKINV)} $master]} {
                set output [[$inst getFirstOutput] getNet]
                set drives_registers 0
                foreach load [$output getITerms] {
                    if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
                        set drives_registers 1
                        break
                    }
                }
                if {$drives_registers} {
                    lappend leaves $inst
                }
                lappend frontier $output
            }
        }
    }
    return $leaves
}

# Port budgets follow the tree, so the constraints are read again once it stands.
# Hold is repaired with a margin for the wires to come; the SRAMs' own 50 ps of hold
# comes from their Liberty.
proc time_after_tree {sdc setup_margin hold_margin} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    estimate_parasitics -placement
}

# Arrival of a clock's rising edge at a pin, midway between early and late, at one
# corner of the session; empty where the clock does not reach the pin
proc pin_clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Clock arrival at the partitions' clock pins and its spread, at each corner
proc report_partition_clock_pins {partitions clock corners} {
    foreach corner $corners {
        set arrivals {}
        foreach name $partitions {
            set arrival [pin_clock_arrival [get_pins $name/$clock] $clock $corner]
            lappend arrivals $arrival
            puts [format "clock: %s at %s/%s %.1f ps (%s)" $clock $name $clock $arrival $corner]
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts [format "clock: %s spread over the partition pins %.1f ps (%s)" $clock $spread $corner]
    }
}

# Mean clock arrival at the registers of each partition, from its pin in, at each
# corner. It is read from the partition's routed database and parasitics in a session
# of its own, with the partition's constraints, so it is the mean that the partition's
# own port budgets count from. The views give only the earliest and latest sink, whose
# midpoint lay 14 to 20 ps off the mean.
proc partition_insertion {masters clock corners} {
    set saved [array get ::env]
    set top_dir $::env(BUILD_DIR)
    set sessions {}
    foreach master $masters {
        set dir [file dirname $top_dir]/$master
        foreach corner $corners {
            set script $top_dir/insertion_${master}_$corner.tcl
            set channel [open $script w]
            puts $channel "set flow_corners $corner"
            puts $channel "source flow/$master/setup.tcl"
            puts $channel "read_db $dir/8_final.odb"
            puts $channel "set_layer_values"
            puts $channel "read_spef $dir/8_final.spef"
            puts $channel "set ::clock_tree_built 1"
            puts $channel "read_sdc constraints/$master.func.sdc"
            puts $channel "set_propagated_clock \[all_clocks\]"
            puts $channel "puts \"insertion \[mean_clock_arrival $clock\]\""
            close $channel
            set ::env(LEVEL) $master
            set ::env(BUILD_DIR) $dir
            set ::env(SDC_FUNC) constraints/$master.func.sdc
            set command [list [info nameofexecutable] -exit -no_splash -threads 1 $script]
            dict set sessions $master $corner [open "|$command 2>@1" r]
            array set ::env $saved
        }
    }
    set insertion {}
    dict for {master channels} $sessions {
        dict for {corner channel} $channels {
            set text [read $channel]
            catch {close $channel}
            if {![regexp {insertion ([-0-9.eE+]+)} $text -> value] || $value <= 0} {
                error "clock: no insertion delay of $master at $corner:\n[string range $text end-2000 end]"
            }
            dict set insertion $master $corner $value
            puts [format "clock: %s registers at %.1f ps behind the clock pin (%s)" $master $value $corner]
        }
    }
    return $insertion
}

proc place_clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

proc buffer_output {inst} {
    return [[$inst findITerm Y] getNet]
}

# Clock input and output of a tap, a buffer or a clock gate
proc tap_input {inst} {
    set iterm [$inst findITerm A]
    return [expr {$iterm eq "NULL" ? [$inst findITerm CLK] : $iterm}]
}

proc tap_output {inst} {
    set iterm [$inst findITerm Y]
    return [[expr {$iterm eq "NULL" ? [$inst findITerm GCLK] : $iterm}] getNet]
}

proc is_clock_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc center_of {iterms} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [inst_center [$iterm getInst]] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
}

# The core clock trunk of the top. A root buffer at the port drives one buffer in the
# north band above each partition's clock pin, the nearer ones directly and the far
# ones through their neighbour, so that no trunk wire spans more than `span` um. Each
# column buffer drives a tap for the partition's pin and a drop buffer in the south
# band, and the column nearest the north registers drives a branch buffer for them,
# so that every register group sits behind a drop or a branch. The top's
# ungated registers are grouped by band and column, each group on a tap of its own.
# Each clock gate is a group of its own, with the gate as its tap, since the tree
# builder does not balance the trees behind gates against each other. Every group can
# then be delayed on its own. Returns the groups: name, kind (partition, registers or
# gate), tap and partition.
proc build_clock_trunk {clock partitions buffers span} {
    lassign $buffers root_master column_master tap_master
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set port [$block findBTerm $clock]
    set clock_net [$port getNet]

    # band heights and column places
    set partition_bottom ""
    set partition_top ""
    set columns {}
    foreach name $partitions {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set iterm [$inst findITerm $clock]
        lassign [$iterm getAvgXY] found pin_x pin_y
        dict set columns $name [list [expr {$pin_x / double($units)}] [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]]
        set bottom [expr {[$box yMin] / double($units)}]
        set top [expr {[$box yMax] / double($units)}]
        if {$partition_bottom eq "" || $bottom < $partition_bottom} {
            set partition_bottom $bottom
        }
        if {$partition_top eq "" || $top > $partition_top} {
            set partition_top $top
        }
    }
    set core [$block getCoreArea]
    set north_y [expr {($partition_top + [$core yMax] / double($units)) / 2.0}]
    set south_y [expr {($partition_bottom + [$core yMin] / double($units)) / 2.0}]

    # sinks into groups
    set groups {}
    set members {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set name [$inst getName]
            dict set groups $name [dict create kind partition partition $name column $name clock $clock]
            dict lappend members $name $iterm
            continue
        }
        if {[is_clock_gate $inst]} {
            set kind gate
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} {
            set kind registers
        } else {
            error "clock: [$inst getName] ([[$inst getMaster] getName]) on $clock is neither a register, a clock gate nor a partition"
        }
        lassign [center_of [list $iterm]] x y
        set nearest ""
        dict for {name place} $columns {
            set distance [expr {abs([lindex $place 1] - $x)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $name
                set best $distance
            }
        }
        set band [expr {$y > $partition_top ? "north" : "south $nearest"}]
        set group [expr {$kind eq "gate" ? "$band gate [string map {\\ {}} [$inst getName]]" : "$band $kind"}]
        if {![dict exists $groups $group]} {
            dict set groups $group [dict create kind $kind partition "" column $nearest clock $clock]
        }
        dict lappend members $group $iterm
    }

    # The north groups hang on the column nearest their registers.
    foreach group [dict keys $groups "north *"] {
        lassign [center_of [dict get $members $group]] x y
        set nearest ""
        dict for {name place} $columns {
            set distance [expr {abs([lindex $place 0] - $x)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $name
                set best $distance
            }
        }
        dict set groups $group column $nearest
    }

    # root and column buffers
    set port_box [$port getBBox]
    set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
    set root [place_clock_buffer clkbuf_trunk_root $root_master $root_x $north_y $clock_net]
    set column_buffers {}
    foreach side {west east} {
        set names {}
        dict for {name place} $columns {
            set x [lindex $place 0]
            if {($side eq "west") == ($x < $root_x)} {
                lappend names [list [expr {abs($x - $root_x)}] $name $x]
            }
        }
        set driver $root
        foreach item [lsort -real -index 0 $names] {
            lassign $item distance name x
            set parent [expr {$distance <= $span ? $root : $driver}]
            set buffer [place_clock_buffer clkbuf_trunk_$name $column_master $x $north_y [buffer_output $parent]]
            dict set column_buffers $name $buffer
            set driver $buffer
        }
    }

    # one drop into the south band a column, at the middle of its groups
    set drops {}
    foreach name [dict keys $columns] {
        set south {}
        foreach group [dict keys $groups "south $name *"] {
            lappend south {*}[dict get $members $group]
        }
        if {![llength $south]} continue
        lassign [center_of $south] x y
        set parent [buffer_output [dict get $column_buffers $name]]
        dict set drops $name [place_clock_buffer clkbuf_trunk_south_$name $column_master $x $south_y $parent]
    }

    # one branch for the north groups, at their middle
    set north {}
    foreach group [dict keys $groups "north *"] {
        lappend north {*}[dict get $members $group]
    }
    set north_branch ""
    if {[llength $north]} {
        lassign [center_of $north] x y
        set column [dict get $groups [lindex [dict keys $groups "north *"] 0] column]
        set parent [buffer_output [dict get $column_buffers $column]]
        set north_branch [place_clock_buffer clkbuf_trunk_north $column_master $x $north_y $parent]
    }

    # taps, and the sinks moved onto them
    dict for {group info} $groups {
        set column [dict get $info column]
        set iterms [dict get $members $group]
        if {[dict get $info kind] eq "partition"} {
            lassign [center_of $iterms] x y
            set x [lindex [dict get $columns $column] 0]
            set y [expr {$partition_top + 1.0}]
            set parent [dict get $column_buffers $column]
        } else {
            lassign [center_of $iterms] x y
            set parent [expr {[string match "south *" $group] ? [dict get $drops $column] : $north_branch}]
            dict set groups $group branch [$parent getName]
        }
        if {[dict get $info kind] eq "gate"} {
            set tap [[lindex $iterms 0] getInst]
            set iterm [tap_input $tap]
            $iterm disconnect
            $iterm connect [buffer_output $parent]
        } else {
            set label [regsub -all {[^A-Za-z0-9]+} $group _]
            set tap [place_clock_buffer clkbuf_tap_$label $tap_master $x $y [buffer_output $parent]]
            set net [buffer_output $tap]
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
        }
        dict set groups $group tap [$tap getName]
        puts [format "clock: tap %s for %s, %d sinks at %.1f %.1f um" [$tap getName] $group [llength $iterms] $x $y]
    }
    global_connect
    detailed_placement
    return $groups
}

# A clock that its own tree serves whole (axi_clk) gets a tap for its registers at
# their middle, and each of its clock gates is a group of its own, so that they can be
# delayed like the trunk's groups.
proc add_clock_taps {groups clock master} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock] getNet]
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            set name [string map {\\ {}} [$inst getName]]
            dict set groups "$clock gate $name" [dict create kind gate partition "" column "" clock $clock tap [$inst getName]]
        } else {
            lappend registers $iterm
        }
    }
    lassign [center_of $registers] x y
    set tap [place_clock_buffer clkbuf_tap_${clock}_registers $master $x $y $net]
    set output [buffer_output $tap]
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $output
    }
    puts [format "clock: tap %s for %s registers, %d sinks at %.1f %.1f um" [$tap getName] $clock [llength $registers] $x $y]
    dict set groups "$clock registers" [dict create kind registers partition "" column "" clock $clock tap [$tap getName]]
    detailed_placement
    return $groups
}

# Nets that the tree builder grows trees on: behind the register taps and the clock
# gates, which it leaves alone unless named
proc trunk_tree_nets {groups} {
    set block [ord::get_db_block]
    set nets {}
    dict for {group info} $groups {
        if {[dict get $info kind] ne "partition"} {
            lappend nets [[tap_output [$block findInst [dict get $info tap]]] getName]
        }
    }
    return $nets
}

# Register clock pins behind a net, through buffers, inverters and clock gates, as the
# timer names them
proc registers_behind {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[is_clock_gate $inst]} {
                lappend frontier [[$inst findITerm GCLK] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]} {
                lappend found [string map {\\ {}} [$inst getName]]
            } elseif {[regexp {^(BUF|CKBUF|INV|CKINV)} [$master getName]]} {
                lappend frontier [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $found
}

# Mean clock arrival of each group at each corner: at a partition, its pin plus the
# partition's own insertion delay, elsewhere the mean over the registers behind the tap
proc trunk_group_arrivals {groups insertion corners} {
    set block [ord::get_db_block]
    set pins {}
    foreach clock [lsort -unique [lmap {group info} $groups {dict get $info clock}]] {
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            dict set pins $clock [get_full_name [get_cells -of_objects $pin]] $pin
        }
    }
    set arrivals {}
    dict for {group info} $groups {
        set tap [$block findInst [dict get $info tap]]
        set clock [dict get $info clock]
        foreach corner $corners {
            if {[dict get $info kind] eq "partition"} {
                set name [dict get $info partition]
                set master [[[$block findInst $name] getMaster] getName]
                set pin_arrival [pin_clock_arrival [get_pins $name/$clock] $clock $corner]
                dict set arrivals $group $corner [expr {$pin_arrival + [dict get $insertion $master $corner]}]
                continue
            }
            set total 0.0
            set count 0
            foreach name [registers_behind [tap_output $tap]] {
                if {![dict exists $pins $clock $name]} continue
                set arrival [pin_clock_arrival [dict get $pins $clock $name] $clock $corner]
                if {$arrival eq ""} continue
                set total [expr {$total + $arrival}]
                incr count
            }
            if {!$count} {
                error "clock: no register of $clock behind the tap of $group"
            }
            dict set arrivals $group $corner [expr {$total / $count}]
        }
    }
    return $arrivals
}

# A delay buffer ahead of a group's tap. Behind a clock gate it goes after the gate
# instead, so that the gate keeps an early clock: an enable straight from an input
# pin met hold by under 1 ps at sign-off with the gate clocked as late as its
# registers.
proc add_tap_delay {groups group master step} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set tap [$block findInst [dict get $groups $group tap]]
    lassign [inst_center $tap] x y
    set name [format "clkbuf_delay_%s_%s" [regsub -all {[^A-Za-z0-9]+} $group _] $step]
    if {[is_clock_gate $tap]} {
        set gated [tap_output $tap]
        set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set delay [place_clock_buffer $name $master [expr {double($x) / $units}] [expr {double($y) / $units}] $gated]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect [buffer_output $delay]
        }
        return $delay
    }
    set input [[tap_input $tap] getNet]
    set delay [place_clock_buffer $name $master [expr {double($x) / $units}] [expr {double($y) / $units}] $input]
    [tap_input $tap] disconnect
    [tap_input $tap] connect [buffer_output $delay]
    return $delay
}

# Takes one buffer out of a chain, its loads back on its input
proc remove_chain_buffer {delay} {
    set input [[$delay findITerm A] getNet]
    set output [buffer_output $delay]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
}

# Counts of each kind of delay buffer whose delays, summed, come nearest to the gaps
# at every corner: the least worst error, then the fewest buffers
proc delay_counts {gaps delays masters} {
    set corners [dict keys $gaps]
    set limits {}
    foreach master $masters {
        set least [tcl::mathfunc::min {*}[dict values [dict get $delays $master]]]
        set most [tcl::mathfunc::max 0.0 {*}[dict values $gaps]]
        lappend limits [expr {int(ceil($most / $least))}]
    }
    set best_counts [lrepeat [llength $masters] 0]
    set best_error [tcl::mathfunc::max {*}[lmap corner $corners {expr {abs([dict get $gaps $corner])}}]]
    set best_total 0
    set counts [lrepeat [llength $masters] 0]
    while 1 {
        set total [tcl::mathop::+ {*}$counts]
        set error 0.0
        foreach corner $corners {
            set sum 0.0
            foreach master $masters count $counts {
                set sum [expr {$sum + $count * [dict get $delays $master $corner]}]
            }
            set error [expr {max($error, abs([dict get $gaps $corner] - $sum))}]
        }
        if {$error < $best_error - 0.5 || ($error < $best_error + 0.5 && $total < $best_total)} {
            set best_counts $counts
            set best_error $error
            set best_total $total
        }
        set position 0
        while {$position < [llength $counts]} {
            if {[lindex $counts $position] < [lindex $limits $position]} {
                lset counts $position [expr {[lindex $counts $position] + 1}]
                break
            }
            lset counts $position 0
            incr position
        }
        if {$position == [llength $counts]} break
    }
    return $best_counts
}

# Every group is delayed by buffers until its mean arrival meets the latest group's at
# both corners. The latest group is taken once, before any delay. Wires and the
# buffers of the three thresholds scale differently from the fast to the slow corner
# (a buffer by 1.5 in SLVT to 2.0 in RVT), so one kind alone meets the target at one
# corner and misses it by up to 30 ps at the other. The delay of each kind is measured
# once on the tap of the earliest register group (behind a gate the first buffer also
# unloads the gate, so it delays less there), and each chain is the mix that fits
# both corners best. Arrivals are taken on global routes, which each edit updates.
proc balance_trunk {groups insertion corners buffers margin} {
    estimate_parasitics -global_routing
    set base [trunk_group_arrivals $groups $insertion $corners]
    set targets {}
    foreach corner $corners {
        dict set targets $corner [tcl::mathfunc::max {*}[lmap group [dict keys $base] {dict get $base $group $corner}]]
    }
    puts [format "clock: groups wait for %s ps" [join [lmap corner $corners {format "%.1f (%s)" [dict get $targets $corner] $corner}] ", "]]

    # delay of each kind of buffer
    set probe ""
    set widest 0.0
    dict for {group times} $base {
        if {[dict get $groups $group kind] ne "registers"} continue
        set gap [tcl::mathfunc::min {*}[lmap corner $corners {expr {[dict get $targets $corner] - [dict get $times $corner]}}]]
        if {$probe eq "" || $gap > $widest} {
            set probe $group
            set widest $gap
        }
    }
    set delays {}
    foreach master $buffers {
        global_route -start_incremental
        set delay [add_tap_delay $groups $probe $master probe]
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        set after [trunk_group_arrivals [dict create $probe [dict get $groups $probe]] $insertion $corners]
        foreach corner $corners {
            dict set delays $master $corner [expr {[dict get $after $probe $corner] - [dict get $base $probe $corner]}]
        }
        global_route -start_incremental
        remove_chain_buffer $delay
        global_route -end_incremental
        puts [format "clock: %s delays by %s" $master [join [lmap corner $corners {format "%.1f ps (%s)" [dict get $delays $master $corner] $corner}] ", "]]
    }

    # Delay shared by a branch's groups goes ahead of the branch buffer, short of the
    # earliest need by `margin`, and each group's own chain then makes up the rest.
    set branches {}
    dict for {group info} $groups {
        if {[dict exists $info branch]} {
            dict lappend branches [dict get $info branch] $group
        }
    }
    global_route -start_incremental
    set shared 0
    dict for {branch members} $branches {
        set gaps {}
        foreach corner $corners {
            dict set gaps $corner [expr {[tcl::mathfunc::min {*}[lmap group $members {
                expr {[dict get $targets $corner] - [dict get $base $group $corner]}
            }]] - $margin}]
        }
        if {[tcl::mathfunc::min {*}[dict values $gaps]] <= 0} continue
        set holder [dict create $branch [dict create tap $branch]]
        set index 0
        foreach master $buffers count [delay_counts $gaps $delays $buffers] {
            for {set number 0} {$number < $count} {incr number} {
                add_tap_delay $holder $branch $master shared_[incr index]
                incr shared
            }
        }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set base [trunk_group_arrivals $groups $insertion $corners]
    puts "clock: $shared buffers delay the branches"

    # a first chain for each group from the measured delays
    global_route -start_incremental
    set chains {}
    dict for {group times} $base {
        set gaps {}
        foreach corner $corners {
            dict set gaps $corner [expr {[dict get $targets $corner] - [dict get $times $corner]}]
        }
        set chain {}
        set index 0
        foreach master $buffers count [delay_counts $gaps $delays $buffers] {
            for {set number 0} {$number < $count} {incr number} {
                lappend chain [add_tap_delay $groups $group $master [incr index]]
            }
        }
        dict set chains $group $chain
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set arrivals [trunk_group_arrivals $groups $insertion $corners]

    # Chained buffers delay a little more or less than the single ones did, so each
    # round changes a chain by up to two buffers of each kind where that brings its
    # group nearer the target.
    set steps {}
    foreach first {-2 -1 0 1 2} {
        foreach second {-2 -1 0 1 2} {
            foreach third {-2 -1 0 1 2} {
                lappend steps [list $first $second $third]
            }
        }
    }
    for {set round 1} {$round <= 6} {incr round} {
        global_route -start_incremental
        set changed 0
        dict for {group times} $arrivals {
            set errors [lmap corner $corners {expr {[dict get $targets $corner] - [dict get $times $corner]}}]
            set chain [dict get $chains $group]
            set kinds [lmap delay $chain {[$delay getMaster] getName}]
            set best ""
            set best_error [expr {[tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]] - 1.0}]
            foreach step $steps {
                set possible 1
                foreach master $buffers change $step {
                    if {$change < 0 && [llength [lsearch -all $kinds $master]] < -$change} {
                        set possible 0
                    }
                }
                if {!$possible} continue
                set worst 0.0
                foreach error $errors corner $corners {
                    foreach master $buffers change $step {
                        set error [expr {$error - $change * [dict get $delays $master $corner]}]
                    }
                    set worst [expr {max($worst, abs($error))}]
                }
                if {$worst < $best_error} {
                    set best $step
                    set best_error $worst
                }
            }
            if {$best eq ""} continue
            # One count over every kind, since a round can add two kinds to one chain
            set number 0
            foreach master $buffers change $best {
                for {set count 0} {$count < $change} {incr count} {
                    lappend chain [add_tap_delay $groups $group $master round_${round}_[incr number]]
                }
                for {set count 0} {$count < -$change} {incr count} {
                    set position [lsearch [lmap delay $chain {[$delay getMaster] getName}] $master]
                    remove_chain_buffer [lindex $chain $position]
                    set chain [lreplace $chain $position $position]
                }
            }
            dict set chains $group $chain
            incr changed
        }
        detailed_placement
        global_route -end_incremental
        puts "clock: round $round, $changed chains changed"
        if {!$changed} break
        estimate_parasitics -global_routing
        set arrivals [trunk_group_arrivals $groups $insertion $corners]
    }

    set added $shared
    dict for {group chain} $chains {
        incr added [llength $chain]
    }
    report_trunk_groups $groups $insertion $corners
    return $added
}

proc report_trunk_groups {groups insertion corners} {
    set arrivals [trunk_group_arrivals $groups $insertion $corners]
    foreach corner $corners {
        set values {}
        dict for {group times} $arrivals {
            set value [dict get $times $corner]
            lappend values $value
            puts [format "clock: %s group %-28s at %.1f ps (%s)" [dict get $groups $group clock] $group $value $corner]
        }
        puts [format "clock: groups from %.1f to %.1f ps, spread %.1f ps (%s)" \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $corner]
    }
}
