# Timing of a saved stage at one corner, in a session of its own

set stage $::env(REPORT_STAGE)
set flow_corners $::env(REPORT_CORNER)
source flow/$::env(LEVEL)/setup.tcl
read_db [stage_file $stage.odb]
set_layer_values

# Routed stages leave their extraction beside the database. It is read ahead of the
# constraints, as in sign-off, since the port budgets count from a register that the
# constraints pick by its clock arrival.
set spef [stage_file $stage.spef]
if {[file exists $spef]} {
    read_spef $spef
}
if {$stage ni {4_place}} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
if {![file exists $spef]} {
    estimate_parasitics -placement
}
report_stage_timing $stage
