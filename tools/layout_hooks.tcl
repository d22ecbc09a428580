# laypnr options for the layout scripts, sourced by flow/common/kit.tcl

# Without this, repair_timing -hold also pads endpoints that already meet the margin
# (RSZ-9495), which after routing costs setup at the slow corner.
set hold_repair_options {-hold_missed_only}

# Useful skew on a built tree: rounds that move leaf clocks where data paths gain, judged
# by worst slack and kept only where they do.
proc tune_clock_tree {useful_skew} {
    repair_clock_tree -useful_skew $useful_skew -rounds 2
}

# Setup repair on global routes may give long late nets the next tracks and wider wires
# on the upper layers.
proc widen_late_nets {} {
    set_opt_config -wide_late_nets 1
}

# Rounds of repair on extracted wires at the session's corner. Late long nets are routed
# again on faster layers, or get repeaters where their wires went round, and a round is
# kept only if it gains. The rounds can end with a few router violations, which the
# caller's own detailed route clears.
proc routed_timing_rounds {setup_margin bottom top} {
    set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    repair_routed_timing -setup_margin $setup_margin -skip_hold -more_rounds -all_gains \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
