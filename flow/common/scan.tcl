# Scan procedures shared by the levels

# The twins have SE and SI besides the flop's own pins, so each flop is rebuilt under
# its own name with its clock, data and output nets, and in its placement region.
# Scan enable and scan input stay open until the chains are stitched by location.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set scan [scan_twin [$inst getMaster]]
        if {$scan eq ""} continue
        set name [$inst getName]
        set region [$inst getRegion]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $scan $name]
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        if {$region ne "NULL"} {
            $region addInst $twin
        }
        incr swapped
    }
    return $swapped
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port behind a register's clock pin, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders units (lists of flops that stay together, located by their first flop) along a
# U: down the west half of the band in stripes that alternate in direction, then up the
# east half, so that a chain starts and ends at the north edge, where the scan pins are.
proc order_band {units stripe} {
    set pitch [expr {round($stripe * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set located {}
    foreach unit $units {
        lassign [inst_center [lindex $unit 0]] x y
        lappend located [list $x $y $unit]
    }
    set located [lsort -integer -index 0 $located]
    set half [expr {[llength $located] / 2}]
    set west [lrange $located 0 [expr {$half - 1}]]
    set east [lrange $located $half end]
    set order {}
    foreach side [list $west $east] direction {down up} {
        set stripes {}
        foreach item $side {
            dict lappend stripes [expr {[lindex $item 1] / $pitch}] $item
        }
        set keys [lsort -integer [dict keys $stripes]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set eastward [expr {$direction eq "down"}]
        foreach key $keys {
            set row [lsort -integer -index 0 [dict get $stripes $key]]
            if {!$eastward} {
                set row [lreverse $row]
            }
            foreach item $row {
                lappend order {*}[lindex $item 2]
            }
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A scan output port takes the chain's last net. The netlist drives it from a buffer on
# a tie cell, which is kept as the port's buffer; a tie cell left without loads goes.
proc drive_scan_output {port net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set driver [net_driver $port_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set old $port_net
        [$block findBTerm $port] disconnect
        [$block findBTerm $port] connect $net
    }
    remove_unloaded_ties $old
}

proc remove_unloaded_ties {net} {
    if {$net eq "NULL"} return
    set driver [net_driver $net]
    if {[llength [$net getITerms]] == 1 && $driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

# Stitches the flops of one clock into chains. A synchronizer's first stage is followed
# straight by its second stage, so that its output reaches no other flop. Returns the
# chains as lists of flops, from scan input to scan output.
proc stitch_clock_chains {clock ports stripe sync_first_stage} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst] && [clock_root $inst] eq $clock} {
            lappend flops $inst
        }
    }
    set seconds {}
    foreach inst $flops {
        set name [$inst getName]
        if {[string match $sync_first_stage $name]} {
            set second [$block findInst [string map {stage1 stage2} $name]]
            dict set seconds [$second getName] 1
        }
    }
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $seconds $name]} continue
        if {[string match $sync_first_stage $name]} {
            lappend units [list $inst [$block findInst [string map {stage1 stage2} $name]]]
        } else {
            lappend units [list $inst]
        }
    }

    # bands of equal count, west to east
    set units [lsort -command compare_unit_x $units]
    set count [llength $ports]
    set chains {}
    for {set band 0} {$band < $count} {incr band} {
        set from [expr {$band * [llength $units] / $count}]
        set to [expr {($band + 1) * [llength $units] / $count - 1}]
        lappend chains [order_band [lrange $units $from $to] $stripe]
    }

    foreach chain $chains pair $ports {
        lassign $pair scan_in scan_out
        set previous [port_net $scan_in]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        drive_scan_output $scan_out $previous
    }
    return $chains
}

proc compare_unit_x {a b} {
    set ax [lindex [inst_center [lindex $a 0]] 0]
    set bx [lindex [inst_center [lindex $b 0]] 0]
    return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

# Every scan enable pin joins scan_en: the flops' SE and the clock gates' test enables.
proc connect_scan_enable {} {
    set block [ord::get_db_block]
    set net [port_net scan_en]
    set joined 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            set iterm [$inst findITerm SE]
            if {[$iterm getNet] ne $net} {
                $iterm connect $net
                incr joined
            }
        }
    }
    return $joined
}

# A buffer tree on a high-fanout net: the loads are gathered by place into groups of at
# most `fanout`, one buffer at the middle of each, and so on up to the driver. The
# timer keeps its hands off scan_en, which case analysis holds constant in both modes,
# so repair reads no slew on it and sized leaf buffers down until sign-off saw 330 ps at
# the slow corner. The tree's buffers are therefore marked dont_touch.
proc build_fanout_tree {net_name leaf_buffer trunk_buffer fanout} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set buffers 0
    set created {}
    set level 0
    while {[llength $loads] > $fanout} {
        set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}]]
        set groups [group_by_place $loads $fanout]
        set loads {}
        foreach group $groups {
            set xs 0
            set ys 0
            foreach iterm $group {
                lassign [inst_center [$iterm getInst]] x y
                incr xs $x
                incr ys $y
            }
            set name "${net_name}_tree_${level}_$buffers"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend created $buffer
            set branch [odb::dbNet_create $block "${name}_net"]
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm Y] connect $branch
            [$buffer findITerm A] connect $net
            lappend loads [$buffer findITerm A]
            incr buffers
        }
        incr level
    }
    foreach buffer $created {
        $buffer setDoNotTouch 1
    }
    return $buffers
}

