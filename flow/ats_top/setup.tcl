# Top level: layout settings

source flow/common/kit.tcl
source flow/common/floorplan.tcl
source flow/common/place.tcl
set_thread_count $::env(THREADS)

# partitions in one row between a south band for the edge registers and the lanes
# and a north band for the register bank and counters
set partitions {u_slice0 u_slice1 u_arrival u_slice2 u_slice3}
set core_margin 2.16
set south_band 24.0
set north_band 12.0
set least_channel 8.0

# Partition corners sit on a common multiple of the track pitches (1.728 um across,
# 8.64 um up), so the partitions' own tracks and pins meet the top's.
set partition_step_x 1.728
set partition_step_y 8.64

# layers: signals up to M7, M8 and M9 for power
set signal_layers M2-M7
set clock_layers M4-M7

set place_density 0.60

read_timing_views slow
