# Checks that end every OpenROAD stage of the flow

# Reads the mode's SDC files and stops on any constraint that names nothing.
proc read_constraints {files} {
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $messages]} {
    error "constraints in $files name objects that the netlist does not have"
  }
}

# check_setup reports unconstrained endpoints, unclocked registers, loops and
# generated clocks without a source, and prints nothing on a clean design. The reset
# pins and, outside shift mode, the scan data pins are asynchronous, with a bound and no
# port delay, so the port delay checks stay off. check_setup also lists endpoints that
# only such a bound constrains, so each listed endpoint must show no path at all to fail.
# Until the chains are stitched, the scan flops' SCD pins may stay unconstrained. The
# SRAMs' unused port 1 has its clock tied low, which check_setup lists as unclocked.
proc tied_low {pin} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "LO" &&
        [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      return 1
    }
  }
  return 0
}

proc check_constrained {{open_scan_inputs 0}} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [utl::teeStringEnd]
  set faults 0
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line match section]} {
      continue
    }
    set pin [string trim $line]
    if {$pin eq ""} {
      continue
    }
    if {[string match "*unclocked*" $section] && [tied_low $pin]} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $section]} {
      if {$open_scan_inputs && [string match */SCD $pin]} {
        continue
      }
      sta::redirect_string_begin
      report_checks -to [get_pins $pin] -format end
      if {![string match "*No paths*" [sta::redirect_string_end]]} {
        continue
      }
    }
    puts "Unconstrained: $pin"
    incr faults
  }
  if {$faults} {
    error "check_setup finds $faults faults"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend macros $inst
    }
  }
  set failures 0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
      puts "Macro $name is not fixed in place"
      incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Macro $name lies outside the core"
      incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "Macro $name is off the manufacturing grid"
      incr failures
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "Macro $name overlaps [$other getName]"
        incr failures
      }
    }
  }
  if {$failures} {
    error "$failures macro placement faults"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set failures 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr failures
      }
    }
  }
  if {$failures} {
    error "$failures supply pins are not connected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
