# Arrival partition: fill, final database and parasitics

source flow/ats_arrival/setup.tcl
source flow/common/route.tcl
read_db [stage_file 7_repair.odb]
read_routing_constraints

fill_rows

# Supply pins: only the parts of the M6 straps where the top's M7 straps land, in pairs
# every 2.7 um with one pair centred on the centre line, VSS west and VDD east. The top lays
# its M7 straps to match. The partition's own drop is then judged from where the top feeds it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set center [snap [expr {double([[$block getDieArea] xMax]) / $dbu / 2.0}] 0.054]
set feed_pitch 2.7
set feed_half_width 0.272
foreach net {VSS VDD} side {-1 1} {
    set port [$block findBTerm $net]
    set straps {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    foreach strap $straps {
        lassign $strap layer left bottom right top
        set first [expr {$center + $side * 0.32 - $feed_pitch * floor(($center - double($left) / $dbu) / $feed_pitch)}]
        for {set x $first} {($x + $feed_half_width) * $dbu <= $right} {set x [expr {$x + $feed_pitch}]} {
            set from [expr {round(($x - $feed_half_width) * $dbu)}]
            if {$from >= $left} {
                odb::dbBox_create $pin $layer $from $bottom [expr {round(($x + $feed_half_width) * $dbu)}] $top
            }
        }
    }
    $pin setPlacementStatus FIRM
}

save_final [lmap pair $scan_ports {list [lindex $pair 0] core_clk}] {}

# The constraints are read again, now that the timer has the extracted wires.
read_routing_constraints
report_stage_timing 8_final
