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

# Metal-only changes (the specification, Spare cells). The change script's cells are spares
# that the base layout already holds: add_cell claims the nearest free spare of the same
# cell, or of the same function in another drive or threshold, and takes its inputs off
# their tie cells. No cell is added, removed, resized or moved, fill stays, and only the
# touched nets are routed again. A claimed spare flop keeps its clock leaf, scan enable and
# scan input; a net that the change gives its output takes over the chain's next scan input.
set eco_metal 0
# the clock port of the registers that a change adds
set eco_flop_clock core_clk
set eco_instance_limit 700
set eco_claimed {}
set eco_left {}

proc apply_metal_eco {database change_script} {
    read_db $database
    set block [ord::get_db_block]
    if {[info exists ::signal_layers]} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
    set ::eco_metal 1
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    global_route -start_incremental
    source $change_script
    set after 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            error "eco: $name was added, which a metal-only change may not do"
        }
        if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            error "eco: $name changed cell, place or orientation, which a metal-only change may not do"
        }
        incr after
    }
    if {$after != [dict size $before]} {
        error "eco: [expr {[dict size $before] - $after}] cells were removed, which a metal-only change may not do"
    }
    puts "eco: metal only, [llength $::eco_claimed] spares claimed, [llength $::eco_left] cells left unread,\
        every cell in its place"
    # At most 1% of the partition's instances, by the specification's count of 70,000, may
    # change: claimed spares and existing cells whose connections changed.
    set rewired 0
    foreach name $::eco_rewired {
        if {![string match spare_* $name]} {
            incr rewired
        }
    }
    set changed [expr {[llength $::eco_claimed] + $rewired}]
    puts "eco: $changed instances changed, [llength $::eco_claimed] claimed spares and $rewired rewired cells"
    if {$changed > $::eco_instance_limit} {
        error "eco: $changed instances changed, over the $::eco_instance_limit that a change may touch"
    }
    write_claims $::env(BUILD_DIR)/reports/spares_claimed.txt
}

# The claims of this change, and the spares left free by type
proc write_claims {file} {
    file mkdir [file dirname $file]
    set channel [open $file w]
    foreach claim $::eco_claimed {
        lassign $claim name spare master distance x y
        puts $channel [format "claimed %s %s for %s %.1f um from (%.1f, %.1f)" $spare $master $name $distance $x $y]
    }
    foreach name $::eco_left {
        puts $channel "unread $name"
    }
    set free [dict create]
    if {![info exists ::spare_free]} {
        set ::spare_free [dict create]
    }
    foreach spare [dict values $::spare_free] {
        dict incr free [[$spare getMaster] getName]
    }
    foreach master [lsort [dict keys $free]] {
        puts $channel "free $master [dict get $free $master]"
    }
    close $channel
}

# Function of a kit cell without drive and threshold: AO22x2_ASAP7_75t_SL gives AO22.
proc cell_family {master_name} {
    regsub {_ASAP7_75t_[A-Z]+$} $master_name {} base
    regsub {x[0-9p]+f?$} $base {} family
    return [list $base $family]
}

# A spare is free while its data inputs (a flop's D, every input of a gate) hang on tie cells.
proc spare_is_free {inst} {
    foreach iterm [input_iterms $inst] {
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# The free spare nearest to (x, y) in microns: of the same cell within 20 um, else of the
# same function within 20 um, else the nearest of the same cell, else of the same function.
proc claim_spare {master_name name x y} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [cell_family $master_name] base family
    if {![info exists ::spare_free]} {
        set ::spare_free [dict create]
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]] \
                    && [spare_is_free $inst]} {
                dict set ::spare_free [$inst getName] $inst
            }
        }
    }
    set near_base ""
    set near_family ""
    foreach spare [dict values $::spare_free] {
        lassign [cell_family [[$spare getMaster] getName]] spare_base spare_family
        if {$spare_family ne $family} continue
        if {[[$spare getMaster] isSequential] && [clock_root $spare] ne $::eco_flop_clock} continue
        lassign [inst_center $spare] sx sy
        set distance [expr {hypot(double($sx) / $dbu - $x, double($sy) / $dbu - $y)}]
        if {$spare_base eq $base && ($near_base eq "" || $distance < [lindex $near_base 1])} {
            set near_base [list $spare $distance]
        }
        if {$near_family eq "" || $distance < [lindex $near_family 1]} {
            set near_family [list $spare $distance]
        }
    }
    if {$near_family eq ""} {
        return ""
    }
    if {$near_base ne "" && [lindex $near_base 1] <= 20.0} {
        set choice $near_base
    } elseif {[lindex $near_family 1] <= 20.0} {
        set choice $near_family
    } elseif {$near_base ne ""} {
        set choice $near_base
    } else {
        set choice $near_family
    }
    lassign $choice spare distance
    dict unset ::spare_free [$spare getName]
    $spare setDoNotTouch 0
    # inputs off their ties; a flop keeps clock, scan enable and scan input
    foreach iterm [input_iterms $spare] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            note_net $net
            $net setDoNotTouch 0
            $iterm disconnect
        }
    }
    lappend ::eco_claimed [list $name [$spare getName] [[$spare getMaster] getName] $distance $x $y]
    puts [format "eco: %s claims %s (%s), %.1f um from where the change wants it at (%.1f, %.1f)" $name \
        [plain_name $spare] [[$spare getMaster] getName] $distance $x $y]
    return $spare
}

