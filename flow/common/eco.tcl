# Procedures for late changes on a saved database

# What a change script touched: nets to route again, and the cells that it added or removed
set eco_nets [dict create]
set eco_added {}
set eco_removed {}
set eco_rewired {}

# Frees the sites that the floorplan kept for late changes, runs the change script,
# and legalizes only the cells that it added or moved. The global router follows the
# edits from the start, so that only the touched nets get new guides.
proc apply_eco {database change_script} {
    read_db $database
    set block [ord::get_db_block]
    if {[info exists ::signal_layers]} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
    # The spare sites were blockages until the final stage filled them. Their boxes stay
    # in the database as a property, which the next change reads again.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reserves {}
    set property [odb::dbStringProperty_find $block spare_sites]
    if {$property ne "NULL"} {
        foreach text [split [$property getValue] ";"] {
            lappend reserves [lmap value $text {expr {round($value * $dbu)}}]
        }
    }
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    remove_fillers
    set ::eco_locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_locked [$inst getName]
        }
    }
    global_route -start_incremental
    source $change_script
    move_to_spare_sites $reserves
    detailed_placement
    # A cell that the change removed is no longer in the database.
    foreach name $::eco_locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    global_connect
}

# Each added cell goes to the middle of the spare box nearest to where the change put it,
# and legalization then finds it a free site there. An input buffer stays at its pin.
proc move_to_spare_sites {reserves} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach name $::eco_added {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set at_port 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
                set at_port 1
            }
        }
        if {$at_port || ![llength $reserves]} continue
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 0
        foreach box $reserves {
            lassign $box left bottom right top
            set distance [expr {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $box
                set best_distance $distance
            }
        }
        lassign $best left bottom right top
        $inst setLocation [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
        puts [format "eco: %s to the spare sites at (%.3f, %.3f), %.2f um from where the change put it" \
            $name [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($best_distance) / $dbu}]]
    }
}

# Routes the touched nets again, first globally and then in detail, and returns the
# router's violation count.
proc route_eco {bottom top stage} {
    set block [ord::get_db_block]
    foreach name [dict keys $::eco_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "eco: [llength $::eco_added] cells added, [llength $::eco_removed] removed,\
        [llength $::eco_rewired] rewired, [dict size $::eco_nets] nets routed again"

    # the cells whose paths changed, for the timing reports
    file mkdir $::env(BUILD_DIR)/reports
    set channel [open $::env(BUILD_DIR)/reports/eco_cells.txt w]
    foreach name $::eco_added {
        puts $channel "added $name"
    }
    foreach name $::eco_rewired {
        if {[$block findInst $name] ne "NULL"} {
            puts $channel "rewired $name"
        }
    }
    close $channel
    return [route_in_detail $bottom $top $stage]
}

# Plain name of an instance or net, without the escapes of the netlist
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# The one instance whose plain name matches a regular expression
proc find_instance {pattern} {
    if {![info exists ::instance_names]} {
        set ::instance_names [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict set ::instance_names [plain_name $inst] $inst
        }
    }
    set found {}
    foreach name [dict keys $::instance_names] {
        if {[regexp -- $pattern $name]} {
            lappend found [dict get $::instance_names $name]
        }
    }
    if {[llength $found] != 1} {
        error "eco: $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc note_net {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::eco_nets [$net getName] 1
    }
}

# A new cell at a location in microns, which legalization then moves to a free site
proc add_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        error "eco: an instance or net $name exists already"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::eco_added $name
    return $inst
}

proc add_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        error "eco: a net or instance $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    note_net $net
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [plain_name $inst] has no pin $pin"
    }
    if {[plain_name $inst] ni $::eco_added && [plain_name $inst] ni $::eco_rewired} {
        lappend ::eco_rewired [plain_name $inst]
    }
    note_net [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    note_net $net
}

proc remove_cell {inst} {
    foreach iterm [$inst getITerms] {
        note_net [$iterm getNet]
    }
    lappend ::eco_removed [plain_name $inst]
    odb::dbInst_destroy $inst
}

# Signal pins of an instance by direction
proc input_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc output_iterm {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        error "eco: [plain_name $inst] has [llength $outputs] outputs"
    }
    return [lindex $outputs 0]
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_register {inst} {
    return [[$inst getMaster] isSequential]
}

