# Runs the four-state reset bench and lists every output that was X or Z after its domain left reset
# usage: tclsh scripts/fourstate.tcl BENCH.vvp LOG TIMEOUT_S

lassign $argv bench log timeout_s

set faults {}
proc fault {message} {
  global faults
  lappend faults $message
}

if {![file exists $bench]} {
  puts "fourstate: FAIL no compiled bench at $bench"
  exit 1
}

# simulation
if {[catch {exec timeout $timeout_s vvp -n $bench > $log 2>@1} message]} {
  puts "fourstate: FAIL simulation ended abnormally ($message), see $log"
  exit 1
}

# log
set channel [open $log]
set lines [split [read $channel] "\n"]
close $channel

set result_keys {armed_hb armed_core armed_ring samples id0_answered id0 control_unknown data_unknown}
set unknown {}
set result {}
foreach line $lines {
  if {[regexp {^fourstate: (control|data) (\w+) unknown at ([0-9.]+) ns: ([01xz]+)$} $line -> kind port time bits]} {
    lappend unknown [list $kind $port $time $bits]
  } elseif {[regexp {^fourstate: result (.*)$} $line -> text]} {
    if {[llength $text] % 2 != 0} {
      fault "unparsed result: $text"
      continue
    }
    set result [dict create {*}$text]
  } elseif {[regexp {^fourstate: } $line]} {
    fault "unparsed line: $line"
  } elseif {[regexp -nocase {error|fatal|assert|warning} $line]} {
    fault "simulator: $line"
  }
}

# judgement
if {$result eq {}} {
  puts "fourstate: FAIL the log has no result, see $log"
  exit 1
}
foreach key $result_keys {
  if {![dict exists $result $key]} {
    fault "the result has no $key"
    dict set result $key -
  }
}
foreach domain {hb core ring} {
  if {[dict get $result armed_$domain] ne "1"} {
    fault "the $domain domain never left reset"
  }
}
if {[dict get $result id0_answered] ne "1"} {
  fault "the ID0 read after reset returned no word"
} elseif {[dict get $result id0] ne "1080"} {
  fault "the ID0 read after reset returned [dict get $result id0], not 1080"
}
set controls [llength [lsearch -all -index 0 $unknown control]]
if {[dict get $result control_unknown] ne $controls} {
  fault "the bench counted [dict get $result control_unknown] unknown control outputs, the log lists $controls"
}

# list
puts "Outputs X or Z after their domain left reset (first time seen):"
if {[llength $unknown] == 0} {
  puts "  none"
}
foreach entry $unknown {
  lassign $entry kind port time bits
  puts [format "  %-7s %-20s %10s ns  %s" $kind $port $time $bits]
  if {$kind eq "control"} {
    fault "control output $port is $bits at $time ns"
  }
}
puts "Data outputs (hb_dq_out, dfi_wrdata_p0, dfi_wrdata_p1, scan_out) are listed but not judged."

if {[llength $faults] > 0} {
  foreach message $faults {
    puts "fourstate: FAIL $message"
  }
  exit 1
}
puts "fourstate: PASS no control output X or Z after reset in [dict get $result samples] samples"
