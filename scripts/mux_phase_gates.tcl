# Netlist, SDF and core tree pulse widths of a routed database at one corner for the mux phase
# run with delays, and with "judge" the run's switch and pulse-width rows

proc fail {message} {
  puts "mux-phase-gates: FAIL $message"
  exit 1
}

# judgement of one corner
# usage: tclsh scripts/mux_phase_gates.tcl judge CORNER LOG PULSE_WIDTHS TOLERANCE_NS PERIOD_NS OFFSET_NS...
if {[info exists ::argv] && [lindex $::argv 0] eq "judge"} {
  lassign [lrange $::argv 1 5] corner log_file pulse_file tolerance period
  set offsets [lrange $::argv 6 end]
  set problems {}
  foreach value [list $tolerance $period {*}$offsets] {
    if {![string is double -strict $value]} {
      lappend problems "usage: mux_phase_gates.tcl judge CORNER LOG PULSE_WIDTHS TOLERANCE_NS PERIOD_NS OFFSET_NS..."
      break
    }
  }
  if {[llength $offsets] == 0} {
    lappend problems "no offsets given"
  }

  proc fields {text keys} {
    if {[llength $text] % 2 != 0} {
      return {}
    }
    foreach {key value} $text {
      if {![string is double -strict $value]} {
        return {}
      }
    }
    foreach key $keys {
      if {![dict exists $text $key]} {
        return {}
      }
    }
    return $text
  }

  # simulation log
  # The bench files every phase within a few cycles of a change of the mux input, or of its first
  # edges after reset, under that window, and the rest as steady.
  set steady {}
  set results {}
  set switches {}
  set annotation 0
  if {[catch {open $log_file} channel]} {
    lappend problems "cannot read $log_file"
  } else {
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^mux_switch: steady (.*)$} $line -> text]} {
        set window [fields $text {phases high_min_ns low_min_ns}]
        if {$window eq {} || $steady ne {}} {
          lappend problems "unexpected line: $line"
        }
        set steady $window
      } elseif {[regexp {^mux_phase: result (.*)$} $line -> text]} {
        set result [fields $text {offset_ns high_min_ns low_min_ns fast_delay_ns}]
        if {$result eq {}} {
          lappend problems "unparsed line: $line"
        } else {
          lappend results $result
        }
      } elseif {[regexp {^mux_switch: (to_slow|to_fast|start) (.*)$} $line -> direction text]} {
        set window [fields $text {offset_ns at_ns phases high_min_ns low_min_ns}]
        if {$window eq {}} {
          lappend problems "unparsed line: $line"
        } else {
          lappend switches [dict set window direction $direction]
        }
      } elseif {[regexp {^mux_switch: } $line]} {
        lappend problems "unparsed line: $line"
      } elseif {[regexp {^(SDF |VPI error|Error: )} $line]} {
        incr annotation
      }
    }
    close $channel
  }
  if {$annotation > 0} {
    lappend problems "$annotation lines of SDF annotation problems in $log_file"
  }
  foreach offset $offsets {
    set found 0
    foreach result $results {
      if {abs([dict get $result offset_ns] - $offset) < 0.001} {
        incr found
        if {[dict get $result fast_delay_ns] <= 0.0} {
          lappend problems "offset $offset ns: no delay from dfi_fast to the mux output, so the SDF was not applied"
        }
      }
    }
    if {$found != 1} {
      lappend problems "offset $offset ns: $found results in $log_file"
    }
    foreach direction {to_slow to_fast} {
      set found 0
      foreach window $switches {
        if {abs([dict get $window offset_ns] - $offset) < 0.001 && [dict get $window direction] eq $direction} {
          incr found
        }
      }
      if {$found == 0} {
        lappend problems "offset $offset ns: no window around the switch $direction"
      }
    }
  }
  if {$steady eq {} || [dict get $steady phases] < 1} {
    lappend problems "no steady phases in $log_file"
  }
  if {[llength [lsearch -all [lmap window $switches {dict get $window direction}] start]] != 1} {
    lappend problems "no single window at the start of the mux output in $log_file"
  }

  # sinks' minimum pulse width, as phases at the mux output
  set sinks 0
  set widest [dict create]
  if {[catch {open $pulse_file} channel]} {
    lappend problems "cannot read $pulse_file"
  } else {
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^sinks (\d+)$} $line -> sinks]} {
        continue
      }
      if {[regexp {^sink (\S+) (\S+) (high|low) ([0-9.]+) (\S+) (\d+) (\S+)$} $line -> cell pin phase required slew count view]} {
        if {![dict exists $widest $phase] || $required > [lindex [dict get $widest $phase] 0]} {
          dict set widest $phase [list $required $cell $pin $slew $view]
        }
      } elseif {$line ne ""} {
        lappend problems "unparsed line in $pulse_file: $line"
      }
    }
    close $channel
  }
  foreach phase {high low} {
    if {$sinks < 1 || ![dict exists $widest $phase]} {
      lappend problems "no $phase pulse width of the core tree's sinks in $pulse_file"
    }
  }

  if {[llength $problems] > 0} {
    foreach row {switch pulse-width} {
      foreach message $problems {
        puts "mux-phase-gates: $row $corner FAIL $message"
      }
    }
    exit 1
  }

  # shortest phases: steady, around the switches and over the whole run
  foreach phase {high low} {
    set steady_min($phase) [dict get $steady ${phase}_min_ns]
    set switch_min($phase) [tcl::mathfunc::min {*}[lmap window $switches {dict get $window ${phase}_min_ns}]]
    set shortest($phase) [tcl::mathfunc::min $switch_min($phase) \
      {*}[lmap result $results {dict get $result ${phase}_min_ns}]]
    set difference($phase) [expr {$switch_min($phase) - $steady_min($phase)}]
  }

  # switch row
  set status 0
  set shorter {}
  foreach phase {high low} {
    if {$difference($phase) < -$tolerance - 1e-6} {
      lappend shorter [format "%s phase of %.3f ns around a switch is %.3f ns shorter than the steady %.3f ns" \
        $phase $switch_min($phase) [expr {-$difference($phase)}] $steady_min($phase)]
    }
  }
  set verdict [expr {[llength $shorter] == 0 ? "PASS" : "FAIL"}]
  puts [format "mux-phase-gates: switch %s %s steady high %.3f low %.3f ns, around the switches high %.3f low %.3f ns,\
    difference %+.3f and %+.3f ns, tolerance %.3f ns, %d switches at %d offsets and the start" $corner $verdict \
    $steady_min(high) $steady_min(low) $switch_min(high) $switch_min(low) $difference(high) $difference(low) \
    $tolerance [expr {[llength $switches] - 1}] [llength $offsets]]
  foreach message $shorter {
    puts "mux-phase-gates: switch $corner FAIL $message"
    set status 1
  }

  # pulse-width row
  set half [expr {$period / 2.0}]
  set margin 1e9
  set limits {}
  foreach phase {high low} {
    lassign [dict get $widest $phase] required cell pin slew view
    set margin [expr {min($margin, $shortest($phase) - $required)}]
    set at [expr {$slew eq "-" ? "$view view" : "$slew ns slew, $view view"}]
    lappend limits [format "%s %.3f ns (%s/%s, %s)" $phase $required $cell $pin $at]
  }
  set verdict [expr {$margin > 0.0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  puts [format "mux-phase-gates: pulse-width %s %s shortest high %.3f low %.3f ns, steady %+.3f and %+.3f ns from\
    the %.3f ns half period, widest minimum pulse width %s, margin %.3f ns over %d sinks" $corner $verdict \
    $shortest(high) $shortest(low) [expr {$steady_min(high) - $half}] [expr {$steady_min(low) - $half}] $half \
    [join $limits ", "] $margin $sinks]
  exit $status
}

foreach name {MUX_PHASE_DB MUX_PHASE_SPEF MUX_PHASE_CORNER MUX_PHASE_SDF MUX_PHASE_OUTPUT MUX_PHASE_PULSE_WIDTH} {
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
# the macros stay black boxes here and get no SDF entry of their own. Their Liberty is read
# as text further down, for the pulse widths alone.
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

# minimum pulse width tables
# Each table is kept as its index of clock pin slews and its values, high pulses from
# rise_constraint and low pulses from fall_constraint.
proc read_pulse_widths {file view} {
  global widths views gates
  if {[catch {open $file} channel]} {
    fail "cannot read $file"
  }
  set cell ""
  set pin ""
  set depth 0
  set group_depth -1
  while {[gets $channel line] >= 0} {
    if {$group_depth >= 0} {
      append group $line "\n"
    } elseif {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      dict set views $cell $view
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
      dict set gates $cell 1
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set group_depth $depth
      set group "$line\n"
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$group_depth < 0 || $depth > $group_depth} {
      continue
    }
    set group_depth -1
    if {![regexp {timing_type\s*:\s*"?min_pulse_width"?\s*;} $group]
        || ![regexp {related_pin\s*:\s*"?(\w+)"?\s*;} $group -> related] || $related ne $pin} {
      continue
    }
    foreach {edge phase} {rise high fall low} {
      if {![regexp [string map [list EDGE $edge] {EDGE_constraint[^\{]*\{([^\}]*)\}}] $group -> body]} {
        continue
      }
      set index {}
      regexp {index_1\s*\(\s*"([^"]*)"} $body -> index
      if {[regexp {index_2} $body] || ![regexp {values\s*\(\s*"([^"]*)"\s*\)} $body -> values]} {
        fail "$file: $cell/$pin: unexpected min_pulse_width table: $body"
      }
      dict set widths $cell $pin $phase [list [regexp -all -inline {[-+.0-9eE]+} $index] \
        [regexp -all -inline {[-+.0-9eE]+} $values]]
    }
  }
  close $channel
}

# Tables are read in straight lines between their points and past their ends.
proc width_at {table slew} {
  lassign $table index values
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < [llength $index] - 2 && $slew > [lindex $index $i+1]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set widths [dict create]
set views [dict create]
set gates [dict create]
read_pulse_widths $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_views $corner].lib \
  [dict get $cell_views $corner]
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_pulse_widths $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib typical
}

# core tree from the mux output
# Buffers, inverters and clock gates are followed to the sinks. A sink's table is read at the
# larger of its two slews, and its limits swap phases below an odd number of inverters, so that
# every limit applies to a phase at the mux output.
lassign [split $::env(MUX_PHASE_OUTPUT) /] mux_name mux_pin
set mux [$block findInst $mux_name]
if {$mux eq "NULL" || [$mux findITerm $mux_pin] eq "NULL"} {
  fail "$corner: no mux output $::env(MUX_PHASE_OUTPUT)"
}
set front [list [list [$mux findITerm $mux_pin] 0]]
set sinks 0
set limits [dict create]
set counts [dict create]
while {[llength $front] > 0} {
  set front [lassign $front item]
  lassign $item driver inverted
  set net [$driver getNet]
  if {$net eq "NULL"} {
    fail "$corner: [[$driver getInst] getName]/[[$driver getMTerm] getName] on the core tree drives no net"
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set name [$inst getName]
    if {[$load isOutputSignal] || [dict exists $passive $name]} {
      continue
    }
    set cell [[$inst getMaster] getName]
    set pin [[$load getMTerm] getName]
    set library_cell [get_lib_cells -quiet $cell]
    if {$library_cell ne "" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend front [list $output [expr {$inverted ^ [$library_cell is_inverter]}]]
        }
      }
      continue
    }
    if {![dict exists $widths $cell $pin]} {
      fail "$corner: $name/$pin ($cell) on the core tree has no min_pulse_width in Liberty"
    }
    set slew -
    dict for {phase table} [dict get $widths $cell $pin] {
      if {[llength [lindex $table 0]] > 1 && $slew eq "-"} {
        set slew [get_property [get_pins $name/$pin] slew_max]
      }
      set at_output [expr {$inverted ? [dict get {high low low high} $phase] : $phase}]
      set required [width_at $table [expr {$slew eq "-" ? 0.0 : $slew}]]
      set key [list $cell $pin $at_output]
      dict incr counts $key
      if {![dict exists $limits $key] || $required > [lindex [dict get $limits $key] 0]} {
        dict set limits $key [list $required $slew]
      }
    }
    incr sinks
    if {[dict exists $gates $cell]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend front [list $output $inverted]
        }
      }
    }
  }
}
if {$sinks == 0} {
  fail "$corner: no sinks below $::env(MUX_PHASE_OUTPUT)"
}
set channel [open $::env(MUX_PHASE_PULSE_WIDTH).partial w]
puts $channel "sinks $sinks"
dict for {key limit} $limits {
  lassign $key cell pin phase
  lassign $limit required slew
  if {$slew ne "-"} {
    set slew [format %.4f $slew]
  }
  puts $channel [format "sink %s %s %s %.4f %s %d %s" $cell $pin $phase $required $slew [dict get $counts $key] \
    [dict get $views $cell]]
}
close $channel
file rename -force $::env(MUX_PHASE_PULSE_WIDTH).partial $::env(MUX_PHASE_PULSE_WIDTH)
puts "mux-phase-gates: $corner: $sinks sinks of the core tree, pulse widths $::env(MUX_PHASE_PULSE_WIDTH)"
