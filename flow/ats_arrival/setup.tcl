# Arrival partition: layout settings

source flow/common/kit.tcl
source flow/common/floorplan.tcl
source flow/common/place.tcl
source flow/common/scan.tcl
set_thread_count $::env(THREADS)

# Outline fixed at RTL freeze, in um, at the slices' height so that the partitions stand
# in one row. The core keeps 1.08 um to every die edge.
set die_area {0 0 80.352 185.0}
set core_area {1.08 1.08 79.272 183.92}

# layers
set signal_layers M2-M6
set clock_layers M4-M6

# Flow tables in a column on each side edge, lanes 0 and 1 on the west. Each lane
# gets one table in the lower half of its column, next to the lane logic.
set macro_master fakeram_256x64
set macro_halo 2.0
# Stacked SRAMs stand 0.48 um apart: flush, a wire on a pin at the top edge of one breaks
# the spacing to the obstruction of the one above.
set macro_gap 0.48
set table_pattern {g_lane\[%d\]\.u_lane\.g_table\[%d\]\.}
set west_tables {{0 0} {1 0} {0 1} {1 1}}
set east_tables {{2 0} {3 0} {2 1} {3 1}}

set place_density 0.76
# height of the strip along the south pins that holds the lane output registers
set output_strip_height 12.0

# scan: chains in bands of equal count, each a U of 2.16 um stripes from the north pins
set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_stripe 2.16
# The scan_en tree is built strong enough on its own, since repair does not see its
# slew: a leaf of 24 loads on BUFx4 reached 365 ps at the slow corner, over the 320 ps limit.
set scan_enable_buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set scan_enable_fanout 16

# clock tree on M5 in LVT buffers, and the repair margins after it
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
set setup_margin 10
set hold_margin 12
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
