# Netlist and SDF of a routed database at one corner, for the mux phase run with delays

proc fail {message} {
  puts "mux-phase-gates: FAIL $message"
  exit 1
}

foreach name {MUX_PHASE_DB MUX_PHASE_SPEF MUX_PHASE_CORNER MUX_PHASE_SDF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(MUX_PHASE_CORNER)
foreach file [list $::env(MUX_PHASE_DB) $::env(MUX_PHASE_SPEF)] {
  if {![file readable $file]} {
    fail "$corner: cannot read $file"
  }
}

# Liberty of the corner
# Only the kit's cells are read. The SRAM models have no specify block to take delays, so
# the macros stay black boxes here and get no SDF entry of their own.
set cell_views {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95}
if {![dict exists $cell_views $corner]} {
  fail "unknown corner $corner"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_views $corner].lib
read_db $::env(MUX_PHASE_DB)
set block [ord::get_db_block]

# parasitics and port drive
# The SPEF names the instances as the database does, so it is read before any renaming.
if {[catch {read_spef $::env(MUX_PHASE_SPEF)} message]} {
  fail "$corner: $message"
}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# plain instance names
# Icarus splits an SDF path at every escaped dot, so the flat names that synthesis left
# (u_dfi.write_data[7]$_DFFE_PP_) are rewritten with underscores, in memory only.
set taken [dict create]
foreach inst [$block getInsts] {
  dict set taken [$inst getName] 1
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    continue
  }
  set plain [regsub -all {[^A-Za-z0-9_]} $name _]
  if {[dict exists $taken $plain]} {
    fail "$corner: $name and another instance both become $plain"
  }
  dict set taken $plain 1
  $inst rename $plain
  incr renamed
}
puts "mux-phase-gates: $corner: $renamed instance names rewritten"

# cells without an output
# Fill, tap, decap and antenna cells are left out of the netlist, and so are the wire delays
# to the diodes' pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} {
        incr outputs
      }
    }
    if {$outputs == 0} {
      lappend physical [$master getName]
    }
  }
}
set passive [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    dict set passive [$inst getName] 1
  }
}

# netlist
if {[info exists ::env(MUX_PHASE_NETLIST)] && $::env(MUX_PHASE_NETLIST) ne ""} {
  # A net that lost its port but kept the port's name would be written as a second driver
  # of the port, so it gets a name of its own.
  foreach net [$block getNets] {
    set name [$net getName]
    if {[llength [$net getBTerms]] == 0 && [$block findBTerm $name] ne "NULL"} {
      $net rename ${name}_floating
    }
  }
  write_verilog -remove_cells $physical $::env(MUX_PHASE_NETLIST)
  puts "mux-phase-gates: $corner: netlist $::env(MUX_PHASE_NETLIST)"
}

# SDF
# Icarus cannot place a wire delay that ends at a port of the block, so those entries are
# dropped with the ones to diodes, and the largest to a port is reported. Icarus has no timing
# checks either, so the TIMINGCHECK blocks are dropped and counted.
set sdf_file $::env(MUX_PHASE_SDF)
write_sdf -divider / -include_typ -digits 4 $sdf_file.full
set source [open $sdf_file.full]
set target [open $sdf_file.partial w]
set to_diodes 0
set to_ports 0
set largest 0.0
set checks 0
set depth 0
while {[gets $source line] >= 0} {
  if {$depth > 0 || [regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
    if {$depth == 0} {
      incr checks
    }
    incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
    continue
  }
  if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)$} $line -> from to delays]} {
    if {[dict exists $passive [lindex [split $to /] 0]]} {
      incr to_diodes
      continue
    }
    if {[string first / $to] < 0} {
      incr to_ports
      foreach value [regexp -all -inline {[0-9.]+} $delays] {
        set largest [expr {max($largest, $value)}]
      }
      continue
    }
  }
  puts $target $line
}
close $source
close $target
file delete $sdf_file.full
file rename -force $sdf_file.partial $sdf_file
puts [format "mux-phase-gates: %s: left out: wire delays to %d antenna diodes and %d ports (at most %.4f ns),\
  timing checks of %d cells" $corner $to_diodes $to_ports $largest $checks]
puts "mux-phase-gates: $corner: [dict get $cell_views $corner] with $::env(MUX_PHASE_SPEF), SDF $sdf_file"
