# Spare cells for metal-only changes (the specification, Spare cells)
#
# A spare group is a cluster of unconnected gates, delay cells and scan flops that goes in
# after global placement. Gate inputs are tied low through tie cells of the group, gate
# outputs stay open, and gates and ties are dont_touch, so that repair neither sizes nor
# removes them. A spare flop takes its D from a tie cell, its clock from the free-running
# net of the clock port that the nearest register of the group's place runs on, and its
# scan enable from scan_en; the chain stitching that follows gives it a scan input and puts
# its output into a chain. Instances are named spare_GROUP_INDEX_TYPE, ties spare_GROUP_tieK.

# Inputs that one tie cell holds at most
set spare_tie_fanout 8

# The general mix: buffers and delay cells for hold, inverters, NAND, NOR, AOI, OAI, XOR and
# AND-OR muxes (the kit has no 2:1 multiplexer cell: AO22 with an inverter on the select
# stands in), in two drives each, and two scan flops. TYPE*N gives N cells.
set spare_mix_general {
    BUFx2 BUFx4 HB1xp67 HB3xp67 INVx1*2 INVx2 NAND2x1 NAND2x2 NOR2x1 NOR2x2
    AOI21xp5 AOI21x1 OAI21xp5 OAI21x1 AOI22xp5 AOI22x1 XOR2x1 XOR2x2 AO22x1 AO22x2 SDFHx1*2
}

proc spare_expand {mix} {
    set types {}
    foreach item $mix {
        lassign [split $item *] type count
        if {$count eq ""} {
            set count 1
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend types $type
        }
    }
    return $types
}

# Registers with their place and clock port, read once: the spare flops take the clock of
# the nearest one.
proc spare_clock_sources {} {
    if {[info exists ::spare_registers]} {
        return $::spare_registers
    }
    set ::spare_registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_scan_flop $inst] || [string match spare_* [$inst getName]]} continue
        set root [clock_root $inst]
        if {$root eq ""} continue
        lassign [inst_center $inst] x y
        lappend ::spare_registers [list $x $y $root]
    }
    if {![llength $::spare_registers]} {
        error "spares: no scan flop with a clock port found"
    }
    return $::spare_registers
}

# Clock ports of the registers within 30 um of (x, y), nearest first, or of the nearest register
# if none is that close. The group's flops take them in turn, so that a group among registers of
# two clocks has a spare flop on each.
proc spare_clocks_near {x y} {
    set nearest [dict create]
    foreach entry [spare_clock_sources] {
        lassign $entry fx fy root
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {![dict exists $nearest $root] || $distance < [dict get $nearest $root]} {
            dict set nearest $root $distance
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set roots [lsort -real -stride 2 -index 1 $nearest]
    set close {}
    foreach {root distance} $roots {
        if {$distance <= 30.0 * $dbu} {
            lappend close $root
        }
    }
    return [expr {[llength $close] ? $close : [list [lindex $roots 0]]}]
}

# One group of spares centred at (x, y) in microns, in the given flavour (R, L or SL).
# Cells start in a small block of rows around the centre; legalization gives them sites.
proc add_spare_group {group x y mix vt} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set types [spare_expand $mix]
    set row_height 0.27
    set width 6.48
    set cursor_x [expr {$x - $width / 2.0}]
    set rows [expr {max(1, int(ceil([llength $types] / 8.0)))}]
    set cursor_y [expr {$y - $rows * $row_height / 2.0}]
    set inputs {}
    set cells {}
    set gates {}
    set flops 0
    set index 0
    foreach type $types {
        set master_name ${type}_ASAP7_75t_$vt
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        set name spare_${group}_${index}_$type
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {round($cursor_x * $dbu)}] [expr {round($cursor_y * $dbu)}]
        $inst setPlacementStatus PLACED
        set cursor_x [expr {$cursor_x + double([$master getWidth]) / $dbu}]
        if {$cursor_x > $x + $width / 2.0} {
            set cursor_x [expr {$x - $width / 2.0}]
            set cursor_y [expr {$cursor_y + $row_height}]
        }
        if {[$master isSequential]} {
            set clocks [spare_clocks_near [expr {$x * $dbu}] [expr {$y * $dbu}]]
            [$inst findITerm CLK] connect [port_net [lindex $clocks [expr {$flops % [llength $clocks]}]]]
            incr flops
            [$inst findITerm SE] connect [port_net scan_en]
            lappend inputs [$inst findITerm D]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            lappend gates $inst
        }
        lappend cells $inst
        incr index
    }
    # tie cells, each for at most spare_tie_fanout inputs
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]
    set ties 0
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
        set name spare_${group}_tie$ties
        set tie [odb::dbInst_create $block $tie_master $name]
        $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        incr ties
    }
    foreach inst $gates {
        $inst setDoNotTouch 1
    }
    lappend ::spare_groups [list $group $x $y $vt [llength $cells] $ties]
    return [llength $cells]
}