# A cell whose function no spare offers is built from two-input spares: its Liberty function is
# parsed, and each AND, OR or XOR becomes a tree of AND2, OR2 or XOR2, a negated AND or OR of two a
# NAND2 or NOR2, and any other negation an inverter. The root gate stands for the cell: its output
# is the cell's output, and connect_pin takes each of the cell's input pins to every gate input
# that reads it.
set eco_composed [dict create]

proc function_tokens {text} {
    set tokens {}
    foreach {token} [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()]} $text] {
        lappend tokens $token
    }
    if {[string length [regsub -all {[A-Za-z0-9_!*&+|^()\s]} $text {}]]} {
        error "eco: a function that is not understood: $text"
    }
    return $tokens
}

# Parse into a tree: {pin NAME}, {not TREE}, {and TREES}, {or TREES}, {xor TREES}
proc parse_function {tokens_name} {
    upvar $tokens_name tokens
    set terms [list [parse_product tokens]]
    while {[lindex $tokens 0] in {+ |}} {
        set tokens [lrange $tokens 1 end]
        lappend terms [parse_product tokens]
    }
    return [expr {[llength $terms] == 1 ? [lindex $terms 0] : [list or $terms]}]
}

proc parse_product {tokens_name} {
    upvar $tokens_name tokens
    set factors [list [parse_xor tokens]]
    while {[lindex $tokens 0] in {* &}} {
        set tokens [lrange $tokens 1 end]
        lappend factors [parse_xor tokens]
    }
    return [expr {[llength $factors] == 1 ? [lindex $factors 0] : [list and $factors]}]
}

proc parse_xor {tokens_name} {
    upvar $tokens_name tokens
    set factors [list [parse_factor tokens]]
    while {[lindex $tokens 0] eq "^"} {
        set tokens [lrange $tokens 1 end]
        lappend factors [parse_factor tokens]
    }
    return [expr {[llength $factors] == 1 ? [lindex $factors 0] : [list xor $factors]}]
}

proc parse_factor {tokens_name} {
    upvar $tokens_name tokens
    set token [lindex $tokens 0]
    set tokens [lrange $tokens 1 end]
    if {$token eq "!"} {
        return [list not [parse_factor tokens]]
    }
    if {$token eq "("} {
        set tree [parse_function tokens]
        if {[lindex $tokens 0] ne ")"} {
            error "eco: unbalanced function"
        }
        set tokens [lrange $tokens 1 end]
        return $tree
    }
    if {![regexp {^[A-Za-z_]} $token]} {
        error "eco: unexpected token $token in a function"
    }
    return [list pin $token]
}

# Gates for a tree; returns the gate that makes it, or {pin NAME} for a bare pin
proc compose_tree {tree name x y} {
    lassign $tree kind operands
    switch -- $kind {
        pin {
            return $tree
        }
        not {
            lassign $operands inner_kind inner_operands
            if {$inner_kind in {and or} && [llength $inner_operands] == 2} {
                set master [expr {$inner_kind eq "and" ? "NAND2x1" : "NOR2x1"}]_ASAP7_75t_SL
                return [compose_gate $master $inner_operands $name $x $y]
            }
            return [compose_gate INVx1_ASAP7_75t_SL [list $operands] $name $x $y]
        }
        default {
            set master [dict get {and AND2x2 or OR2x2 xor XOR2x2} $kind]_ASAP7_75t_SL
            while {[llength $operands] > 2} {
                set paired {}
                foreach {first second} $operands {
                    if {$second eq ""} {
                        lappend paired $first
                    } else {
                        lappend paired [list gate [compose_gate $master [list $first $second] $name $x $y]]
                    }
                }
                set operands $paired
            }
            return [compose_gate $master $operands $name $x $y]
        }
    }
}

