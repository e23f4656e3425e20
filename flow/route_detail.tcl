# Detailed routing, antenna repair, fill and extraction

set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
source flow/checks.tcl
source flow/libraries.tcl
read_db $flow_dir/5_1_global.odb
source flow/cell_setup.tcl
set ::clock_tree_built 1
read_constraints {constraints/fast.sdc flow/scan_free.sdc}
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_guides $flow_dir/5_1_route.guide
file mkdir $flow_dir/reports

# detailed route
# The router runs until it reports no violation or stops improving. Its result is saved
# at once, since what follows can stop the session.
detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -verbose 1
write_db $flow_dir/5_2_detail.odb

# antennas
# Nets still over the ratio get their diodes in the ECO stage, whose detailed route takes
# them with the ECO's own nets.
check_antennas -report_file $flow_dir/reports/5_2_antennas.rpt

# fill
source flow/fill.tcl
fill_and_check

# The database and DEF are written before any extraction, which drops the router's patches.
write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def

# extracted timing
source flow/extract.tcl
extract_corners $flow_dir/5_route
report_worst_slack -max
report_tns
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
