# laypnr options for the layout scripts, sourced by flow/common/kit.tcl

# Without this, repair_timing -hold also pads endpoints that already meet the margin
# (RSZ-9495), which after routing costs setup at the slow corner.
set hold_repair_options {-hold_missed_only}
