# ECO 2: with ctrl[7] set, a late head is loaded and released, and still counted

set block [ord::get_db_block]

# Timing of the database that the change starts from, with that database's own extraction,
# read before any edit: the pass term of the head load goes on the inputs with most slack.
set start_spef [file rootname $::env(ECO_DATABASE)].spef
read_spef $start_spef
read_routing_constraints
# A load set after the parasitics is timed wrongly until they are read once more.
read_spef $start_spef
puts [format "eco2: the database it starts from, setup WNS %.1f ps" [worst_slack -max]]
proc start_slack {iterm} {
    set inst [$iterm getInst]
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        error "eco2: no timing pin for [plain_name $inst]/[[$iterm getMTerm] getName]"
    }
    return [get_property $pin slack_max]
}

proc vt_of {inst} {
    return [lindex [split [[$inst getMaster] getName] _] end]
}

# The nets are found by random simulation against the RTL's R4 functions, which are worked
# out here from the registers, a bit for each pattern.
proc later_than {a b width} {
    set difference [expr {($a - $b) & ((1 << $width) - 1)}]
    return [expr {!($difference >> ($width - 1)) && $a != $b}]
}

set valid [register_word u_recompute.r4_valid]
set use_group [register_word u_recompute.r4_use_group]
set bucket_valid [register_word u_recompute.r4_bucket_valid]
# The scheduler's words get a run of ones of random length above a fraction that is not zero,
# so that the ceiling's carry reaches every bit in some patterns. Under plain random words a
# carry into bit 16 + k runs on in one pattern of 2^k, and a bit of the scheduler itself then
# passed for a high bit of its ceiling.
set scheduler_values {}
for {set pattern 0} {$pattern < $::word_bits} {incr pattern} {
    set run [expr {int(rand() * 48)}]
    set value [expr {[random_word] & ((1 << 64) - 1)}]
    set value [expr {$value | (1 << int(rand() * 16))}]
    set value [expr {$value | (((1 << $run) - 1) << 16)}]
    set value [expr {$value & ~(1 << (16 + $run))}]
    lappend scheduler_values $value
}
for {set bit 0} {$bit < 64} {incr bit} {
    set word 0
    for {set pattern 0} {$pattern < $::word_bits} {incr pattern} {
        set word [expr {$word | ((([lindex $scheduler_values $pattern] >> $bit) & 1) << $pattern)}]
    }
    dict set ::free_words [plain_name [find_register "u_recompute.r4_scheduler\[$bit\]"]] $word
}
set scheduler [register_bus u_recompute.r4_scheduler 64]
set arrival [register_bus u_recompute.r4_arrival 48]
set group [register_bus u_recompute.r4_group 48]
set deadline [register_bus u_recompute.r4_deadline 48]
set running [register_word rst_n]

set scheduler_late 0
set scheduler_after_arrival 0
set scheduler_after_group 0
set group_late 0
set ceiling {}
for {set pattern 0} {$pattern < $::word_bits} {incr pattern} {
    set s [pattern_value $scheduler $pattern]
    set a [expr {[pattern_value $arrival $pattern] << 16}]
    set g [pattern_value $group $pattern]
    set d [pattern_value $deadline $pattern]
    set scheduler_late [expr {$scheduler_late | ([later_than $s [expr {$d << 16}] 64] << $pattern)}]
    set scheduler_after_arrival [expr {$scheduler_after_arrival | ([later_than $s $a 64] << $pattern)}]
    set scheduler_after_group [expr {$scheduler_after_group | ([later_than $s [expr {$g << 16}] 64] << $pattern)}]
    set group_late [expr {$group_late | ([later_than $g $d 48] << $pattern)}]
    lappend ceiling [expr {(($s >> 16) + (($s & 0xffff) != 0)) & ((1 << 48) - 1)}]
}
set use_scheduler [expr {$bucket_valid & (($use_group & $scheduler_after_group) | (~$use_group & $scheduler_after_arrival)) & $::word_mask}]
set late [expr {(($use_scheduler & $scheduler_late) | (~$use_scheduler & $use_group & $group_late)) & $::word_mask}]

proc matches {net word} {
    set value [net_word $net]
    if {$value == $word} {
        return 1
    }
    if {$value == (~$word & $::word_mask)} {
        return 0
    }
    return -1
}

# R4 and R5 nets of the base
set pass_flop [find_register u_recompute.r5_pass]
set discard_flop [find_register u_recompute.r5_discard]
set pass_input [[$pass_flop findITerm D] getNet]
set discard_input [[$discard_flop findITerm D] getNet]
set time_inputs {}
for {set bit 0} {$bit < 48} {incr bit} {
    lappend time_inputs [[[find_register "u_heads.g_head\[0\].time_register\[$bit\]"] findITerm D] getNet]
}

# every net of the cones of the R5 and head time registers
set cone [dict create]
set work [concat [list $pass_input $discard_input] $time_inputs]
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $cone [$net getName]]} continue
    dict set cone [$net getName] $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_register [$driver getInst]]} continue
    foreach iterm [input_iterms [$driver getInst]] {
        lappend work [$iterm getNet]
    }
}
puts "eco2: [dict size $cone] nets in the R4 cones"

