# Timing of a saved stage at one corner, in a session of its own

set stage $::env(REPORT_STAGE)
set flow_corners $::env(REPORT_CORNER)
source flow/$::env(LEVEL)/setup.tcl
read_db [stage_file $stage.odb]
if {$stage ni {4_place}} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
set_layer_values
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
switch $stage {
    8_final {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    }
    default {
        estimate_parasitics -placement
    }
}
report_stage_timing $stage
