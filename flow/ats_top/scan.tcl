# Top level: scan flops in place of the plain ones

source flow/ats_top/setup.tcl
read_db [stage_file 2_floorplan.odb]

set swapped [swap_scan_flops]
puts "scan: $swapped flops swapped to their scan twins"
set joined [connect_scan_enable]
puts "scan: $joined scan enables joined to scan_en"
report_utilization
save_stage 3_scan