# S where the compare logic makes it, the late decision, and the pass decision before R5
set late_roots {}
set ceiling_roots {}
set use_scheduler_net ""
set late_scheduler_found ""
set late_scheduler_word [expr {$use_scheduler & $scheduler_late & $::word_mask}]
set valid_net ""
set load_pass_net ""
set load_pass_sense 1
# The head load can also be made outside those cones, by a gate that reads r4_valid.
set candidates [dict values $cone]
foreach leaf [lindex [buffer_tree [[output_iterm [find_register u_recompute.r4_valid]] getNet]] 1] {
    set inst [[lindex $leaf 0] getInst]
    if {![is_register $inst]} {
        set net [[output_iterm $inst] getNet]
        if {![dict exists $cone [$net getName]]} {
            lappend candidates $net
        }
    }
}
foreach net $candidates {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_master [[[$driver getInst] getMaster] getName]
    set gate [expr {![regexp {^(BUF|INV)} $driver_master] && ![is_register [$driver getInst]]}]
    # Synthesis may also merge S with use_scheduler into the select of the load time: S and
    # use_scheduler && S both become S && !pass_late, and use_scheduler && !S gains
    # use_scheduler && pass_late.
    set late_word $scheduler_late
    set polarity [matches $net $late_word]
    if {$polarity < 0} {
        set late_word [expr {$use_scheduler & $scheduler_late & $::word_mask}]
        set polarity [matches $net $late_word]
    }
    if {$polarity >= 0 && $gate && [dict exists $cone [$net getName]]} {
        lappend late_roots [list $net $polarity $late_word]
    }
    set ceiling_polarity [matches $net [expr {$use_scheduler & ~$scheduler_late & $::word_mask}]]
    if {$ceiling_polarity >= 0 && $gate && [dict exists $cone [$net getName]]} {
        lappend ceiling_roots [list $net $ceiling_polarity]
    }
    if {[matches $net $use_scheduler] == 1 && $use_scheduler_net eq "" && [dict exists $cone [$net getName]]} {
        set use_scheduler_net $net
    }
    if {[matches $net $late_scheduler_word] == 1 && $late_scheduler_found eq "" && [dict exists $cone [$net getName]]} {
        set late_scheduler_found $net
    }
    if {[matches $net $valid] == 1 && $valid_net eq "" && [dict exists $cone [$net getName]]} {
        set valid_net $net
    }
    set load_pass_polarity [matches $net [expr {$valid & ~$late & $::word_mask}]]
    if {$load_pass_polarity >= 0 && $gate} {
        if {$load_pass_net ne ""} {
            error "eco2: two gates make r4_valid && !late"
        }
        set load_pass_net $net
        set load_pass_sense $load_pass_polarity
    }
}
foreach {name value} [list "scheduler_late" [llength $late_roots] "r4_valid" $valid_net \
        "r4_valid && !late" $load_pass_net] {
    if {$value eq "" || $value eq "0"} {
        error "eco2: no net found for $name"
    }
}
# A root may read another one: use_scheduler && S is made from S. Roots are taken in order of
# logic depth, so that the selects go in on the earlier one first.
proc logic_depth {net} {
    set name [$net getName]
    if {[dict exists $::depths $name]} {
        return [dict get $::depths $name]
    }
    set depth 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![is_register [$driver getInst]]} {
        foreach iterm [input_iterms [$driver getInst]] {
            set depth [expr {max($depth, [logic_depth [$iterm getNet]] + 1)}]
        }
    }
    dict set ::depths $name $depth
    return $depth
}
set ::depths [dict create]
set late_roots [lsort -command {apply {{a b} {
    expr {[logic_depth [lindex $a 0]] - [logic_depth [lindex $b 0]]}}}} $late_roots]
set ceiling_roots [lsort -command {apply {{a b} {
    expr {[logic_depth [lindex $a 0]] - [logic_depth [lindex $b 0]]}}}} $ceiling_roots]
puts "eco2: scheduler_late made at [join [lmap root $late_roots {plain_name [lindex $root 0]}] {, }],\
    r4_valid && !late at [plain_name $load_pass_net]"

