# Top level, functional mode (times in ps, loads in fF)

# core clock
source constraints/grade.tcl
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AXI4-Lite clock, core_clk divided by two outside the block with rising edges on
# rising edges of core_clk, so the two are timed together as synchronous clocks
create_clock -name axi_clk -period $axi_period -waveform [list 0 $core_period] [get_ports axi_clk]
set_clock_uncertainty -setup 25 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Scan shift is off in this mode, so the clock gates' test enables and the scan muxes stay closed.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates: 5% on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Budgets as shares of the period, grade 1190 / grade 1250:
#   arrival lanes, credit returns, drop lanes   40% of core_clk   336 / 320 ps
#   release lanes and credits                   45% of core_clk   378 / 360 ps
#   time of day                                 55% of core_clk   462 / 440 ps
#   AXI4-Lite                                   50% of axi_clk    840 / 800 ps
#   scan ports, idle in this mode               50% of core_clk   420 / 400 ps
set arrival_budget [ats_share $core_period 40]
set release_budget [ats_share $core_period 45]
set tod_budget [ats_share $core_period 55]
set axi_budget [ats_share $axi_period 50]
set scan_budget [ats_share $core_period 50]

# arrival lanes and credit returns, buffer manager side
set arrival_inputs [get_ports {arr0_valid arr0_desc[*] arr1_valid arr1_desc[*] arr2_valid arr2_desc[*] arr3_valid arr3_desc[*]}]
set arrival_credits [get_ports {arr0_credit arr1_credit arr2_credit arr3_credit}]
set_input_delay {*}$core_outside -max $arrival_budget $arrival_inputs
set_input_delay {*}$core_outside -min 0 $arrival_inputs
set_output_delay {*}$core_outside -max $arrival_budget $arrival_credits
set_output_delay {*}$core_outside -min 0 $arrival_credits

# Drop lanes go to the buffer manager, so they take the credit returns' budget.
set drop_outputs [get_ports {drop0_* drop1_* drop2_* drop3_*}]
set_output_delay {*}$core_outside -max $arrival_budget $drop_outputs
set_output_delay {*}$core_outside -min 0 $drop_outputs

# time of day, from the far-away time unit
set_input_delay {*}$core_outside -max $tod_budget [get_ports {tod[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {tod[*]}]

# release lanes and credits, transmission selection side
set release_outputs [get_ports {rel0_valid rel0_desc[*] rel1_valid rel1_desc[*] rel2_valid rel2_desc[*] rel3_valid rel3_desc[*]}]
set release_credits [get_ports {rel0_credit[*] rel1_credit[*] rel2_credit[*] rel3_credit[*]}]
set_output_delay {*}$core_outside -max $release_budget $release_outputs
set_output_delay {*}$core_outside -min 0 $release_outputs
set_input_delay {*}$core_outside -max $release_budget $release_credits
set_input_delay {*}$core_outside -min 0 $release_credits

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Both resets are asynchronous pins, each caught by a two-flop synchronizer on its own
# clock. The first stage needs the edge within one cycle of that clock, and has no hold
# requirement because the second stage takes any value it settles to.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $axi_period -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# scan chains, idle in this mode
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
