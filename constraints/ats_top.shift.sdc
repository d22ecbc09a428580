# Top level, scan shift mode (times in ps, loads in fF)

# shift clocks, both at 10 ns
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 25 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Shift holds scan_en high, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates: 5% on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Tester timing: 2 ns outside for every pin.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# scan chains; chain 15 runs on axi_clk
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# functional pins, held by the tester
set functional_inputs [get_ports {arr*_valid arr*_desc[*] tod[*] rel*_credit[*] s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid
    s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set functional_outputs [get_ports {arr*_credit drop* rel*_valid rel*_desc[*] s_axi_awready s_axi_wready s_axi_bvalid
    s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$core_outside -max 2000 $functional_inputs
set_input_delay {*}$core_outside -min 0 $functional_inputs
set_output_delay {*}$core_outside -max 2000 $functional_outputs
set_output_delay {*}$core_outside -min 0 $functional_outputs

# The resets are asynchronous pins, as in the functional mode.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
