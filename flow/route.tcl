# Global routing and antenna diodes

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
# Signals stay on met1 to met4, where met4 also carries the grid's straps. The tag
# compare in the middle of the channel needs most of the vertical tracks there, so met2
# keeps more of its capacity than the kit's flat 0.2 gives it. With 0.45 on met1 and 0.35
# on met2, the first passes of global routing left three times the overflow.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# electrical repair
# repair_design with global-route parasitics had not passed its first net after 16 minutes
# on this block, so slew, capacitance and long wires are repaired here on placement
# estimates, after the tree stage's buffers, and timing is judged on the extracted routes.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# global route
# A route that keeps some overflow still goes on to detailed routing, which reports what
# is left as violations.
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $flow_dir/reports/5_1_congestion.rpt -verbose
write_db $flow_dir/5_0_grt.odb
write_guides $flow_dir/5_0_grt.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
write_guides $flow_dir/5_1_route.guide
write_db $flow_dir/5_1_global.odb
