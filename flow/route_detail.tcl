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
# The router runs until it reports no violation or stops improving.
detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -verbose 1

# antennas left over
# Each round of diodes reroutes only the nets that they touch.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 0
  detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -verbose 1
}
check_antennas -report_file $flow_dir/reports/5_2_antennas.rpt

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies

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
