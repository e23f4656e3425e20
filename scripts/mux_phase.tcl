# Runs the mux phase bench at each slow clock offset and holds the mux output's phases to the limit
# usage: tclsh scripts/mux_phase.tcl BENCH.vvp LOG_DIR LIMIT_NS TIMEOUT_S OFFSET_NS...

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
if {![string is double -strict $limit_ns] || [llength $offsets] == 0} {
  puts "mux-phase: FAIL usage: mux_phase.tcl BENCH.vvp LOG_DIR LIMIT_NS TIMEOUT_S OFFSET_NS..."
  exit 1
}
file mkdir $log_dir

# Each report line is a list of key and number pairs, and every key below must be present.
set window_keys {phases high_min_ns low_min_ns low_max_ns transactions swaps swaps_under_traffic}
set result_keys {offset_ns high_min_ns low_min_ns switches_to_slow switches_to_fast unknown_edges words_read
  words_written}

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

set rows {}
foreach offset $offsets {
  set where "offset $offset ns"
  set log [file join $log_dir mux_phase_$offset.log]

  # simulation
  if {[catch {exec timeout $timeout_s vvp -n $bench +offset_ns=$offset > $log 2>@1} message]} {
    fault "$where: simulation ended abnormally ($message), see $log"
    continue
  }

  # log
  set channel [open $log]
  set lines [split [read $channel] "\n"]
  close $channel

  set windows [dict create]
  set result {}
  set reported {}
  foreach line $lines {
    if {[regexp {^mux_phase: window (steady|to_slow|to_fast) (.*)$} $line -> name text]} {
      dict set windows $name [parse_fields $text $window_keys $where]
    } elseif {[regexp {^mux_phase: result (.*)$} $line -> text]} {
      set result [parse_fields $text $result_keys $where]
    } elseif {[regexp {^mux_phase: switch to (slow|fast) reported at [0-9.]+ ns$} $line -> rate]} {
      lappend reported $rate
    } elseif {[regexp {^mux_phase: } $line]} {
      fault "$where: [string range $line 11 end]"
    } elseif {[regexp -nocase {error|fatal|assert|warning} $line]} {
      fault "$where: simulator: $line"
    }
  }

  # judgement
  if {$result eq {} || [dict size $windows] != 3} {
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

  set row [list $offset]
  foreach name {to_slow to_fast} {
    set window [dict get $windows $name]
    foreach key {high_min_ns low_min_ns low_max_ns transactions} {
      lappend row [expr {$window eq {} ? "-" : [dict get $window $key]}]
    }
  }
  lappend row [dict get $result high_min_ns] [dict get $result low_min_ns]
  lappend rows $row
}

# table
puts "Core clock mux output, zero delay, 50% PHY clocks (ns); dfi_slow rises the offset after dfi_fast."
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

if {[llength $faults] > 0} {
  foreach message $faults {
    puts "mux-phase: FAIL $message"
  }
  exit 1
}
puts "mux-phase: PASS no phase under $limit_ns ns at [llength $offsets] offsets, both switches under traffic"
