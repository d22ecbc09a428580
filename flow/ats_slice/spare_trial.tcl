# Regulator slice: the base of the metal-only trial ("Metal-only trial: ECO 1 on spare cells of release 1.2's slice"). On a copy of
# a routed slice of release 1.2 (TRIAL_FROM), a few spares go into the sites that release
# 1.2 kept for its changes: two OA211 and a NAND2 beside each class's credit compare, and
# one scan flop beside the R4 registers on an existing clock leaf and in an existing chain.
# Their tie nets are routed, the rows filled again, and the result is the base on which the
# trial's change then works in metal alone.

source flow/ats_slice/setup.tcl
source flow/common/route.tcl
source flow/common/spares.tcl
source flow/common/eco.tcl
read_db $::env(TRIAL_FROM)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

set before [llength [$block getInsts]]
for {set class 0} {$class < 8} {incr class} {
    add_spare_group class$class {*}[spare_centroid [list "u_selector.credit\\\[$class\\\]*"]] {OA211x2*2 NAND2x1} SL
}

# one spare scan flop after the R4 register nearest to the R4 middle, on that register's leaf
lassign [spare_centroid {u_recompute.r4_group\\\[*}] r4_x r4_y
add_spare_group r4 $r4_x $r4_y {BUFx4} SL
# the first R4 group register whose output meets the next scan input straight
set next ""
for {set bit 0} {$bit < 48 && $next eq ""} {incr bit} {
    set neighbour [find_instance "^u_recompute\\.r4_group\\\[$bit\\\]"]
    set chain_net [[output_iterm $neighbour] getNet]
    foreach load [signal_loads $chain_net] {
        if {[[$load getMTerm] getName] eq "SI"} {
            set next $load
        }
    }
}
if {$next eq ""} {
    error "trial: no R4 group register feeds a scan input straight"
}
set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_SL] spare_r4_1_SDFHx1]
$flop setLocation {*}[$neighbour getLocation]
$flop setPlacementStatus PLACED
[$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
[$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
[$flop findITerm SI] connect $chain_net
set flop_out [odb::dbNet_create $block spare_r4_1_SDFHx1_QN]
[$flop findITerm QN] connect $flop_out
$next disconnect
$next connect $flop_out
set tie_net [[[$block findInst spare_r4_tie0] findITerm L] getNet]
$tie_net setDoNotTouch 0
[$flop findITerm D] connect $tie_net
$tie_net setDoNotTouch 1
puts "trial: spare flop after [plain_name $neighbour], before [plain_name [$next getInst]] in its chain"
puts "trial: [expr {[llength [$block getInsts]] - $before}] instances added"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            note_net [$iterm getNet]
        }
    }
}
foreach name [dict keys $::eco_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom top
set violations [route_in_detail $bottom $top trial_base]
fill_rows
write_spare_report $::env(BUILD_DIR)/reports/spares.json
write_db $::env(BUILD_DIR)/8_final.odb
write_def $::env(BUILD_DIR)/8_final.def
write_verilog $::env(BUILD_DIR)/8_final.v
if {$violations > 0} {
    error "trial: $violations violations left by the router"
}