# Output function of a cell from its Liberty view, as a Tcl expression over the array v
# that holds the input pin values
proc cell_expression {master_name pin} {
    if {![info exists ::cell_expressions($master_name/$pin)]} {
        set lib_pin [lindex [get_lib_pins */$master_name/$pin] 0]
        if {$lib_pin eq ""} {
            error "eco: no timing view of $master_name/$pin"
        }
        set function [get_property $lib_pin function]
        if {$function eq ""} {
            error "eco: $master_name/$pin has no function"
        }
        # Liberty's juxtaposition would also mean AND, and no kit cell uses it.
        if {[regexp {[A-Za-z0-9_)]\s+[A-Za-z(!]} $function]} {
            error "eco: $master_name/$pin has a function that is not understood: $function"
        }
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} expression
        set ::cell_expressions($master_name/$pin) [string map {* & + |} $expression]
    }
    return $::cell_expressions($master_name/$pin)
}

# Value of a cell's output for the input values in a dict of pin name to 0 or 1
proc cell_value {inst values} {
    set output [output_iterm $inst]
    array set v $values
    return [expr [cell_expression [[$inst getMaster] getName] [[$output getMTerm] getName]]]
}

# Value of a net for a dict of leaf net names to 0 or 1, through the gates between.
# Every path back from the net must end on a leaf.
proc net_value {net leaves} {
    set name [$net getName]
    if {[dict exists $leaves $name]} {
        return [dict get $leaves $name]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco: [plain_name $net] is no leaf and has no driving cell"
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
        error "eco: [plain_name $net] comes from register [plain_name $inst], which is no leaf"
    }
    set values {}
    foreach iterm [input_iterms $inst] {
        lappend values [[$iterm getMTerm] getName] [net_value [$iterm getNet] $leaves]
    }
    return [cell_value $inst $values]
}

# Output nets of registers, each with the value of the stored bit that it gives:
# QN gives the complement
proc register_leaf {inst bit} {
    set output [output_iterm $inst]
    if {[[$output getMTerm] getName] eq "QN"} {
        set bit [expr {!$bit}]
    }
    return [list [[$output getNet] getName] $bit]
}

# Distance in microns between two instances' centres
proc cell_distance {a b} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set first [$a getBBox]
    set second [$b getBBox]
    set dx [expr {([$first xMin] + [$first xMax] - [$second xMin] - [$second xMax]) / 2.0}]
    set dy [expr {([$first yMin] + [$first yMax] - [$second yMin] - [$second yMax]) / 2.0}]
    return [expr {hypot($dx, $dy) / $dbu}]
}

proc cell_location {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Removes a cell whose output nobody reads, and then any cell before it that this
# leaves unread. Registers stay.
proc sweep_unread {net} {
    if {$net eq "NULL" || [llength [signal_loads $net]] || [llength [$net getBTerms]]} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
        return
    }
    set inputs [lmap iterm [input_iterms $inst] {$iterm getNet}]
    remove_cell $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        sweep_unread $input
    }
}

# A register by its RTL name, without the suffix that synthesis gives it
proc find_register {name} {
    if {![info exists ::register_names]} {
        set ::register_names [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[is_register $inst]} {
                dict set ::register_names [lindex [split [plain_name $inst] $] 0] $inst
            }
        }
    }
    if {![dict exists $::register_names $name]} {
        error "eco: no register $name"
    }
    return [dict get $::register_names $name]
}

# Random simulation of the netlist, one bit a pattern in words of word_bits. Registers
# and input ports are the free inputs, and a register's word holds its stored bit.
set word_bits 128
set word_mask [expr {(1 << $word_bits) - 1}]
set free_words [dict create]
set words [dict create]
expr {srand(11)}

proc random_word {} {
    set word 0
    for {set bit 0} {$bit < $::word_bits} {incr bit 16} {
        set word [expr {($word << 16) | int(rand() * 65536)}]
    }
    return $word
}

proc free_word {name} {
    if {![dict exists $::free_words $name]} {
        dict set ::free_words $name [random_word]
    }
    return [dict get $::free_words $name]
}

proc register_word {name} {
    return [free_word [plain_name [find_register $name]]]
}