# The pass term of the head load, planned before any edit. The late decision enters the gate
# that makes r4_valid && !late through a few of its inputs, or of the gates that feed it
# alone: use_scheduler && S, and the group's own late compare. Each such input takes
# !pass_late, ANDed in or, where it reads the complement, ORed as pass_late, so that the
# term gains no gate after its last input; random simulation says which inputs together
# give the changed term, and of those the set whose worst input has the most slack in the
# database the change starts from is taken. A gate after the term, the form of release 1.3,
# cost the head registers 29 ps at 800 ps; it stays where no set of inputs serves.
set ::plan_pass [free_word plan:pass_late]
set load_target [expr {$valid & ~($late & ~$::plan_pass) & $::word_mask}]
if {!$load_pass_sense} {
    set load_target [expr {~$load_target & $::word_mask}]
}
set load_pass_inst [[$load_pass_net getFirstOutput] getInst]
set plan_pins {}
foreach iterm [input_iterms $load_pass_inst] {
    lappend plan_pins $iterm
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![is_register [$driver getInst]] && [llength [signal_loads $net]] == 1} {
        foreach inner [input_iterms [$driver getInst]] {
            lappend plan_pins $inner
        }
    }
}
proc pin_key {iterm} {
    return [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
}
proc planned_word {inst overrides} {
    foreach iterm [input_iterms $inst] {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        set inner 0
        if {$driver ne "NULL" && ![is_register [$driver getInst]]} {
            foreach other [input_iterms [$driver getInst]] {
                if {[dict exists $overrides [pin_key $other]]} {
                    set inner 1
                }
            }
        }
        set word [expr {$inner ? [planned_word [$driver getInst] $overrides] : [net_word $net]}]
        if {[dict exists $overrides [pin_key $iterm]]} {
            set word [expr {[dict get $overrides [pin_key $iterm]] eq "or" ? $word | $::plan_pass
                : $word & ~$::plan_pass & $::word_mask}]
        }
        set v([[$iterm getMTerm] getName]) $word
    }
    set expression [string map {! ~} [cell_expression [[$inst getMaster] getName] [[[output_iterm $inst] getMTerm] getName]]]
    return [expr "($expression) & $::word_mask"]
}
set options {}
foreach iterm $plan_pins {
    foreach form {and or} {
        lappend options [list [list $iterm $form]]
    }
}
foreach first $plan_pins {
    foreach second [lrange $plan_pins [expr {[lsearch -exact $plan_pins $first] + 1}] end] {
        foreach first_form {and or} {
            foreach second_form {and or} {
                lappend options [list [list $first $first_form] [list $second $second_form]]
            }
        }
    }
}
set load_plan {}
set load_plan_slack ""
foreach option $options {
    set overrides [dict create]
    foreach pair $option {
        dict set overrides [pin_key [lindex $pair 0]] [lindex $pair 1]
    }
    if {[planned_word $load_pass_inst $overrides] != $load_target} continue
    set worst [tcl::mathfunc::min {*}[lmap pair $option {start_slack [lindex $pair 0]}]]
    # one input is better than two at the same slack
    if {$load_plan_slack eq "" || $worst > $load_plan_slack
            || ($worst == $load_plan_slack && [llength $option] < [llength $load_plan])} {
        set load_plan $option
        set load_plan_slack $worst
    }
}
if {[llength $load_plan]} {
    puts [format "eco2: the head load's pass term goes on %s, worst slack %.1f ps before the change" \
        [join [lmap pair $load_plan {format "%s (%s)" [pin_key [lindex $pair 0]] [lindex $pair 1]}] {, }] $load_plan_slack]
} else {
    puts "eco2: no inputs of [plain_name $load_pass_inst] give the changed head load, so a gate follows it"
}

# Words of the base at the registers that the change must keep or change
set before_discard [net_word $discard_input]
set evt_flops [lmap bit {0 1} {find_register "evt_discard\[$bit\]"}]
set before_events [lmap flop $evt_flops {net_word [[$flop findITerm D] getNet]}]

# pass_late, named and built as synthesis of the changed RTL has it, and scanned like the rest
set netlist [open $::env(ECO_NETLIST)]
set text [read $netlist]
close $netlist
if {![regexp {\n\s*(\w+)\s+\\?(pass_late\S*)\s*\(} $text -> synthesized_master flop_name]} {
    error "eco2: no register pass_late in $::env(ECO_NETLIST)"
}
set flop_master [[scan_twin [[ord::get_db] findMaster $synthesized_master]] getName]
set enable_flop [find_register enable]
set enable_gate [[[$enable_flop findITerm D] getNet] getFirstOutput]
while {[regexp {^BUF} [[[$enable_gate getInst] getMaster] getName]]} {
    set enable_gate [[[lindex [input_iterms [$enable_gate getInst]] 0] getNet] getFirstOutput]
}
set enable_gate [$enable_gate getInst]
set control_net [[$block findBTerm "ctrl\[0\]"] getNet]
set spare_net [[$block findBTerm "ctrl\[7\]"] getNet]
set reset_net ""
foreach iterm [input_iterms $enable_gate] {
    set net [$iterm getNet]
    if {[matches $net $running] >= 0} {
        set reset_net $net
        set reset_pin [[$iterm getMTerm] getName]
    } else {
        set control_pin [[$iterm getMTerm] getName]
    }
}
if {$reset_net eq ""} {
    error "eco2: the enable register's input gate reads no reset"
}

# The flop is the spare scan flop nearest to the R4 pass logic, already on a free-running
# clock leaf and in a chain.
lassign [cell_location [[$load_pass_net getFirstOutput] getInst]] x y
set flop [add_cell $flop_master $flop_name $x $y]
set flop_net [add_net pass_late]
connect_pin $flop QN $flop_net
set flop_input [add_net pass_late_next]
set flop_gate [add_cell [[$enable_gate getMaster] getName] eco2_pass_late_reset $x $y]

# The reset comes from the branch of the rst_n tree nearest to the flop, in the polarity that
# the enable register's gate reads. The enable register's own branch is by the north pins,
# 150 um away, and gave 404 ps of slew at SS.
set polarity [matches $reset_net $running]
set nets [list [[output_iterm [find_register rst_n]] getNet]]
set nearest ""
for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set driver [$net getFirstOutput]
    if {[matches $net $running] == $polarity && $driver ne "NULL"} {
        set distance [cell_distance [$driver getInst] $flop]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $net $distance]
        }
    }
    foreach load [signal_loads $net] {
        set inst [$load getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend nets [[output_iterm $inst] getNet]
        }
    }
}
set reset_net [lindex $nearest 0]
connect_pin $flop_gate $reset_pin $reset_net
puts [format "eco2: reset of pass_late from %s, its driver %.1f um away" [plain_name $reset_net] [lindex $nearest 1]]

# Every input of the slice meets an input buffer first, so ctrl[7] gets one at its pin.
set control_loads [signal_loads $control_net]
set control_buffer [[lindex $control_loads 0] getInst]
if {[llength $control_loads] != 1 || ![regexp {^BUF} [[$control_buffer getMaster] getName]]} {
    error "eco2: ctrl\[0\] has no input buffer to copy"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm "ctrl\[7\]"] getBPins] 0] getBBox]
# It drives about 150 um to the boundary register by the R4 logic, so it is a BUFx12f of
# ctrl[0]'s threshold rather than a copy: a BUFx3 there gave 404 ps of slew at SS.
regexp {_ASAP7_75t_[A-Z]+$} [[$control_buffer getMaster] getName] buffer_flavor
set input_buffer [add_cell BUFx12f$buffer_flavor eco2_ctrl7_input \
    [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu - 1.0}]]
set input_net [add_net eco2_ctrl7_input_out]
connect_pin $input_buffer A $spare_net
connect_pin $input_buffer Y $input_net
connect_pin $flop_gate $control_pin $input_net
connect_pin $flop_gate Y $flop_input
connect_pin $flop D $flop_input
puts [format "eco2: pass_late in %s (%s) on leaf %s, scan input from %s" [plain_name $flop] [[$flop getMaster] getName] \
    [plain_name [[$flop findITerm CLK] getNet]] [plain_name [[$flop findITerm SI] getNet]]]