# Mean place of the instances whose plain names match any of the patterns, in microns
proc spare_centroid {patterns} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [inst_center $inst] cx cy
                set x [expr {$x + double($cx) / $dbu}]
                set y [expr {$y + double($cy) / $dbu}]
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "spares: no cell matches $patterns"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Place of a port's pin, in microns
proc spare_pin_place {port} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "spares: no port $port"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The spread: a group of the general mix at the mean place of the standard cells in each
# square tile whose cells cover at least `fill` of it, so that groups stand where logic is
# and none in macro columns or channels.
proc add_spare_spread {prefix tile fill vt} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0 [expr {double([$core xMin]) / $dbu}]
    set y0 [expr {double([$core yMin]) / $dbu}]
    set tiles [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[string match spare_* [$inst getName]]} continue
        lassign [inst_center $inst] cx cy
        set fx [expr {double($cx) / $dbu}]
        set fy [expr {double($cy) / $dbu}]
        set key [list [expr {int(($fx - $x0) / $tile)}] [expr {int(($fy - $y0) / $tile)}]]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[dict exists $tiles $key]} {
            lassign [dict get $tiles $key] sx sy sa
        } else {
            lassign {0.0 0.0 0.0} sx sy sa
        }
        dict set tiles $key [list [expr {$sx + $fx * $area}] [expr {$sy + $fy * $area}] [expr {$sa + $area}]]
    }
    set groups 0
    set cells 0
    foreach key [lsort -dictionary [dict keys $tiles]] {
        lassign [dict get $tiles $key] sx sy sa
        if {$sa < $fill * $tile * $tile} continue
        lassign $key column row
        incr cells [add_spare_group ${prefix}${column}_$row [expr {$sx / $sa}] [expr {$sy / $sa}] $::spare_mix_general $vt]
        incr groups
    }
    puts "spares: $groups spread groups of the general mix, $cells cells, on tiles of $tile um"
    return $groups
}

# Spare groups, cells by type and area, for the reports and for the change scripts
proc write_spare_report {file} {
    set block [ord::get_db_block]
    set types [dict create]
    set area 0.0
    set count 0
    set ties 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set master [$inst getMaster]
        set area [expr {$area + [master_area $master]}]
        if {[string match TIE* [$master getName]]} {
            incr ties
            continue
        }
        dict incr types [$master getName]
        incr count
    }
    set channel [open $file w]
    puts $channel "\{\n  \"cells\": $count,\n  \"ties\": $ties,\n  \"area_um2\": [format %.2f $area],"
    set entries {}
    foreach type [lsort [dict keys $types]] {
        lappend entries "    \"$type\": [dict get $types $type]"
    }
    puts $channel "  \"types\": \{\n[join $entries ",\n"]\n  \},"
    set entries {}
    foreach group $::spare_groups {
        lassign $group name x y vt cells group_ties
        lappend entries [format {    {"name": "%s", "x": %.3f, "y": %.3f, "vt": "%s", "cells": %d, "ties": %d}} \
            $name $x $y $vt $cells $group_ties]
    }
    puts $channel "  \"groups\": \[\n[join $entries ",\n"]\n  \]\n\}"
    close $channel
    puts [format "spares: %d cells and %d ties in %d groups, %.1f um2" $count $ties [llength $::spare_groups] $area]
}

set spare_groups {}