proc net_word {net} {
    set name [$net getName]
    if {[dict exists $::words $name]} {
        return [dict get $::words $name]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set word [free_word port:[plain_name $net]]
    } else {
        set inst [$driver getInst]
        if {[is_register $inst]} {
            set word [free_word [plain_name $inst]]
            if {[[$driver getMTerm] getName] eq "QN"} {
                set word [expr {~$word & $::word_mask}]
            }
        } else {
            foreach iterm [input_iterms $inst] {
                set v([[$iterm getMTerm] getName]) [net_word [$iterm getNet]]
            }
            set expression [string map {! ~} [cell_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]]]
            set word [expr "($expression) & $::word_mask"]
        }
    }
    dict set ::words $name $word
    return $word
}

# Words of a register bus, lowest bit first, and the value of one pattern
proc register_bus {name width} {
    set bus {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bus [register_word "$name\[$bit\]"]
    }
    return $bus
}

proc pattern_value {bus pattern} {
    set value 0
    set bit 0
    foreach word $bus {
        set value [expr {$value | ((($word >> $pattern) & 1) << $bit)}]
        incr bit
    }
    return $value
}

# Buffers and inverters under a net: each net of the tree with its polarity (1 for the
# root's own, 0 for the complement), and the other pins that the tree drives
proc buffer_tree {root} {
    set nets [list $root 1]
    set leaves {}
    set index 0
    while {$index < [llength $nets]} {
        lassign [lrange $nets $index [expr {$index + 1}]] net polarity
        incr index 2
        foreach load [signal_loads $net] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master] && ![is_register $inst]} {
                set inverted [string match INV* $master]
                lappend nets [[output_iterm $inst] getNet] [expr {$inverted ? !$polarity : $polarity}]
            } else {
                lappend leaves [list $load $polarity]
            }
        }
    }
    return [list $nets $leaves]
}

# Register pins that a pin's cell reaches through logic, as names without bit indices
proc reached_registers {iterm} {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
        return [list [regsub -all {\[[0-9]+\]} [lindex [split [plain_name $inst] $] 0] {}]/[[$iterm getMTerm] getName]]
    }
    set found [dict create]
    set seen [dict create]
    set work [list [[output_iterm $inst] getNet]]
    while {[llength $work]} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach load [signal_loads $net] {
            set cell [$load getInst]
            if {[is_register $cell]} {
                set name [regsub -all {\[[0-9]+\]} [lindex [split [plain_name $cell] $] 0] {}]
                dict set found $name/[[$load getMTerm] getName] 1
            } else {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend work [$output getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# The largest kit cell of the same threshold and inputs whose output is the complement,
# for a copy of a gate that has to give the inverted value
proc complement_master {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set vt [lindex [split $master_name _] end]
    set inputs {}
    set output ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set output [$mterm getName]
        }
    }
    set inputs [lsort $inputs]
    set table {}
    for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
        foreach pin $inputs bit [lrange [split [format %016b $row] {}] end-[expr {[llength $inputs] - 1}] end] {
            set v($pin) $bit
        }
        lappend table [expr [cell_expression $master_name $output]]
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![string match *_$vt $name] || [regexp {x1p|xp[0-9]} $name]} continue
            set pins {}
            set candidate_output ""
            foreach mterm [$candidate getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL"} continue
                if {[$mterm getIoType] eq "INPUT"} {
                    lappend pins [$mterm getName]
                } elseif {[$mterm getIoType] eq "OUTPUT"} {
                    set candidate_output [$mterm getName]
                }
            }
            if {[lsort $pins] ne $inputs || $candidate_output ne $output} continue
            if {[catch {cell_expression $name $output} expression]} continue
            set complement 1
            set row 0
            foreach value $table {
                foreach pin $inputs bit [lrange [split [format %016b $row] {}] end-[expr {[llength $inputs] - 1}] end] {
                    set v($pin) $bit
                }
                if {[expr $expression] == $value} {
                    set complement 0
                    break
                }
                incr row
            }
            if {$complement && ($best eq "" || [master_area $candidate] > [master_area $best])} {
                set best $candidate
            }
        }
    }
    if {$best eq ""} {
        error "eco: no cell gives the complement of $master_name"
    }
    return [$best getName]
}