# The flop's QN is !pass_late, and one inverter gives pass_late.
set pass_true [add_net pass_late_true]
set inverter [add_cell INVx2_ASAP7_75t_R eco2_pass_late_inverter $x $y]
connect_pin $inverter A $flop_net
connect_pin $inverter Y $pass_true

# S & !pass_late, or its complement !S | pass_late, in place of S on every pin whose gate
# reaches the head time registers. Where such a gate also feeds other registers, a copy of
# it on the old S serves them. S lies on the slice's tightest paths, so each new gate is
# of the fastest threshold and serves a few pins only: one gate for all 22 mux selects of
# the load time cost 92 ps where the base has none. Each gate reads the net of S's buffer
# tree that fed its pins, never the root, which cannot drive the gates of the whole tree.
# A root whose own gates read selects made for an earlier root carries the changed value
# already and takes no select of its own: a second select in series cost the head time
# registers 29 ps at 800 ps and changed no value.
set select_fanout 4
set gate_masters [dict create 11 AND2x2 10 NAND2x1 01 NOR2x1 00 OR2x2]
set count 0
proc changed_already {root_net root_polarity old_word changed_word what} {
    set ::words [dict create]
    set now [matches $root_net $changed_word]
    if {$now == $root_polarity} {
        puts "eco2: [plain_name $root_net] carries the changed $what already and takes no select"
        return 1
    }
    if {[matches $root_net $old_word] != $root_polarity} {
        error "eco2: [plain_name $root_net] carries neither the old nor the changed $what"
    }
    return 0
}
foreach root $late_roots {
    lassign $root root_net root_polarity root_word
    set pass_word [free_word [plain_name $flop]]
    if {[changed_already $root_net $root_polarity $root_word \
            [expr {$root_word & ~$pass_word & $::word_mask}] "late decision"]} continue
    lassign [buffer_tree $root_net] tree leaves
    set replacement [dict create]
    set fill [dict create]
    foreach leaf $leaves {
        lassign $leaf iterm polarity
        set inst [$iterm getInst]
        if {[is_register $inst]} continue
        set reached [reached_registers $iterm]
        set time [llength [lsearch -all $reached u_heads.g_head.time_register/D]]
        if {$time == 0} continue
        # The pin's own net of the tree carries S where the pin sees S.
        set sees_late [expr {$polarity == $root_polarity}]
        set pin [[$iterm getMTerm] getName]
        set old_net [$iterm getNet]
        set key [$old_net getName]
        if {![dict exists $replacement $key] || [dict get $fill $key] >= $select_fanout} {
            set name eco2_late_select_[incr count]
            set master [dict get $gate_masters $sees_late$sees_late]_ASAP7_75t_SL
            set gate [add_cell $master $name {*}[cell_location $inst]]
            connect_pin $gate A $old_net
            connect_pin $gate B [expr {$sees_late ? $flop_net : $pass_true}]
            set net [add_net ${name}_out]
            connect_pin $gate Y $net
            dict set replacement $key $net
            dict set fill $key 0
        }
        dict incr fill $key
        connect_pin $inst $pin [dict get $replacement $key]
        if {[llength $reached] == $time} continue

        # Copies on the old S serve the other readers, a complement where a reader took
        # the inverted value.
        set copies [dict create]
        lassign [buffer_tree [[output_iterm $inst] getNet]] output_tree readers
        foreach reader $readers {
            lassign $reader reader_iterm reader_polarity
            if {[llength [lsearch -all [reached_registers $reader_iterm] u_heads.g_head.time_register/D]]} continue
            if {![dict exists $copies $reader_polarity]} {
                set name eco2_late_keep_[incr count]
                set master [[$inst getMaster] getName]
                if {!$reader_polarity} {
                    set master [complement_master $master]
                }
                set copy [add_cell $master $name {*}[cell_location [$reader_iterm getInst]]]
                foreach other [input_iterms $inst] {
                    set other_pin [[$other getMTerm] getName]
                    connect_pin $copy $other_pin [expr {$other_pin eq $pin ? $old_net : [$other getNet]}]
                }
                set copy_net [add_net ${name}_out]
                connect_pin $copy [[[output_iterm $inst] getMTerm] getName] $copy_net
                dict set copies $reader_polarity $copy_net
            }
            connect_pin [$reader_iterm getInst] [[$reader_iterm getMTerm] getName] [dict get $copies $reader_polarity]
        }
    }
}

# use_scheduler && !S, or its complement, where it selects the ceiling for a head time
# register: use_scheduler && pass_late is added to it, unless the root's gate reads a late
# select already and so makes use_scheduler && (!S || pass_late) itself.
# The select is (use_scheduler && !S) || (use_scheduler && S && pass_late), so where synthesis
# left no net for use_scheduler alone, use_scheduler && S serves in its place.
if {[llength $ceiling_roots] && $use_scheduler_net eq ""} {
    if {$late_scheduler_found eq ""} {
        error "eco2: no net found for use_scheduler, nor for use_scheduler && scheduler_late"
    }
    set use_scheduler_net $late_scheduler_found
}

