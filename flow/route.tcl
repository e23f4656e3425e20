# Global routing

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
report_worst_slack -max
report_tns
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# repair on the global route
# Wires, setup and fast-mode hold are repaired on the global route's parasitics, outside
# incremental mode, and the moved cells' nets are routed again afterwards. Run r07_closure
# left this to the ECO and reached detailed routing with 979 slew misses and fast setup
# at -1.32 ns, which the route made -2.26 ns; on the same global route this repair took
# about two minutes and left 24 slew misses and -0.39 ns (r08_closure). In run
# r05_closure, in a congested channel, repair_design in incremental mode re-routed each
# repeater's nets by maze routing and did not finish its first pass.
proc legalize_and_reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
# Wire repeaters: in run r08_closure this repair placed clkbuf_1 cells as repeaters, and
# one on the worst setup path carried 108 fF once routed. Repair uses no buffer weaker
# than buf_2.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2 */sky130_fd_sc_hd__buf_1}]
repair_design
legalize_and_reroute
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
legalize_and_reroute
estimate_parasitics -global_routing
puts "After repair on the global route:"
report_worst_slack -max
report_tns
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# antennas
# One pass on the global route, layer jumps first and diodes where a jump cannot serve,
# with a margin for the detailed router's longer wires. Diodes after detailed routing
# send the router back to its first pass, so only what is left then is repaired there.
# If the pass stops, its error is printed and the repair after detailed routing takes
# every antenna.
if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 20} message]} {
  puts "Antenna repair on the global route stopped: $message"
}
check_placement -verbose
write_guides $flow_dir/5_1_route.guide
write_db $flow_dir/5_1_global.odb
