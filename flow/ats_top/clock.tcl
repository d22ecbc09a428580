# Top level: clock trees, then setup and hold repair on the constraints read again

set flow_corners {slow fast}
source flow/ats_top/setup.tcl
source flow/common/clock.tcl
read_db [stage_file 4_place.odb]
read_sdc $::env(SDC_FUNC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# The partitions' views carry their own insertion delay, which the core_clk tree
# balances its own registers against.
build_clock_tree {} $clock_buffers $clock_root_buffer $clock_max_skew

# axi_clk meets core_clk in the AXI4-Lite handshake, so its tree waits for the core_clk
# registers of the register bank and the slave, not for the mean of all core_clk
# registers, which the edge registers beside the partitions pull away from them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set added [balance_clock axi_clk core_clk $axi_partners $clock_balance_buffer $clock_balance_tolerance]
puts "clock: $added buffers delay axi_clk"

time_after_tree $::env(SDC_FUNC) $setup_margin $hold_margin
report_partition_clock_pins $partitions core_clk $flow_corners
report_stage_timing 5_clock
save_stage 5_clock
