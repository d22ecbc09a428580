# Synthesis of one level, driven by the Makefile's environment

set level $env(LEVEL)
set build $env(BUILD_DIR)
file mkdir $build/reports

set_thread_count $env(THREADS)

# libraries: slow standard cells first, since the first sets the time unit, macros last
read_liberty {*}$env(SLOW_LIBS)
read_liberty {*}$env(MACRO_LIBS)
set_dont_use $env(DONT_USE_CELLS)

# registers pair by name with the RTL, and none holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the top sees its partitions as black boxes
set boxes {}
foreach module $env(BLACKBOX_MODULES) {
    lappend boxes -blackbox $module
}
read_rtl -top $level {*}$boxes {*}$env(RTL_FILES)

read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# Wires to wide fan-outs come late in layout, so synthesis aims 5% beyond its late derate.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# The slice's 128 eligibility compares (head time against now) come out as ripple
# chains that just meet without wires, and the fan-out of now costs them some 40 ps
# once placed. An 80 ps margin has them built faster.
if {$level eq "ats_slice"} {
    set_path_margin 80 -to [get_cells u_heads.eligible*]
}

# At 800 ps the slice's layout missed by 25 to 45 ps on three more register groups, each
# with 250 to 450 ps of logic: the register-file read into R3 (entry decode and arrival
# rebuild), the group-time select into R3, and the R4 result into the 128 head-time
# registers. They are built with a margin, and the slice with the longest search.
set effort high
if {$level eq "ats_slice" && $env(ATS_GRADE) eq "1250"} {
    set_path_margin 60 -to [get_cells {u_recompute.r3_lrd* u_recompute.r3_etf* u_recompute.r3_arrival* u_recompute.r3_group*}]
    set_path_margin 60 -to [get_cells u_heads.g_head*.time_register*]
    set effort max
}

synthesize -effort $effort
report_results > $build/reports/synth_results.txt
report_cell_usage > $build/reports/synth_cells.txt
write_netlist $env(NETLIST)
