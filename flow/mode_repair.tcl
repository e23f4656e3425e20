# Timing repair in one mode on the database after the tree, in a session of its own
# (OpenSTA holds one mode's constraints at a time). MODE is fast, slow or shift;
# INPUT_DB and OUTPUT_DB name the databases.
#
# The tree stage repairs the fast mode. Slow mode then gets hold repair, since its core
# clock comes through the dfi_slow trunk, and shift mode gets hold repair along the
# chains, since scan_ck reaches every flop through the clock muxes. A last fast pass
# repairs setup and hold again after the others' buffers.

set flow_dir $::env(FLOW_DIR)
set mode $::env(MODE)

# Hold margin for the change from placement estimates to extracted wires
set tree_hold_margin 0.12
source flow/settings.tcl
source flow/checks.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/cell_setup.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set ::clock_tree_built 1
if {$mode eq "fast"} {
  set constraints {constraints/fast.sdc flow/scan_free.sdc}
} else {
  set constraints [list constraints/$mode.sdc]
}
read_constraints $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Mode $mode before repair:"
report_worst_slack -max
report_worst_slack -min

if {$mode eq "fast"} {
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 8
}
repair_timing -hold -hold_margin $tree_hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "Mode $mode after repair:"
report_worst_slack -max
report_tns
report_worst_slack -min
# check_setup counts the core flops as clocked by scan_ck and both PHY clocks in shift mode,
# though case analysis leaves them scan_ck alone, so only the flow's own mode is checked
# here. Sign-off judges every mode.
if {$mode eq "fast"} {
  check_constrained
}
check_supplies
write_db $::env(OUTPUT_DB)