# use_scheduler && pass_late and its complement are made once for every select, since
# use_scheduler is the late decision's own net and a gate on it for each select slowed it by
# 35 ps.
set scheduler_pass [dict create]
set ceiling_select_word [expr {$use_scheduler & ~$scheduler_late & $::word_mask}]
foreach root $ceiling_roots {
    lassign $root root_net root_polarity
    set pass_word [free_word [plain_name $flop]]
    if {[changed_already $root_net $root_polarity $ceiling_select_word \
            [expr {$use_scheduler & (~$scheduler_late | $pass_word) & $::word_mask}] "ceiling select"]} continue
    set replacement [dict create]
    set fill [dict create]
    foreach leaf [lindex [buffer_tree $root_net] 1] {
        lassign $leaf iterm polarity
        set inst [$iterm getInst]
        if {[is_register $inst]} continue
        set reached [reached_registers $iterm]
        set time [llength [lsearch -all $reached u_heads.g_head.time_register/D]]
        if {$time == 0} continue
        if {[llength $reached] != $time} {
            error "eco2: [plain_name $inst] takes use_scheduler && !S to other registers too"
        }
        # As for S, each gate reads the net of the tree that fed its pins, which carries the
        # select where the pin sees it and its complement where the pin sees that.
        set sees_select [expr {$polarity == $root_polarity}]
        set old_net [$iterm getNet]
        set key [$old_net getName]
        if {![dict exists $replacement $key] || [dict get $fill $key] >= $select_fanout} {
            set name eco2_ceiling_select_[incr count]
            set net [add_net ${name}_out]
            if {![dict exists $scheduler_pass $sees_select]} {
                set pass_name [expr {$sees_select ? "eco2_scheduler_pass" : "eco2_scheduler_pass_n"}]
                set both [add_cell [expr {$sees_select ? "AND2x2" : "NAND2x1"}]_ASAP7_75t_SL $pass_name \
                    {*}[cell_location $inst]]
                connect_pin $both A $use_scheduler_net
                connect_pin $both B $pass_true
                dict set scheduler_pass $sees_select [add_net ${pass_name}_out]
                connect_pin $both Y [dict get $scheduler_pass $sees_select]
            }
            set both_net [dict get $scheduler_pass $sees_select]
            set gate [add_cell [expr {$sees_select ? "OR2x2" : "AND2x2"}]_ASAP7_75t_SL $name \
                {*}[cell_location $inst]]
            connect_pin $gate A $old_net
            connect_pin $gate B $both_net
            connect_pin $gate Y $net
            dict set replacement $key $net
            dict set fill $key 0
        }
        dict incr fill $key
        connect_pin $inst [[$iterm getMTerm] getName] [dict get $replacement $key]
    }
}

