# Regulator slice: layout settings

source flow/common/kit.tcl
source flow/common/floorplan.tcl
source flow/common/place.tcl
source flow/common/scan.tcl
set_thread_count $::env(THREADS)

# Outline fixed at RTL freeze, in um. The height holds columns of five register files and
# the south strip, and the core keeps 1.08 um to every die edge.
set die_area {0 0 136.944 185.0}
set core_area {1.08 1.08 135.864 183.92}

# layers
set signal_layers M2-M6
set clock_layers M4-M6

# register files: one column on each side edge, a back-to-back pair on the center
# line, flow state in the bottom row next to the recompute engine
set macro_master fakeregfile_128x64
set macro_halo 2.0
# Stacked SRAMs stand 0.48 um apart: flush, a wire on a pin at the top edge of one breaks
# the spacing to the obstruction of the one above.
set macro_gap 0.48
set queue_pattern {g_bank\[%d\]\.u_%s\.}
set flow_state_pattern {g_state\[%d\]\.}
set queue_halves {low high}

# Spare sites in the south strip, where the selector and the R4 stage sit, kept for
# the two late changes
set reserve_count 12
set reserve_width 4.32
set reserve_height 3.24

set place_density 0.68

# scan: chains in bands of equal count, each a U of 2.16 um stripes from the north pins
set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}}
set scan_stripe 2.16
# The scan_en tree is built strong enough on its own, since repair does not see its
# slew: a leaf of 24 loads on BUFx4 reached 365 ps at the slow corner, over the 320 ps limit.
set scan_enable_buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set scan_enable_fanout 16

# clock tree on M5 in LVT buffers, and the repair margins after it
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
# Leaf clusters behind the clock gates spread up to 140 um of wire, and their far clock
# pins reached 115 ps of slew at the typical corner, where the limit is 60 ps.
set clock_cluster_diameter 30
set setup_margin 10
set hold_margin 12
# At 800 ps the R2 and R3 paths of a queue fetch lost 40 to 57 ps to clock skew between
# registers of one tree, so leaf clocks may move by up to 40 ps where data paths gain.
set clock_useful_skew 40
# Late nets of 100 to 200 um ran at three times the delay per mm that the upper layers give,
# so setup repair on global routes widens them, and the routed repair ends with rounds that
# route late long nets again on faster layers.
set wide_late_nets 1
set routed_rounds 1
# Repair on the routed database works on extracted wires, so it keeps only a small
# margin for the difference to sign-off's own extraction.
set routed_setup_margin 8
set routed_hold_margin 4

# global routing keeps a quarter of each layer's tracks in hand
set routing_adjustment 0.25

if {![info exists flow_corners]} {
    set flow_corners slow
}
read_timing_views $flow_corners
set_dont_use $::env(DONT_USE_CELLS)