proc compose_gate {master operands name x y} {
    set gate [claim_spare $master ${name}_part[incr ::eco_parts] $x $y]
    if {$gate eq ""} {
        error "eco: no free spare of $master left for $name"
    }
    foreach operand $operands pin [lrange {A B} 0 [expr {[llength $operands] - 1}]] {
        if {[llength $operands] == 1} {
            set pin A
        }
        if {[lindex $operand 0] eq "pin"} {
            dict lappend ::eco_compose_pins [lindex $operand 1] [list $gate $pin]
            continue
        }
        if {[lindex $operand 0] ne "gate"} {
            set operand [list gate [compose_tree $operand $name $x $y]]
            if {[lindex $operand 1 0] eq "pin"} {
                error "eco: a bare pin under a gate of $name"
            }
        }
        set inner [lindex $operand 1]
        set net [add_net ${name}_n[incr ::eco_parts]]
        connect_pin $inner Y $net 1
        connect_pin $gate $pin $net 1
    }
    return $gate
}
set eco_parts 0

proc compose_from_spares {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || [$master isSequential]} {
        error "eco: no free spare of [lindex [cell_family $master_name] 1] left for $name[expr {$master ne "NULL" && [$master isSequential] ? " on $::eco_flop_clock" : ""}]"
    }
    set output ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            set output [$mterm getName]
        }
    }
    set lib_pin [lindex [get_lib_pins */$master_name/$output] 0]
    set tokens [function_tokens [get_property $lib_pin function]]
    set tree [parse_function tokens]
    if {[llength $tokens]} {
        error "eco: $master_name has a function that is not understood"
    }
    set ::eco_compose_pins [dict create]
    if {[lindex $tree 0] eq "pin"} {
        set tree [list and [list $tree $tree]]
    }
    set root [compose_tree $tree $name $x $y]
    dict set ::eco_composed [$root getName] [list $output $::eco_compose_pins]
    puts "eco: $name ($master_name) composed of spares, its output on [plain_name $root]"
    return $root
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
    if {$::eco_metal} {
        set inst [claim_spare $master_name $name $x $y]
        if {$inst eq ""} {
            set inst [compose_from_spares $master_name $name $x $y]
        }
        lappend ::eco_added [$inst getName]
        return $inst
    }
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

proc connect_pin {inst pin net {raw 0}} {
    if {!$raw && [dict exists $::eco_composed [$inst getName]]} {
        lassign [dict get $::eco_composed [$inst getName]] output pins
        if {$pin eq $output} {
            set pin Y
        } elseif {[dict exists $pins $pin]} {
            foreach target [dict get $pins $pin] {
                connect_pin {*}$target $net 1
            }
            return
        } else {
            error "eco: [plain_name $inst] is composed and has no pin $pin"
        }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [plain_name $inst] has no pin $pin"
    }
    if {$::eco_metal && [string match spare_* [$inst getName]] && [is_register $inst]} {
        # a claimed spare flop is on its leaf and chain already
        if {$pin in {CLK SE SI}} {
            return
        }
        set old [$iterm getNet]
        if {[$iterm isOutputSignal] && $old ne "NULL" && $old ne $net} {
            note_net $old
            foreach load [signal_loads $old] {
                $load disconnect
                $load connect $net
                lappend ::eco_rewired [plain_name [$load getInst]]
            }
            foreach bterm [$old getBTerms] {
                error "eco: the chain net of [plain_name $inst] reaches port [$bterm getName]"
            }
        }
    }
    if {[plain_name $inst] ni $::eco_added && [plain_name $inst] ni $::eco_rewired} {
        lappend ::eco_rewired [plain_name $inst]
    }
    set old [$iterm getNet]
    note_net $old
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    note_net $net
    if {$::eco_metal && $old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
    }
}

proc remove_cell {inst} {
    if {$::eco_metal} {
        error "eco: a metal-only change removes no cell ([plain_name $inst])"
    }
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
    if {$::eco_metal} {
        # the cell stays in its place, read by nothing
        lappend ::eco_left [plain_name $inst]
        return
    }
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
