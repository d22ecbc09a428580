# Reading the kit, the netlist and the constraints

# Options that the layout tool offers beyond OpenROAD's come from its hooks. Without them
# these steps do nothing, and the flow still runs in OpenROAD.
set hold_repair_options {}
proc tune_clock_tree {useful_skew} {}
proc widen_late_nets {} {}
proc routed_timing_rounds {setup_margin bottom top} {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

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

# Slow, typical or fast. Several corners share a session only for repair, which then
# sees setup at the slow corner and hold at the fast one; views and reports take one.
proc read_timing_views {corners} {
    set names [dict create slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS]
    set option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        foreach lib [concat $::env([dict get $names $corner]) $::env(MACRO_LIBS)] {
            read_liberty {*}$option $lib
        }
        if {$::env(LEVEL) eq "ats_top"} {
            foreach part {ats_slice ats_arrival} {
                read_liberty {*}$option build/$part/views/${part}_$corner.lib
            }
        }
    }
}

proc set_layer_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The kit's clock wire value is an M1-like 51 ohm/um, and the tree runs on M5 (19 ohm/um).
    set_wire_rc -clock -layer M5
    # The kit gives the power layers no resistance, which stops the grid analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc stage_file {name} {
    return $::env(BUILD_DIR)/$name
}

proc save_stage {name} {
    write_db [stage_file $name.odb]
    write_def [stage_file $name.def]
}
