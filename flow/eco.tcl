# Timing and electrical ECO on the routed database

set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
source flow/checks.tcl
source flow/libraries.tcl
read_db $flow_dir/5_route.odb
source flow/cell_setup.tcl
set ::clock_tree_built 1
read_constraints {constraints/fast.sdc flow/scan_free.sdc}
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $flow_dir/reports
set block [ord::get_db_block]

# extracted parasitics
foreach {corner rules} {slow max typical nom fast min} {
  read_spef -corner $corner $flow_dir/5_route_rc$rules.spef
}
puts "Before the ECO:"
report_worst_slack -max
report_tns
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# cells before the ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# Only new and resized cells may move, so the routed wires of every other cell stay valid.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] &&
      [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# A net whose cells were added, resized or moved is routed again from its global route.
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed_nets] nets routed again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/6_1_congestion.rpt
global_connect
detailed_route -output_drc $flow_dir/reports/6_1_route_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 0
  detailed_route -output_drc $flow_dir/reports/6_1_route_drc.rpt -verbose 1
}
check_antennas -report_file $flow_dir/reports/6_1_antennas.rpt

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
write_db $flow_dir/6_eco.odb
write_def $flow_dir/6_eco.def

# extracted timing
source flow/extract.tcl
extract_corners $flow_dir/6_eco
puts "After the ECO:"
report_worst_slack -max
report_tns
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
