# Top level: abstracts for the chip, one corner a session

source flow/common/kit.tcl
set_thread_count $::env(THREADS)

# The ECO revision writes its top views from the changed slice's views into a folder
# of its own, so the base database and views stay as they are.
set views $::env(BUILD_DIR)/views
if {[info exists ::env(VIEW_DIR)]} {
    set views $::env(VIEW_DIR)
}
set partition_views {ats_slice build/ats_slice/views ats_arrival build/ats_arrival/views}
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}

set corner $::env(VIEW_CORNER)
if {$corner eq "none"} {
    read_db [stage_file 8_final.odb]
    write_abstract_lef -bloat_occupied_layers $views/ats_top.lef
} else {
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    dict for {part folder} $partition_views {
        read_liberty $folder/${part}_$corner.lib
    }
    read_db [stage_file 8_final.odb]
    set_layer_values
    read_spef [stage_file 8_final.spef]
    set ::clock_tree_built 1
    read_sdc $views/abstract.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ats_top_$corner -cell_name ats_top $views/ats_top_$corner.lib
}