# Synthesis of the 800 ps slice folds the selects into per-bit gates for some bits of the load
# time, which the select nets above do not reach. Random simulation finds those bits, and each
# gets a 2:1 choice at the root of its buffer tree to the head time registers: the ceiling when
# use_scheduler && S && pass_late, else the value that the bit has now.
set ::words [dict create]
set pass_word [free_word [plain_name $flop]]
set take_word [expr {$late_scheduler_word & $pass_word & $::word_mask}]
set missed_bits {}
for {set bit 0} {$bit < 48} {incr bit} {
    set ceiling_word 0
    for {set pattern 0} {$pattern < $::word_bits} {incr pattern} {
        set ceiling_word [expr {$ceiling_word | ((([lindex $ceiling $pattern] >> $bit) & 1) << $pattern)}]
    }
    set got [net_word [lindex $time_inputs $bit]]
    if {(($got ^ $ceiling_word) & $take_word) != 0} {
        lappend missed_bits $bit
    }
}
puts "eco2: load time bits that the selects do not reach: [expr {[llength $missed_bits] ? [join $missed_bits {, }] : {none}}]"
if {[llength $missed_bits]} {
    set late_scheduler_net $late_scheduler_found
    if {$late_scheduler_net eq ""} {
        set scheduler_late_net ""
        foreach root $late_roots {
            if {[matches [lindex $root 0] $scheduler_late] == 1} {
                set scheduler_late_net [lindex $root 0]
            }
        }
        if {$use_scheduler_net eq "" || $scheduler_late_net eq ""} {
            error "eco2: no net found for use_scheduler && scheduler_late, nor for both its terms"
        }
        set late_scheduler_net [add_net eco2_late_scheduler_out]
        set gate [add_cell AND2x2_ASAP7_75t_SL eco2_late_scheduler {*}[cell_location [[$use_scheduler_net getFirstOutput] getInst]]]
        connect_pin $gate A $use_scheduler_net
        connect_pin $gate B $scheduler_late_net
        connect_pin $gate Y $late_scheduler_net
    }
    puts "eco2: use_scheduler && scheduler_late at [plain_name $late_scheduler_net]"
    lassign [cell_location [[$late_scheduler_net getFirstOutput] getInst]] select_x select_y
    set take_ceiling [add_net eco2_take_ceiling_out]
    set gate [add_cell AND2x4_ASAP7_75t_SL eco2_take_ceiling $select_x $select_y]
    connect_pin $gate A $late_scheduler_net
    connect_pin $gate B $pass_true
    connect_pin $gate Y $take_ceiling
    set keep_base [add_net eco2_keep_base_out]
    set gate [add_cell NAND2x2_ASAP7_75t_SL eco2_keep_base $select_x $select_y]
    connect_pin $gate A $late_scheduler_net
    connect_pin $gate B $pass_true
    connect_pin $gate Y $keep_base
    # The selects reach 48 choices across the R4 logic, so each feeds a few through a buffer.
    set select_buffers [dict create]
    proc select_for {kind net x y} {
        upvar select_buffers buffers count count select_fanout fanout
        if {![dict exists $buffers $kind] || [lindex [dict get $buffers $kind] 1] >= $fanout} {
            set name eco2_${kind}_buffer_[incr count]
            set buffer [add_cell BUFx4_ASAP7_75t_SL $name $x $y]
            set out [add_net ${name}_out]
            connect_pin $buffer A $net
            connect_pin $buffer Y $out
            dict set buffers $kind [list $out 0]
        }
        lassign [dict get $buffers $kind] out used
        dict set buffers $kind [list $out [expr {$used + 1}]]
        return $out
    }
    foreach bit $missed_bits {
        set word 0
        for {set pattern 0} {$pattern < $::word_bits} {incr pattern} {
            set word [expr {$word | ((([lindex $ceiling $pattern] >> $bit) & 1) << $pattern)}]
        }
        # the root of the bit's tree, and its sense against the load time
        set root [lindex $time_inputs $bit]
        set sense 1
        while {1} {
            set driver [$root getFirstOutput]
            set master [[[$driver getInst] getMaster] getName]
            if {![regexp {^(BUF|INV)} $master]} break
            if {[string match INV* $master]} {
                set sense [expr {!$sense}]
            }
            set root [[lindex [input_iterms [$driver getInst]] 0] getNet]
        }
        set ceiling_net ""
        foreach net [dict values $cone] {
            set polarity [matches $net $word]
            if {$polarity >= 0 && [$net getFirstOutput] ne "NULL"} {
                set ceiling_net $net
                set ceiling_sense $polarity
                if {$polarity == $sense} break
            }
        }
        lassign [cell_location [[$root getFirstOutput] getInst]] x y
        # Where synthesis folded the ceiling bit into the choice, it is rebuilt as the
        # scheduler's bit XOR the incrementer's carry into it. The carry is the fraction's
        # not-zero AND the scheduler bits below, taken from the longest such prefix that stands
        # as a net, ANDed with the rest of the register bits.
        if {$ceiling_net eq ""} {
            set position [expr {$bit + 16}]
            set prefix_net ""
            for {set low $bit} {$low >= 0 && $prefix_net eq ""} {incr low -1} {
                set prefix_word 0
                for {set pattern 0} {$pattern < $::word_bits} {incr pattern} {
                    set value [lindex $scheduler_values $pattern]
                    set ones [expr {(1 << $low) - 1}]
                    set carry [expr {($value & 0xffff) != 0 && (($value >> 16) & $ones) == $ones}]
                    set prefix_word [expr {$prefix_word | ($carry << $pattern)}]
                }
                foreach net [dict values $cone] {
                    set polarity [matches $net $prefix_word]
                    if {$polarity >= 0 && [$net getFirstOutput] ne "NULL"} {
                        set prefix_net $net
                        set prefix_sense $polarity
                        set prefix_length $low
                        break
                    }
                }
            }
            if {$prefix_net eq ""} {
                error "eco2: no net found for bit $bit of the ceiling, nor for any carry below it"
            }
            # terms of the AND, each in true sense: the prefix and the register bits above it
            set terms {}
            foreach {net polarity} [concat [list $prefix_net $prefix_sense] [concat {*}[lmap index [lsort -integer [lmap k [expr {$prefix_length < $bit ? [lsearch -all [lrepeat [expr {$bit - $prefix_length}] x] x] : {}}] {expr {$k + $prefix_length + 16}}]] {
                    set register_net [[output_iterm [find_register "u_recompute.r4_scheduler\[$index\]"]] getNet]
                    list $register_net [matches $register_net [lindex $scheduler $index]]
                }]]] {
                if {!$polarity} {
                    set inverter [add_cell INVx2_ASAP7_75t_SL eco2_carry_inverter_[incr count] $x $y]
                    set inverted [add_net eco2_carry_inverter_${count}_out]
                    connect_pin $inverter A $net
                    connect_pin $inverter Y $inverted
                    set net $inverted
                }
                lappend terms $net
            }
            while {[llength $terms] > 1} {
                set chunk [lrange $terms 0 2]
                set terms [lrange $terms 3 end]
                set gate [add_cell AND[llength $chunk]x2_ASAP7_75t_SL eco2_carry_[incr count] $x $y]
                set out [add_net eco2_carry_${count}_out]
                foreach net $chunk pin {A B C} {
                    if {$net ne ""} {
                        connect_pin $gate $pin $net
                    }
                }
                connect_pin $gate Y $out
                lappend terms $out
            }
            set carry_net [lindex $terms 0]
            set scheduler_net [[output_iterm [find_register "u_recompute.r4_scheduler\[$position\]"]] getNet]
            set scheduler_sense [matches $scheduler_net [lindex $scheduler $position]]
            set same [expr {$scheduler_sense == $sense}]
            set sum [add_cell [expr {$same ? "XOR2x2" : "XNOR2x2"}]_ASAP7_75t_SL eco2_ceiling_$bit $x $y]
            set ceiling_net [add_net eco2_ceiling_${bit}_out]
            connect_pin $sum A $scheduler_net
            connect_pin $sum B $carry_net
            connect_pin $sum Y $ceiling_net
            set ceiling_sense $sense
            puts "eco2: ceiling bit $bit rebuilt from a carry prefix of $prefix_length bits and [expr {$bit - $prefix_length}] register bits"
        }
        if {$ceiling_sense != $sense} {
            set inverter [add_cell INVx2_ASAP7_75t_SL eco2_ceiling_inverter_$bit $x $y]
            set inverted [add_net eco2_ceiling_inverter_${bit}_out]
            connect_pin $inverter A $ceiling_net
            connect_pin $inverter Y $inverted
            set ceiling_net $inverted
        }
        set choice [add_cell AO22x2_ASAP7_75t_SL eco2_load_time_$bit $x $y]
        set choice_net [add_net eco2_load_time_${bit}_out]
        foreach load [signal_loads $root] {
            connect_pin [$load getInst] [[$load getMTerm] getName] $choice_net
        }
        connect_pin $choice A1 [select_for take $take_ceiling $x $y]
        connect_pin $choice A2 $ceiling_net
        connect_pin $choice B1 [select_for keep $keep_base $x $y]
        connect_pin $choice B2 $root
        connect_pin $choice Y $choice_net
    }
}

