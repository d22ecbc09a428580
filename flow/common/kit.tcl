# Reading the kit, the netlist and the constraints

proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    if {$::env(LEVEL) eq "ats_top"} {
        foreach lef $::env(PARTITION_LEFS) {
            read_lef $lef
        }
    }
}

# One corner a session: slow, typical or fast
proc read_timing_views {corner} {
    set names [dict create slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS]
    foreach lib [concat $::env([dict get $names $corner]) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    if {$::env(LEVEL) eq "ats_top"} {
        foreach part {ats_slice ats_arrival} {
            read_liberty build/$part/views/${part}_$corner.lib
        }
    }
}

proc set_layer_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The kit's clock wire value is an M1-like 51 ohm/um, and the tree runs on M5 (19 ohm/um).
    set_wire_rc -clock -layer M5
}

proc stage_file {name} {
    return $::env(BUILD_DIR)/$name
}

proc save_stage {name} {
    write_db [stage_file $name.odb]
    write_def [stage_file $name.def]
}
