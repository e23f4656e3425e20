# Global routing, repair on the routed lengths and antenna layer jumps

set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
source flow/checks.tcl
source flow/libraries.tcl
read_db $flow_dir/4_cts.odb
source flow/cell_setup.tcl
set ::clock_tree_built 1
set constraints {constraints/fast.sdc flow/scan_free.sdc}
read_constraints $constraints
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $flow_dir/reports

# layers
# Signals stay on met1 to met4, where met4 also carries the grid's straps. The adjustments
# hold back what pin access and the detailed router need on each layer.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $flow_dir/reports/5_1_congestion.rpt -verbose
write_db $flow_dir/5_0_grt.odb
write_guides $flow_dir/5_0_grt.guide
estimate_parasitics -global_routing
puts "Before repair on global routes:"
report_worst_slack -max
report_tns
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# repair on global routes
# Slew, capacitance and timing are repaired on the routed lengths, and only the nets that
# repair changes are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
puts "After repair on global routes:"
report_worst_slack -max
report_tns
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
report_clock_skew

# antennas
# Layer jumps only here. Diodes go in after detailed routing, where the real wires are known.
repair_antennas -jumper_only
check_placement -verbose
write_guides $flow_dir/5_1_route.guide
write_db $flow_dir/5_1_global.odb
