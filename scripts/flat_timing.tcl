# Setup and hold of the flat ats_top, one corner and mode a session

source scripts/flat_design.tcl

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# worst paths beside the figures
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(FLAT_OUT)/${session}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(FLAT_OUT)/${session}_hold_paths.txt
check_setup -verbose > $::env(FLAT_OUT)/${session}_check_setup.txt

# The result file is written last, so that a session that stops early leaves none.
set result [open $::env(FLAT_OUT)/$session.result w]
puts $result "mode $mode"
puts $result "corner $corner"
puts $result "clocks $::env(FLAT_CLOCKS)"
puts $result [format "setup_wns_ps %.2f" $setup_wns]
puts $result [format "setup_tns_ps %.2f" $setup_tns]
puts $result [format "hold_wns_ps %.2f" $hold_wns]
puts $result [format "hold_tns_ps %.2f" $hold_tns]
puts $result "note $parasitics_note"
close $result
puts [format "flat timing %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $session $setup_wns $setup_tns $hold_wns $hold_tns]
