# Insertion delay and skew of the core and hb_ck trees in one mode, at ss_100C_1v60

proc fail {message} {
  puts "clock-tree: FAIL $message"
  exit 1
}

foreach name {CLOCK_TREE_DB CLOCK_TREE_MODE CLOCK_TREE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(CLOCK_TREE_DB)
set mode $::env(CLOCK_TREE_MODE)
set sdc_file $::env(CLOCK_TREE_SDC)
set spef_file [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : ""}]
foreach file [list $database $sdc_file {*}$spef_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# targets of the specification, in ns
set limits {
  core  {insertion 3.5 skew 0.6}
  hb_ck {insertion 3.0 skew 0.5}
}

# slow corner
# The SRAMs have only a typical view. It is read so that their clock pins are sinks.
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $liberty_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

# design and constraints
source flow/checks.tcl
read_db $database
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
if {[catch {read_constraints [list $sdc_file]} message]} {
  fail $message
}
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The tree is judged without the SDC's derates, so that skew is the spread of arrivals
# along the same side and not the derate applied to the whole insertion delay.
unset_timing_derate
report_worst_slack -max
puts "clock-tree: $mode mode, slow corner, $database, $parasitics"

# Arrival of the clock's active edge at a sink, in ns after the edge at its source port.
proc sink_arrival {pin clock} {
  set falling [string match */CLK_N [get_full_name $pin]]
  set transition [expr {$falling ? "fall" : "rise"}]
  set mark [expr {$falling ? "v" : "^"}]
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] match name edge] &&
        $name eq $clock && $edge eq $mark} {
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $transition]) * 1e9}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

proc tied {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Sinks are the registers and SRAM clock pins that the clock reaches. Clock gates pass the
# clock on and are not sinks, and a port-1 clock pin tied off is none either.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![[sta::sta_to_db_inst $cell] isBlock] &&
        [get_lib_pins -quiet [get_full_name [get_lib_cells -of_objects $cell]]/GCLK] eq ""} {
      lappend sinks $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet [$inst getName]/*] {
      if {[get_property $pin is_register_clock] && ![tied $pin] &&
          [lsearch [get_property $pin clocks] [get_clocks $clock]] >= 0} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

set faults {}
dict for {clock limit} $limits {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "the $mode constraints define no clock $clock"
  }
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    fail "clock $clock reaches no sink"
  }
  set latest ""
  set earliest ""
  foreach pin $sinks {
    set arrival [sink_arrival $pin $clock]
    if {![string is double -strict $arrival]} {
      fail "no arrival of $clock at [get_full_name $pin]"
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts [format "clock-tree: %s %s %d sinks, insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
    $mode $clock [llength $sinks] $insertion [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1] $skew]
  if {$insertion > [dict get $limit insertion]} {
    lappend faults [format "%s %s insertion %.3f ns is over %.1f ns" $mode $clock $insertion [dict get $limit insertion]]
  }
  if {$skew > [dict get $limit skew]} {
    lappend faults [format "%s %s skew %.3f ns is over %.1f ns" $mode $clock $skew [dict get $limit skew]]
  }
}

if {[llength $faults]} {
  fail [join $faults "; "]
}
puts "clock-tree: PASS $mode"
