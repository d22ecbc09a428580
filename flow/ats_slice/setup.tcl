# Regulator slice: layout settings

source flow/common/kit.tcl
source flow/common/floorplan.tcl
source flow/common/place.tcl
set_thread_count $::env(THREADS)

# outline: the height holds columns of five register files and the south strip
set utilization 0.58
set die_height 185.0
set core_margin 1.08

# layers
set signal_layers M2-M6
set clock_layers M4-M6

# register files: one column on each side edge, a back-to-back pair on the center
# line, flow state in the bottom row next to the recompute engine
set macro_master fakeregfile_128x64
set macro_halo 2.0
set queue_pattern {g_bank\[%d\]\.u_%s\.}
set flow_state_pattern {g_state\[%d\]\.}
set queue_halves {low high}

# Spare sites in the south strip, where the selector and the R4 stage sit, kept for
# the two late changes
set reserve_count 12
set reserve_width 4.32
set reserve_height 3.24
set south_logic_height 40.0

set place_density 0.68

read_timing_views slow
