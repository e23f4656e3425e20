# Placed timing of one mode: worst and total slack, and the longest paths

set flow_dir $::env(FLOW_DIR)
set mode $::env(MODE)
source flow/checks.tcl
source flow/libraries.tcl
read_db $flow_dir/3_2_detail.odb
source flow/cell_setup.tcl
read_constraints constraints/$mode.sdc
estimate_parasitics -placement

# Setup is worst at the slow corner and hold at the fast one.
puts "mode $mode"
report_wns -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
