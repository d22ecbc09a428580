# Clock tree procedures shared by the levels

# The tree runs on M5 with strong buffers. The SRAMs come off the clock net while the
# tree is built and go back on the register tree after, so that they do not get a
# macro tree of their own that arrives long before the flops. Each joins the net of
# the nearest leaf buffer.
proc build_clock_tree {macro_masters buffers root_buffer} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm core_clk] getNet]
    set macro_pins {}
    foreach iterm [$clock_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $macro_masters} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -sink_clustering_enable
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]]} {
            lappend leaves $inst
        }
    }
    foreach iterm $macro_pins {
        lassign [$iterm getAvgXY] found x y
        set nearest ""
        set best 0
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
        $iterm connect [[$nearest getFirstOutput] getNet]
    }
    set_propagated_clock [all_clocks]
    return [llength $macro_pins]
}

# Port budgets follow the tree, so the constraints are read again once it stands.
proc time_after_tree {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_timing -setup
    repair_timing -hold -hold_margin 5
    detailed_placement
    check_placement
    estimate_parasitics -placement
}