# head load and r5_pass: r4_valid && !(late && !pass_late), which is the old term or
# r4_valid && pass_late. Where synthesis made only the complement of the old term,
# !r4_valid || late, that complement is ANDed with !(pass_late && r4_valid), by a gate for
# every few of its readers. The late decision itself comes 75 ps after the term's own
# inputs, so it stays out of this path. Up to release 1.1 the first form also ANDed late
# into the pass term, which the old term already covers; the 800 ps netlist has no net
# that carries late alone in the R4 cones.
set new_gates {}
if {[llength $load_plan]} {
    foreach pair $load_plan {
        lassign $pair iterm form
        set inst [$iterm getInst]
        set name eco2_load_pass_[incr count]
        set gate [add_cell [expr {$form eq "or" ? "OR2x2" : "AND2x2"}]_ASAP7_75t_SL $name {*}[cell_location $inst]]
        connect_pin $gate A [$iterm getNet]
        connect_pin $gate B [expr {$form eq "or" ? $pass_true : $flop_net}]
        set net [add_net ${name}_out]
        connect_pin $gate Y $net
        connect_pin $inst [[$iterm getMTerm] getName] $net
        lappend new_gates $gate
    }
} elseif {$load_pass_sense} {
    set hold_gate [add_cell AO21x2_ASAP7_75t_[vt_of $load_pass_inst] eco2_load_pass {*}[cell_location $load_pass_inst]]
    set new_load_pass [add_net eco2_load_pass_out]
    foreach load [signal_loads $load_pass_net] {
        connect_pin [$load getInst] [[$load getMTerm] getName] $new_load_pass
    }
    connect_pin $hold_gate A1 $pass_true
    connect_pin $hold_gate A2 $valid_net
    connect_pin $hold_gate B $load_pass_net
    connect_pin $hold_gate Y $new_load_pass
    lappend new_gates $hold_gate
} else {
    set passed [add_cell NAND2x1_ASAP7_75t_SL eco2_load_pass_late {*}[cell_location $load_pass_inst]]
    set passed_net [add_net eco2_load_pass_late_out]
    connect_pin $passed A $pass_true
    connect_pin $passed B $valid_net
    connect_pin $passed Y $passed_net
    lappend new_gates $passed
    set readers [signal_loads $load_pass_net]
    set reader_group 0
    for {set first 0} {$first < [llength $readers]} {incr first $select_fanout} {
        set hold_gate [add_cell AND2x4_ASAP7_75t_SL eco2_load_pass_[incr reader_group] {*}[cell_location $load_pass_inst]]
        set new_load_pass [add_net eco2_load_pass_${reader_group}_out]
        foreach load [lrange $readers $first [expr {$first + $select_fanout - 1}]] {
            connect_pin [$load getInst] [[$load getMTerm] getName] $new_load_pass
        }
        connect_pin $hold_gate A $load_pass_net
        connect_pin $hold_gate B $passed_net
        connect_pin $hold_gate Y $new_load_pass
        lappend new_gates $hold_gate
    }
}

# Where r5_pass reads the late decision itself rather than the head load, that pin takes
# late && !pass_late, or its complement.
set held_nets [dict create]
foreach root_net [lsort -unique [lmap net $candidates {expr {[matches $net $late] >= 0 && [$net getFirstOutput] ne "NULL" && ![regexp {^(BUF|INV)} [[[[$net getFirstOutput] getInst] getMaster] getName]] ? $net : ""}}]] {
    if {$root_net eq ""} continue
    set root_polarity [matches $root_net $late]
    foreach leaf [lindex [buffer_tree $root_net] 1] {
        lassign $leaf iterm polarity
        set inst [$iterm getInst]
        if {[is_register $inst] || $inst in $new_gates} continue
        set reached [lsort -unique [reached_registers $iterm]]
        if {$reached ne {u_recompute.r5_pass/D}} continue
        set sees_late [expr {$polarity == $root_polarity}]
        set key [$root_net getName]/$sees_late
        if {![dict exists $held_nets $key]} {
            set name eco2_held_[dict size $held_nets]
            set master [dict get {11 AND2x2 10 NAND2x1 01 NOR2x1 00 OR2x2} $root_polarity$sees_late]_ASAP7_75t_SL
            set gate [add_cell $master $name {*}[cell_location $inst]]
            connect_pin $gate A $root_net
            connect_pin $gate B [expr {$root_polarity ? $flop_net : $pass_true}]
            set net [add_net ${name}_out]
            connect_pin $gate Y $net
            dict set held_nets $key $net
        }
        connect_pin $inst [[$iterm getMTerm] getName] [dict get $held_nets $key]
    }
}
puts "eco2: [dict size $held_nets] gates give r5_pass late && !pass_late"

# Queues, pending list and drop lane take r5_discard && !r5_pass, while evt_discard and the
# scan chain keep r5_discard. The buffer tree of the flop is split where its readers part:
# a branch or gate that serves only the others takes the new value, and a gate that serves
# both gets a copy for evt_discard.
proc reader_kind {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return old
    }
    set reached [reached_registers $iterm]
    set events [llength [lsearch -all $reached evt_discard/D]]
    if {$events == 0} {
        return new
    }
    return [expr {$events == [llength $reached] ? "old" : "both"}]
}

proc branch_kind {net} {
    set kinds {}
    foreach leaf [lindex [buffer_tree $net] 1] {
        lappend kinds [reader_kind [lindex $leaf 0]]
    }
    set kinds [lsort -unique $kinds]
    return [expr {[llength $kinds] == 1 ? $kinds : "mixed"}]
}

