# Arrival partition, functional mode (times in ps, loads in fF)

# core clock
source constraints/grade.tcl
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in this mode, so the clock gates' test enables and the scan muxes stay closed.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads at the partition pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates: 5% on cells and wires, 10% on the flow tables, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Every port is registered at the partition edge and meets a register of a slice or
# the top on the other side. Of the period between the two registers, each partition
# keeps 30% and the top's channel wire gets 40%, so 70% lies outside: 588 ps at grade
# 1190 (840 ps), 560 ps at grade 1250 (800 ps).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set partition_budget [ats_share $core_period 70]

# arrival lanes and credit returns, through the top's edge registers
set arrival_inputs [get_ports {arr0_valid arr0_desc[*] arr1_valid arr1_desc[*] arr2_valid arr2_desc[*] arr3_valid arr3_desc[*]}]
set credits [get_ports {arr0_credit arr1_credit arr2_credit arr3_credit}]
set_input_delay {*}$outside -max $partition_budget $arrival_inputs
set_input_delay {*}$outside -min 0 $arrival_inputs
set_output_delay {*}$outside -max $partition_budget $credits
set_output_delay {*}$outside -min 0 $credits

# time of day, through the top's edge register
set_input_delay {*}$outside -max $partition_budget [get_ports {tod[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tod[*]}]

# lanes to the slices
set lanes [get_ports {lane0_* lane1_* lane2_* lane3_* lane_now[*]}]
set_output_delay {*}$outside -max $partition_budget $lanes
set_output_delay {*}$outside -min 0 $lanes

# table access from the register bank
set cfg_inputs [get_ports {cfg_valid cfg_write cfg_table[*] cfg_address[*] cfg_write_data[*]}]
set cfg_outputs [get_ports {cfg_done cfg_read_data[*]}]
set_input_delay {*}$outside -max $partition_budget $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max $partition_budget $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# reset, from the top's fan-out register
set_input_delay {*}$outside -max $partition_budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# scan chains, idle in this mode
set_input_delay {*}$outside -max $partition_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $partition_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
