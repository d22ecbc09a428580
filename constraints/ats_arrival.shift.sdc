# Arrival partition, scan shift mode (times in ps, loads in fF)

# shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift holds scan_en high, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# Tester timing: every port gets 20% of the shift period outside, as at the top's pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan chains
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, held by the tester
set functional_inputs [get_ports {arr0_valid arr0_desc[*] arr1_valid arr1_desc[*] arr2_valid arr2_desc[*] arr3_valid arr3_desc[*]
    tod[*] cfg_valid cfg_write cfg_table[*] cfg_address[*] cfg_write_data[*] core_rst_n}]
set functional_outputs [get_ports {arr0_credit arr1_credit arr2_credit arr3_credit lane0_* lane1_* lane2_* lane3_* lane_now[*]
    cfg_done cfg_read_data[*]}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
