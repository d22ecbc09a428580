# Floorplan procedures shared by the levels

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Standard-cell area of the netlist as it will stand after the scan swap
proc scan_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set scan [scan_twin $master]
        if {$scan ne ""} {
            set master $scan
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set area [expr {$area + [master_area [$inst getMaster]]}]
        }
    }
    return $area
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    return [string compare -nocase [$a getName] [$b getName]]
}

# The one instance of a list whose name matches a regular expression
proc pick_instance {instances pattern} {
    set found {}
    foreach inst $instances {
        if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "pattern $pattern matches [llength $found] macros: [lmap inst $found {$inst getName}]"
    }
    return [lindex $found 0]
}

# Lower left corner and orientation in microns; place_macro moves the macro by less
# than a track pitch so that its pins sit on the routing tracks. The macro is then fixed.
proc place_macro_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc macro_size {master_name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Pins spread evenly over part of an edge, west to east or south to north, in the
# order given; neighbours alternate between the layers so that each layer's pitch stays wide.
proc place_pin_row {pins edge from to layers} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set count [llength $pins]
    if {$count == 0} return
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
            north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
            west { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
            east { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
        }
        set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
        place_pin -pin_name $pin -layer $layer -location $location -pin_size [list $width 0.2] -force_to_die_boundary
        incr index
    }
}

# Port names of a bus, lowest bit first
proc bus_pins {name} {
    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set pin [$bterm getName]
        if {$pin eq $name || [string match "$name\\\[*\\\]" $pin]} {
            lappend pins $pin
        }
    }
    return [lsort -dictionary $pins]
}

proc bus_list {names} {
    set pins {}
    foreach name $names {
        set bus [bus_pins $name]
        if {![llength $bus]} {
            error "no port named $name"
        }
        lappend pins {*}$bus
    }
    return $pins
}

# A hard placement blockage, kept free for later changes. It moves east past any tap
# that it would cover, since a fixed cell under a blockage fails legalization.
proc reserve_sites {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    set moved 1
    while {$moved} {
        set moved 0
        foreach inst [$block getInsts] {
            if {![$inst isFixed]} continue
            set cell [$inst getBBox]
            lassign $box left bottom right top
            if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
                set shift [expr {[$cell xMax] - $left}]
                set box [list [expr {$left + $shift}] $bottom [expr {$right + $shift}] $top]
                set moved 1
            }
        }
    }
    odb::dbBlockage_create $block {*}$box
    return [lmap value $box {expr {double($value) / $dbu}}]
}

# A region that holds every cell of the named modules, other cells may share it
proc keep_in_region {name box modules} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set members 0
    foreach inst [$block getInsts] {
        set path [string map {\\ {}} [$inst getName]]
        foreach module $modules {
            if {[string first "$module." $path] == 0} {
                $region addInst $inst
                incr members
                break
            }
        }
    }
    return $members
}

# Scan twin of a plain rising-edge flop: DFFHQNxN becomes SDFHxN of the same threshold.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    return ""
}

# Utilization on the project's basis (cells over the core less macros) and the sign-off
# basis (cells, taps and macros over the core)
proc report_utilization {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells 0.0
    set taps 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match TAPCELL* [$master getName]]} {
            set taps [expr {$taps + [master_area $master]}]
        } else {
            set cells [expr {$cells + [master_area $master]}]
        }
    }
    set macros [macro_area]
    set project [expr {100.0 * $cells / ($core_area - $macros)}]
    set signoff [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
    puts [format "utilization: %.1f%% of the core less macros, %.1f%% of the core with taps and macros (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        $project $signoff $cells $macros $core_area]
    return [list $project $signoff]
}

# Settings of the floorplan, for the floorplan check; values are numbers or lists of strings.
proc write_floorplan_settings {file settings} {
    set lines {}
    dict for {key value} $settings {
        if {[string is double -strict $value]} {
            lappend lines "  \"$key\": $value"
        } else {
            lappend lines "  \"$key\": \[[join [lmap item $value {format {"%s"} $item}] {, }]\]"
        }
    }
    set channel [open $file w]
    puts $channel "\{\n[join $lines ",\n"]\n\}"
    close $channel
}
