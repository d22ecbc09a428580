# Abstracts of a routed partition for the top: LEF, or Liberty of one corner

proc write_partition_views {corner} {
    set level $::env(LEVEL)
    set views $::env(BUILD_DIR)/views
    if {$corner eq "none"} {
        read_db [stage_file 8_final.odb]
        write_abstract_lef -bloat_occupied_layers $views/$level.lef
        return
    }
    # One corner a session: with several loaded, every view gets the slow clock-to-output.
    read_timing_views $corner
    read_db [stage_file 8_final.odb]
    set_layer_values
    read_spef [stage_file 8_final.spef]
    set ::clock_tree_built 1
    read_sdc $views/abstract.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
}
