# Top level: core_clk trunk, local trees, balance, then setup and hold repair

set flow_corners {slow fast}
source flow/ats_top/setup.tcl
source flow/common/clock.tcl
read_db [stage_file 4_place.odb]
read_sdc $::env(SDC_FUNC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions' own insertion delay
set block [ord::get_db_block]
set partition_masters [lsort -unique [lmap name $partitions {[[$block findInst $name] getMaster] getName}]]
set insertion [partition_insertion $partition_masters core_clk $flow_corners]

# core_clk trunk and taps, and taps for axi_clk
set trunk_buffers {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set trunk_span 170
set groups [build_clock_trunk core_clk $partitions $trunk_buffers $trunk_span]
set groups [add_clock_taps $groups axi_clk [lindex $trunk_buffers end]]

# Local trees on the register taps and behind the clock gates. The trunk itself is
# left as built.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -clk_nets [trunk_tree_nets $groups]
set_propagated_clock [all_clocks]

# Every group waits for the latest one, so that the top's registers are clocked
# with the partitions' registers. axi_clk meets core_clk in the AXI4-Lite handshake
# and is delayed with them. The balance is taken on global routes: with the
# placement estimate the partition pins came out up to 45 ps later than on the
# extracted wires, where the trunk's long wires run on M6 and M7.
set ::clock_tree_built 1
set_global_routing_layer_adjustment * $routing_adjustment
global_route
set delay_buffers {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_SL}
set branch_margin 30
set delays [balance_trunk $groups $insertion $flow_corners $delay_buffers $branch_margin]
puts "clock: $delays buffers delay the taps"

time_after_tree $::env(SDC_FUNC) $setup_margin $hold_margin
report_partition_clock_pins $partitions core_clk $flow_corners
report_stage_timing 5_clock
save_stage 5_clock