# Polarity 1 is that of the flop's QN, !r5_discard.
proc split_discard {net polarity} {
    foreach iterm [signal_loads $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![is_register $inst]} {
            set kind [branch_kind [[output_iterm $inst] getNet]]
            if {$kind in {mixed both}} {
                set inverted [string match INV* [[$inst getMaster] getName]]
                split_discard [[output_iterm $inst] getNet] [expr {$inverted ? !$polarity : $polarity}]
                continue
            }
        } else {
            set kind [reader_kind $iterm]
        }
        if {$kind eq "old"} continue

        # the new value at this node: r5_discard && !r5_pass, or its complement
        if {![dict exists $::discard_split [$net getName]]} {
            set name eco2_discard_valid_[dict size $::discard_split]
            set pass_output [[output_iterm $::pass_flop] getNet]
            if {$polarity} {
                set gate [add_cell OR2x2_ASAP7_75t_SL $name {*}[cell_location $inst]]
                # One inverter by r5_pass serves every split: its QN already drives six pins, and
                # a load 30 um away at each reader cost the queue counters 70 ps at 800 ps.
                if {![info exists ::pass_inverted]} {
                    set pass_inverter [add_cell INVx2_ASAP7_75t_SL eco2_pass_inverter {*}[cell_location $::pass_flop]]
                    set ::pass_inverted [add_net eco2_pass_inverter_out]
                    connect_pin $pass_inverter A $pass_output
                    connect_pin $pass_inverter Y $::pass_inverted
                }
                connect_pin $gate A $net
                connect_pin $gate B $::pass_inverted
            } else {
                set gate [add_cell AND2x2_ASAP7_75t_SL $name {*}[cell_location $inst]]
                connect_pin $gate A $net
                # and one buffer by it gives !r5_pass: the QN itself on a wire of 70 um to a
                # split gave the flop 184 ps of slew at 800 ps, and its own readers lost 115 ps.
                if {![info exists ::pass_buffered]} {
                    set pass_buffer [add_cell BUFx4_ASAP7_75t_SL eco2_pass_buffer {*}[cell_location $::pass_flop]]
                    set ::pass_buffered [add_net eco2_pass_buffer_out]
                    connect_pin $pass_buffer A $pass_output
                    connect_pin $pass_buffer Y $::pass_buffered
                }
                connect_pin $gate B $::pass_buffered
            }
            set new_net [add_net ${name}_out]
            connect_pin $gate Y $new_net
            dict set ::discard_split [$net getName] $new_net
        }
        connect_pin $inst $pin [dict get $::discard_split [$net getName]]
        if {$kind ne "both"} continue

        # a copy on the old value for the evt_discard readers
        set name eco2_event_[dict size $::discard_split]
        set copy [add_cell [[$inst getMaster] getName] $name {*}[cell_location $inst]]
        foreach other [input_iterms $inst] {
            set other_pin [[$other getMTerm] getName]
            connect_pin $copy $other_pin [expr {$other_pin eq $pin ? $net : [$other getNet]}]
        }
        set copy_net [add_net ${name}_out]
        connect_pin $copy [[[output_iterm $inst] getMTerm] getName] $copy_net
        foreach load [signal_loads [[output_iterm $inst] getNet]] {
            if {[reader_kind $load] eq "old"} {
                connect_pin [$load getInst] [[$load getMTerm] getName] $copy_net
            }
        }
    }
}

if {[[[output_iterm $discard_flop] getMTerm] getName] ne "QN" || [[[output_iterm $pass_flop] getMTerm] getName] ne "QN"} {
    error "eco2: r5_discard and r5_pass are expected to give QN"
}
set ::pass_flop $pass_flop
set ::discard_split [dict create]
split_discard [[output_iterm $discard_flop] getNet] 1

# Check by random simulation, with pass_late free: the head time registers, r5_pass,
# r5_discard, the drop lane, evt_discard and pass_late against the changed RTL.
set ::words [dict create]
set pass_late [free_word [plain_name $flop]]
set rst $running
set discard_valid_word [register_word u_recompute.r5_discard]
set pass_valid_word [register_word u_recompute.r5_pass]
set held [expr {$late & ~$pass_late & $::word_mask}]
set checks [list \
    r5_pass [net_word $pass_input] [expr {$rst & $valid & ~$held & $::word_mask}] \
    r5_discard [net_word $discard_input] $before_discard \
    pass_late [net_word $flop_input] [expr {$rst & [free_word port:[plain_name $spare_net]]}] \
    drop_residence_valid [net_word [[[find_register drop_residence_valid] findITerm D] getNet]] \
        [expr {$rst & $discard_valid_word & ~$pass_valid_word & $::word_mask}]]
foreach flop $evt_flops word $before_events {
    lappend checks [plain_name $flop] [net_word [[$flop findITerm D] getNet]] $word
}
set selected_late [expr {$scheduler_late & ~$pass_late & $::word_mask}]
for {set bit 0} {$bit < 48} {incr bit} {
    set wanted 0
    for {set pattern 0} {$pattern < $::word_bits} {incr pattern} {
        if {($use_scheduler >> $pattern) & 1} {
            set value [expr {(($selected_late >> $pattern) & 1) ? [pattern_value $group $pattern] : [lindex $ceiling $pattern]}]
        } elseif {($use_group >> $pattern) & 1} {
            set value [pattern_value $group $pattern]
        } else {
            set value [pattern_value $arrival $pattern]
        }
        set wanted [expr {$wanted | ((($value >> $bit) & 1) << $pattern)}]
    }
    lappend checks "load_time\[$bit\]" [net_word [lindex $time_inputs $bit]] $wanted
}
set failed {}
foreach {name got wanted} $checks {
    if {$got != $wanted} {
        lappend failed $name
    }
}
if {[llength $failed]} {
    error "eco2: random simulation differs from the changed RTL at [join $failed {, }]"
}
puts "eco2: [expr {[llength $checks] / 3}] register inputs agree with the changed RTL on $::word_bits random patterns"
puts "eco2: [llength $::eco_added] cells added ([join $::eco_added {, }])"