# Takes out a tree of buffers and inverters that repair built under a port, leaving its
# sinks on the port's net. The repair's tree passes the port's value to every sink.
proc remove_fanout_tree {port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set frontier [list $root]
    set sinks {}
    set buffers {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend frontier [[$inst getFirstOutput] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    foreach inst $buffers {
        set net [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return [llength $buffers]
}

# Columns of equal count, each cut from south to north into groups of at most `size`
proc group_by_place {iterms size} {
    set located {}
    foreach iterm $iterms {
        lappend located [list {*}[inst_center [$iterm getInst]] $iterm]
    }
    set groups_wanted [expr {([llength $located] + $size - 1) / $size}]
    set columns [expr {max(1, int(sqrt($groups_wanted)))}]
    set located [lsort -integer -index 0 $located]
    set groups {}
    for {set column 0} {$column < $columns} {incr column} {
        set from [expr {$column * [llength $located] / $columns}]
        set to [expr {($column + 1) * [llength $located] / $columns - 1}]
        set slice [lsort -integer -index 1 [lrange $located $from $to]]
        for {set start 0} {$start < [llength $slice]} {incr start $size} {
            lappend groups [lmap item [lrange $slice $start [expr {$start + $size - 1}]] {lindex $item 2}]
        }
    }
    return $groups
}

# Loads of a net that lie on the scan path: scan inputs of flops, scan output ports and
# the buffers and inverters that repair may have put in between
proc scan_successors {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_scan_flop $inst]} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            lappend found [list buffer $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

# Follows a chain through the netlist from its scan input. Returns the flops in order,
# the count of inverting cells on the way, and the port where the chain ends.
proc trace_chain {scan_in} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    set flops {}
    set inversions 0
    set end ""
    while {$end eq "" && $net ne "NULL"} {
        set frontier [list [list $net 0]]
        set next ""
        while {[llength $frontier] && $next eq "" && $end eq ""} {
            lassign [lindex $frontier 0] current inverted
            set frontier [lrange $frontier 1 end]
            foreach item [scan_successors $current] {
                lassign $item kind object
                switch $kind {
                    flop {
                        set next $object
                        incr inversions [expr {$inverted + 1}]
                    }
                    buffer {
                        set step [string match INV* [[$object getMaster] getName]]
                        lappend frontier [list [[$object findITerm Y] getNet] [expr {$inverted + $step}]]
                    }
                    port {
                        set end [$object getName]
                        incr inversions $inverted
                    }
                }
                if {$next ne "" || $end ne ""} break
            }
        }
        if {$next eq "" || [llength $flops] > 100000} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return [list $flops $inversions $end]
}

# Chain order for the scan shift simulation, as JSON:
#   {"level": NAME, "chains": [{"scan_in": PORT, "scan_out": PORT or BLOCK/PIN, "clock": CLOCK,
#     "length": N, "inversions": K, "output_inverted": true when K is odd,
#     "flops": [instance names from scan_in to scan_out]}],
#    "blocks": [{"scan_in": PORT, "scan_out": PORT, "instance": NAME, "chain": INDEX}]}
# Every SDFH cell stores its SI on the rising edge and drives the complement on QN, so a
# chain counts one inversion a flop, plus any inverter on the way. "blocks" lists the
# chains that the top passes through its partitions, whose own files give their flops.
proc write_scan_chains {file chains blocks} {
    set entries {}
    foreach chain $chains {
        lassign $chain scan_in clock
        lassign [trace_chain $scan_in] flops inversions end
        set names [lmap inst $flops {format {"%s"} [string map {\\ {}} [$inst getName]]}]
        lappend entries [format {    {"scan_in": "%s", "scan_out": "%s", "clock": "%s", "length": %d, "inversions": %d, "output_inverted": %s,
     "flops": [%s]}} \
            $scan_in $end $clock [llength $flops] $inversions [expr {$inversions % 2 ? "true" : "false"}] [join $names ", "]]
        puts [format "scan: %s to %s on %s, %d flops, %d inversions" $scan_in $end $clock [llength $flops] $inversions]
    }
    set passes [lmap item $blocks {format {    {"scan_in": "%s", "scan_out": "%s", "instance": "%s", "chain": %d}} {*}$item}]
    set channel [open $file w]
    puts $channel "\{\"level\": \"$::env(LEVEL)\",\n \"chains\": \[\n[join $entries ",\n"]\n \],"
    puts $channel " \"blocks\": \[\n[join $passes ",\n"]\n \]\}"
    close $channel
}

# A partition's scan output reaches the top's scan output pin of the same chain.
proc connect_block_scan_output {instance chain bit} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $instance] findITerm "scan_out\[$chain\]"]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${instance}_scan_out_$chain"]
        $iterm connect $net
    }
    drive_scan_output "scan_out\[$bit\]" $net
}

# Buffers, levels and largest fanout of the tree under a port
proc report_fanout_tree {port} {
    set block [ord::get_db_block]
    set frontier [list [list [[$block findBTerm $port] getNet] 0]]
    set buffers 0
    set depth 0
    set widest 0
    set sinks 0
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] net level
        set frontier [lrange $frontier 1 end]
        set depth [expr {max($depth, $level)}]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                incr buffers
                lappend frontier [list [[$inst getFirstOutput] getNet] [expr {$level + 1}]]
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts "tree of $port: $sinks sinks, $buffers buffers in $depth levels, largest fanout $widest"
}
