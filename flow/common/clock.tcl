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

# Mean arrival of a clock's rising edge at the clock pins of the registers whose
# instance names match one of the patterns
proc mean_register_arrival {clock corner patterns} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
                break
            }
        }
        if {!$matched} continue
        set arrival [pin_clock_arrival $pin $clock $corner]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "no register of $clock matches $patterns"
    }
    return [expr {$total / $count}]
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

# A clock whose registers talk to registers of another clock is delayed at its root
# until its mean arrival comes within `tolerance` of theirs at both corners. Only the
# registers that the two clocks share paths with count on the other side, since the
# other clock's mean over all its registers can lie far from them. Each step adds one
# buffer right after the port.
proc balance_clock {clock reference reference_patterns buffer tolerance} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set port [$block findBTerm $clock]
    set added 0
    for {set step 0} {$step < 20} {incr step} {
        estimate_parasitics -placement
        set gaps {}
        foreach corner {slow fast} {
            set late [mean_register_arrival $reference $corner $reference_patterns]
            set early [mean_register_arrival $clock $corner *]
            puts [format "clock: %s at %.1f ps, %s of %s at %.1f ps (%s)" $clock $early $reference \
                $reference_patterns $late $corner]
            lappend gaps [expr {$late - $early}]
        }
        if {[tcl::mathfunc::min {*}$gaps] <= $tolerance} break
        set root [$port getNet]
        set name "clkbuf_balance_${clock}_$step"
        set inst [odb::dbInst_create $block $master $name]
        set box [$port getBBox]
        $inst setLocation [$box xMin] [expr {[$box yMin] - 2000}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        [$inst findITerm A] connect $root
        [$inst findITerm Y] connect $net
        incr added
        detailed_placement
    }
    global_connect
    return $added
}
