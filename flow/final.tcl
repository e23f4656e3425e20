# Final database: net names apart from instance names, then extraction at three corners

set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
source flow/checks.tcl
source flow/corner_modes.tcl
read_db $flow_dir/6_ports.odb

# A net named like an instance reads in SPEF as a pin of that instance, and its
# parasitics are lost (STA-1652), so any such net gets a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_clock"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"
write_db $flow_dir/final.odb
write_def $flow_dir/final.def

# extracted parasitics
set ::clock_tree_built 1
read_corner_constraints {constraints/fast.sdc flow/scan_free.sdc}
source flow/cell_setup.tcl
source flow/extract.tcl
extract_corners $flow_dir/final
report_worst_slack -max
report_tns
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
