# Runs the mux phase bench at each slow clock offset and holds the mux output's phases to the limit
# usage: tclsh scripts/mux_phase.tcl ?-sdf FILE? BENCH.vvp LOG_DIR LIMIT_NS TIMEOUT_S OFFSET_NS...

set sdf_file ""
if {[lindex $argv 0] eq "-sdf"} {
  set sdf_file [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
lassign $argv bench log_dir limit_ns timeout_s
set offsets [lrange $argv 4 end]

set faults {}
proc fault {message} {
  global faults
  lappend faults $message
}

if {![file exists $bench]} {
  puts "mux-phase: FAIL no compiled bench at $bench"
  exit 1
}
if {$sdf_file ne "" && ![file readable $sdf_file]} {
  puts "mux-phase: FAIL cannot read $sdf_file"
  exit 1
}
if {![string is double -strict $limit_ns] || [llength $offsets] == 0} {
  puts "mux-phase: FAIL usage: mux_phase.tcl BENCH.vvp LOG_DIR LIMIT_NS TIMEOUT_S OFFSET_NS..."
  exit 1
}
file mkdir $log_dir

# Each report line is a list of key and number pairs, and every key below must be present.
set window_keys {phases high_min_ns low_min_ns low_max_ns transactions swaps swaps_under_traffic}
set result_keys {offset_ns high_min_ns low_min_ns switches_to_slow switches_to_fast unknown_edges words_read
  words_written fast_delay_ns}

proc parse_fields {text keys where} {
  set fields [dict create]
  if {[llength $text] % 2 != 0} {
    fault "$where: unparsed line: $text"
    return {}
  }
  foreach {key value} $text {
    if {![string is double -strict $value]} {
      fault "$where: $key is not a number: $value"
      return {}
    }
    dict set fields $key $value
  }
  foreach key $keys {
    if {![dict exists $fields $key]} {
      fault "$where: no $key"
      return {}
    }
  }
  return $fields
}

# simulations
# With an SDF all offsets go into one simulation, because Icarus takes about 40 minutes to
# annotate the whole netlist, and each offset after the first is reached by stretching dfi_slow.
if {$sdf_file eq ""} {
  set runs {}
  foreach offset $offsets {
    lappend runs [list $offset [list +offset_ns=$offset]]
  }
} else {
  set runs [list [list [join $offsets ,] [list +offsets_ns=[join $offsets ,] +sdf=$sdf_file]]]
}

# Each block of the log ends with its result line and holds the windows and reports before it.
set blocks {}
foreach run $runs {
  lassign $run name plusargs
  set where "offset $name ns"
  set log [file join $log_dir mux_phase_[string map {, _} $name].log]
  if {[catch {exec timeout $timeout_s vvp -n $bench {*}$plusargs > $log 2>@1} message]} {
    fault "$where: simulation ended abnormally ($message), see $log"
    continue
  }

  set channel [open $log]
  set lines [split [read $channel] "\n"]
  close $channel

  set windows [dict create]
  set reported {}
  set annotation {}
  foreach line $lines {
    if {[regexp {^mux_phase: window (steady|to_slow|to_fast) (.*)$} $line -> window text]} {
      dict set windows $window [parse_fields $text $window_keys $where]
    } elseif {[regexp {^mux_phase: result (.*)$} $line -> text]} {
      lappend blocks [list $windows $reported [parse_fields $text $result_keys $where] $log]
      set windows [dict create]
      set reported {}
    } elseif {[regexp {^mux_phase: switch to (slow|fast) reported at [0-9.]+ ns$} $line -> rate]} {
      lappend reported $rate
    } elseif {[regexp {^mux_phase: } $line]} {
      fault "$where: [string range $line 11 end]"
    } elseif {[regexp {^(SDF |VPI error|Error: |\s+port[12] = )} $line]} {
      lappend annotation $line
    } elseif {[regexp -nocase {error|fatal|assert|warning} $line]} {
      fault "$where: simulator: $line"
    }
  }
  if {[llength $annotation] > 0} {
    fault "$where: [llength $annotation] lines of SDF annotation problems in $log, first: [lindex $annotation 0]"
  }
}

# judgement
set rows {}
set delays {}
foreach offset $offsets {
  set where "offset $offset ns"
  set found {}
  foreach block $blocks {
    set result [lindex $block 2]
    if {$result ne {} && abs([dict get $result offset_ns] - $offset) < 0.001} {
      set found $block
    }
  }
  if {$found eq {}} {
    fault "$where: the log has no complete result"
    continue
  }
  lassign $found windows reported result log
  if {[dict size $windows] != 3} {
    fault "$where: the log has no complete result, see $log"
    continue
  }
  foreach rate {slow fast} {
    if {$rate ni $reported} {
      fault "$where: CR1 never reported the switch to $rate"
    }
  }
  foreach name {steady to_slow to_fast} {
    set window [dict get $windows $name]
    if {$window eq {}} {
      continue
    }
    foreach phase {high low} {
      set shortest [dict get $window ${phase}_min_ns]
      if {$shortest < $limit_ns} {
        fault "$where: $name: $phase phase of $shortest ns is under $limit_ns ns"
      }
    }
    if {$name ne "steady" && [dict get $window swaps_under_traffic] < 1} {
      fault "$where: $name: no swap of the mux input while a host transaction was open"
    }
  }
  foreach direction {slow fast} {
    if {[dict get $result switches_to_$direction] < 1} {
      fault "$where: the mux output never switched to the $direction clock"
    }
  }
  if {[dict get $result unknown_edges] != 0} {
    fault "$where: the mux output went X or Z [dict get $result unknown_edges] times"
  }
  if {[dict get $result words_read] < 1 || [dict get $result words_written] < 1} {
    fault "$where: no host traffic"
  }
  # An annotated netlist delays the mux output behind dfi_fast; zero delay means no SDF took.
  if {$sdf_file ne "" && [dict get $result fast_delay_ns] <= 0.0} {
    fault "$where: no delay from dfi_fast to the mux output, so the SDF was not applied"
  }

  set row [list $offset]
  foreach name {to_slow to_fast} {
    set window [dict get $windows $name]
    foreach key {high_min_ns low_min_ns low_max_ns transactions} {
      lappend row [expr {$window eq {} ? "-" : [dict get $window $key]}]
    }
  }
  lappend row [dict get $result high_min_ns] [dict get $result low_min_ns]
  lappend rows $row
  if {$sdf_file ne ""} {
    lappend delays [format "%s ns: %.3f ns" $offset [dict get $result fast_delay_ns]]
  }
}

# table
if {$sdf_file eq ""} {
  puts "Core clock mux output, zero delay, 50% PHY clocks (ns); dfi_slow rises the offset after dfi_fast."
} else {
  puts "Core clock mux output, delays of $sdf_file, 50% PHY clocks at the ports (ns); dfi_slow rises the"
  puts "offset after dfi_fast."
}
puts "The gap is the longest low phase of the switch, and host lists the transactions during it."
set format "%-8s | %-6s %-6s %-6s %-5s | %-6s %-6s %-6s %-5s | %-6s %-6s"
puts [format "%-8s | %-27s | %-27s | %s" "" "to slow" "to fast" "whole run"]
puts [format $format offset high low gap host high low gap host high low]
foreach row $rows {
  set cells {}
  foreach value $row {
    if {[string first . $value] >= 0} {
      set value [format %.3f $value]
    }
    lappend cells $value
  }
  puts [format $format {*}$cells]
}
if {$sdf_file ne ""} {
  puts "Delay from dfi_fast rising to the mux output rising, by offset: [join $delays {, }]"
}

if {[llength $faults] > 0} {
  foreach message $faults {
    puts "mux-phase: FAIL $message"
  }
  exit 1
}
puts "mux-phase: PASS no phase under $limit_ns ns at [llength $offsets] offsets, both switches under traffic"
