# Scan flop replacement ahead of placement

set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
source flow/checks.tcl
source flow/libraries.tcl
read_db $flow_dir/2_1_floorplan.odb
source flow/cell_setup.tcl
read_constraints constraints/fast.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# scan twins
# Every flop of the kit has a twin with the prefix s (dfrtp and sdfrtp, edfxtp and
# sedfxtp) and the same pins, with SCD and SCE added.
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name match flop]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$twin eq "NULL"} {
    error "$master_name of [$inst getName] has no scan twin"
  }

  # The twin has more pins, so the instance is made anew under its own name.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "Scan replaced $replaced flops and kept $kept"

check_constrained 1
write_db $flow_dir/2_2_scan.odb
