# Regulator slice: placement and scan chains

source flow/ats_slice/setup.tcl
read_db [stage_file 3_scan.odb]
read_sdc $::env(SDC_FUNC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

place_globally $place_density

# Spare cells for metal-only changes (the specification, Spare cells). Each planned change
# gets at least twice the cells that release 1.2's all-layer scripts added where it lands:
# each class's credit compare beside its credit counter, the R4 decision beside the R4 time
# registers (four groups around their middle), the discard decision beside the R5 discard
# flag, and the ctrl[7] boundary beside its pin. A spread of the general mix covers the rest.
source flow/common/spares.tcl
# the spread: one group of the general mix on each 24 um tile that is at least 30% logic
set spare_tile 24
set spare_fill 0.3
set spare_mix_class {OA211x2*2 OAI211xp5 OR2x2 AND2x2 INVx1 NAND2x1 NOR2x1 HB1xp67}
set spare_mix_discard {OR2x2*4 INVx1*4 INVx2*2 AND2x2*4 BUFx4*2 HB1xp67*2}
set spare_mix_r4 {AO22x2*7 AND2x2*7 AO21x2*5 XNOR2x2*4 BUFx4*4 INVx2*4 AOI21x1*2 NAND2x1*2 OR2x2*4 INVx1*2 NOR2x1 XOR2x2 AND3x2 AND4x2 HB1xp67}
set spare_mix_r4_flop {AND2x4 SDFHx1}
set spare_mix_boundary {BUFx12f*2 BUFx4*2 HB1xp67*2 HB3xp67*2 AND2x2*2 INVx2*2 SDFHx1*2}
for {set class 0} {$class < 8} {incr class} {
    add_spare_group class$class {*}[spare_centroid [list "u_selector.credit\\\[$class\\\]*"]] $spare_mix_class SL
}
lassign [spare_centroid {u_recompute.r4_arrival\\\[* u_recompute.r4_deadline\\\[* u_recompute.r4_group\\\[*}] r4_x r4_y
set quarter 0
foreach {dx dy} {-3.0 -1.5 3.0 -1.5 -3.0 1.5 3.0 1.5} {
    set mix $spare_mix_r4
    if {$quarter < 2} {
        set mix [concat $mix $spare_mix_r4_flop]
    }
    add_spare_group r4_$quarter [expr {$r4_x + $dx}] [expr {$r4_y + $dy}] $mix SL
    incr quarter
}
add_spare_group discard {*}[spare_centroid {u_recompute.r5_discard*}] $spare_mix_discard SL
lassign [spare_pin_place {ctrl[7]}] pin_x pin_y
add_spare_group boundary $pin_x [expr {$pin_y - 2.0}] $spare_mix_boundary SL
add_spare_spread spread $spare_tile $spare_fill L

# three chains on core_clk, by location after the first global placement
stitch_clock_chains core_clk $scan_ports $scan_stripe {}
# The placer's repair may have buffered scan_en by slew alone, eleven levels deep.
remove_fanout_tree scan_en
set buffers [build_fanout_tree scan_en {*}$scan_enable_buffers $scan_enable_fanout]
puts "scan: $buffers buffers in the scan_en tree"
report_fanout_tree scan_en
global_connect

finish_placement
report_stage_timing 4_place
write_scan_chains $::env(BUILD_DIR)/scan_chains.json [lmap pair $scan_ports {list [lindex $pair 0] core_clk}] {}
write_spare_report $::env(BUILD_DIR)/reports/spares.json
save_stage 4_place
