# Power grid: met1 rails, met4 and met5 straps, SRAM supply pins joined from met5

set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
source flow/checks.tcl
source flow/libraries.tcl
read_db $flow_dir/2_2_scan.odb
source flow/cell_setup.tcl
read_constraints constraints/fast.sdc

# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met4 strap pairs
# The rows in each gap between the north macros carry the port-1 ties and are cut off at
# both ends, so one VDD and VSS pair stands in the middle of every gap. The pairs repeat at
# half the macro step.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set north_edges {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
    lappend north_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set north_edges [lsort -integer -index 0 $north_edges]
set gap_centers {}
for {set index 1} {$index < [llength $north_edges]} {incr index} {
  lappend gap_centers [expr {([lindex $north_edges $index-1 1] + [lindex $north_edges $index 0]) / 2.0 / $dbu}]
}
if {[llength $gap_centers] < 2} {
  error "the north macro row has fewer than three macros"
}
set strap_pitch [expr {([lindex $gap_centers end] - [lindex $gap_centers 0]) / ([llength $gap_centers] - 1) / 2.0}]
if {$strap_pitch > $strap_pitch_limit} {
  error "met4 strap pitch $strap_pitch um is over the limit of $strap_pitch_limit um"
}
set strap_width 1.6
set core_left [expr {double([$core xMin]) / $dbu}]
set strap_offset [expr {fmod([lindex $gap_centers 0] - $core_left - $strap_width - $strap_pair_spacing / 2.0, $strap_pitch)}]
puts [format "met4 strap pairs every %.2f um from %.2f um, gaps at %s" $strap_pitch $strap_offset $gap_centers]

# core grid
# The met5 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer $rail_layer -width 0.48 -followpins
add_pdn_stripe -grid core -layer [lindex $strap_layers 0] -width $strap_width -pitch $strap_pitch \
  -spacing $strap_pair_spacing -offset $strap_offset
add_pdn_stripe -grid core -layer [lindex $strap_layers 1] -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers [list $rail_layer [lindex $strap_layers 0]]
add_pdn_connect -grid core -layers $strap_layers

# SRAM grid
# The macros bring vccd1 and vssd1 up on met4, where the core's met5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_supplies
check_macros
check_constrained 1

write_db $flow_dir/2_3_pdn.odb
