# Regulator slice, functional mode (times in ps, loads in fF)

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

# derates: 5% on cells and wires, 10% on the register files, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Every port is registered at the partition edge and meets a register of the arrival
# partition or the top on the other side. Of the period between the two registers, each
# partition keeps 30% and the top's channel wire gets 40%, so 70% lies outside: 588 ps at
# grade 1190 (840 ps), 560 ps at grade 1250 (800 ps).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set partition_budget [ats_share $core_period 70]

# lane from the arrival partition
set_input_delay {*}$outside -max $partition_budget [get_ports {lane_valid lane_queue[*] lane_entry[*] lane_now[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lane_valid lane_queue[*] lane_entry[*] lane_now[*]}]

# release lane and credits, through the top's edge registers
set_output_delay {*}$outside -max $partition_budget [get_ports {rel_valid rel_desc[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rel_valid rel_desc[*]}]
set_input_delay {*}$outside -max $partition_budget [get_ports {rel_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rel_credit[*]}]

# drop lanes, through the top's edge registers
set_output_delay {*}$outside -max $partition_budget [get_ports {drop_valid drop_desc[*] drop_residence_valid drop_residence_desc[*]}]
set_output_delay {*}$outside -min 0 [get_ports {drop_valid drop_desc[*] drop_residence_valid drop_residence_desc[*]}]

# register bank and counters
set_input_delay {*}$outside -max $partition_budget [get_ports {ctrl[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ctrl[*]}]
set_output_delay {*}$outside -max $partition_budget [get_ports {evt_pass evt_discard[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evt_pass evt_discard[*]}]

# reset, from the top's fan-out register
set_input_delay {*}$outside -max $partition_budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# scan chains, idle in this mode
set_input_delay {*}$outside -max $partition_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $partition_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
