# Arrival partition: layout settings

source flow/common/kit.tcl
source flow/common/floorplan.tcl
source flow/common/place.tcl
set_thread_count $::env(THREADS)

# outline: the slices' height, so that the partitions stand in one row
set utilization 0.62
set die_height 185.0
set core_margin 1.08

# layers
set signal_layers M2-M6
set clock_layers M4-M6

# Flow tables in a column on each side edge, lanes 0 and 1 on the west. Each lane
# gets one table in the lower half of its column, next to the lane logic.
set macro_master fakeram_256x64
set macro_halo 2.0
set table_pattern {g_lane\[%d\]\.u_lane\.g_table\[%d\]\.}
set west_tables {{0 0} {1 0} {0 1} {1 1}}
set east_tables {{2 0} {3 0} {2 1} {3 1}}

set place_density 0.76

read_timing_views slow
