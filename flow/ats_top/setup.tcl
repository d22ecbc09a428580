# Top level: layout settings

source flow/common/kit.tcl
source flow/common/floorplan.tcl
source flow/common/place.tcl
source flow/common/scan.tcl
set_thread_count $::env(THREADS)

# Outline fixed at RTL freeze, in um. The core keeps 2.16 um to every die edge.
set die_area {0 0 667.872 225.18}
set core_area {2.16 2.16 665.712 223.02}

# partitions in one row between a south band for the edge registers and the lanes
# and a north band for the register bank and counters
set partitions {u_slice0 u_slice1 u_arrival u_slice2 u_slice3}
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

# scan: one chain a clock, and the partitions' chains passed through to the pins
set scan_stripe 2.16
# The scan_en tree is built strong enough on its own, since repair does not see its
# slew: a leaf of 24 loads on BUFx4 reached 365 ps at the slow corner, over the 320 ps limit.
set scan_enable_buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set scan_enable_fanout 16
set sync_first_stage {*.u_sync.stage1*}
set partition_chains {
    {u_slice0 0 0} {u_slice0 1 1} {u_slice0 2 2}
    {u_slice1 0 3} {u_slice1 1 4} {u_slice1 2 5}
    {u_slice2 0 6} {u_slice2 1 7} {u_slice2 2 8}
    {u_slice3 0 9} {u_slice3 1 10} {u_slice3 2 11}
    {u_arrival 0 12} {u_arrival 1 13}
}
set scan_chains {{scan_in[14] core_clk} {scan_in[15] axi_clk}}
set scan_blocks [lmap item $partition_chains {
    lassign $item instance chain bit
    list "scan_in\[$bit\]" "scan_out\[$bit\]" $instance $chain
}]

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
