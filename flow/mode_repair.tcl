# Timing repair in one mode on the database after the tree, in a session of its own
# (OpenSTA holds one mode's constraints at a time). MODE is fast, slow or shift;
# INPUT_DB and OUTPUT_DB name the databases.
#
# The tree stage repairs the fast mode. Slow mode then gets hold repair, since its core
# clock comes through the dfi_slow trunk, and shift mode gets the scan-enable delay and
# hold repair, since scan_ck reaches every flop through the clock muxes. A last fast
# pass repairs setup and hold again after the others' buffers.

set flow_dir $::env(FLOW_DIR)
set mode $::env(MODE)

# Hold margin for the change from placement estimates to extracted wires; the scan
# enable's delay chain keeps more, since it is cheap.
set tree_hold_margin 0.12
set scan_enable_hold_margin 0.3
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

# Worst hold slack of the paths from a port, in ns.
proc port_hold_slack {port} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no hold path starts at $port"
  }
  return [get_property [lindex $paths 0] slack]
}

# scan enable
# In shift mode scan_en is held from scan_ck's edge at the port, while the clock reaches
# the flops through the mux and the tree some 3 ns later. Delay cells go in once, at the
# root of the enable's buffer tree after the port buffer, rather than at thousands of
# scan flops.
proc delay_scan_enable {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm scan_en] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [llength [$port_net getITerms]] != 1} {
    error "scan_en does not drive a single port buffer"
  }
  set net [[$buffer findITerm X] getNet]
  set location [lmap value [$buffer getLocation] {expr {$value / double($dbu)}}]
  for {set count 0} {$count < 24} {incr count} {
    set slack [port_hold_slack scan_en]
    puts [format "Scan enable: %d delay cells, hold slack %.3f ns" $count $slack]
    if {$slack >= $margin} {
      return
    }
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 -location $location \
      -buffer_name scan_en_delay -net_name scan_en_delay
    estimate_parasitics -placement
  }
  error "scan_en hold is still short after $count delay cells"
}

if {$mode eq "shift"} {
  delay_scan_enable $scan_enable_hold_margin
  detailed_placement
  estimate_parasitics -placement
}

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
