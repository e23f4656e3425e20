# Trim of hold delay cells on the routed database, after the ECO
#
# INPUT_DB is the ECO's routed database, SPEF the prefix of its extracted parasitics and
# OUTPUT_DB the result. Shift and slow mode then repair hold in sessions of their own
# (flow/eco.tcl), and the changed nets are routed again (flow/eco_route.tcl).
#
# Each ECO session repairs hold in its own mode and does not see fast mode's setup. In
# run r11_closure the slow sessions added 34 and 17 hold cells on the DFI read-data
# inputs (u_dfi.fill_wdata), where fast mode had left endpoints without setup room: one
# dlygate4sd3_1 gives 0.37 ns at ff and 1.27 ns at ss, so an endpoint 0.10 ns short of
# hold ended 0.37 ns over it at ff and 0.93 ns short of setup at ss, and 22 such
# endpoints made the worst fast-mode setup (-1.71 ns). Here each delay cell on the worst
# setup path of a failing fast-mode endpoint at ss is swapped for the next weaker cell of
# its family while the hold slack through it stays above trim_hold_margin at tt and ff.
# The margin covers slow mode, whose input clocks reach the same registers up to 0.03 ns
# differently (run r11_closure); the slow session that follows repairs what is left.
# A weaker cell is no wider, so it keeps its place and the legal placement.

set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
source flow/checks.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/cell_setup.tcl
set ::clock_tree_built 1
read_constraints {constraints/fast.sdc flow/scan_free.sdc}
set_propagated_clock [all_clocks]
foreach {corner rules} {slow max typical nom fast min} {
  read_spef -corner $corner $::env(SPEF)_rc$rules.spef
}
set block [ord::get_db_block]
puts "Fast mode before the trim:"
report_worst_slack -max
report_tns
report_worst_slack -min

set trim_hold_margin 0.07
# each delay cell and the next weaker one of its family
set weaker {
  sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd2_1
  sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd1_1
  sky130_fd_sc_hd__dlymetal6s6s_1 sky130_fd_sc_hd__dlymetal6s4s_1
  sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlymetal6s2s_1
}
dict for {strong weak} $weaker {
  set from [[ord::get_db] findMaster $strong]
  set to [[ord::get_db] findMaster $weak]
  if {$from eq "NULL" || $to eq "NULL"} {
    error "delay cell $strong or $weak is not in the libraries"
  }
  if {[$to getWidth] > [$from getWidth]} {
    error "$weak is wider than $strong and would not keep its place"
  }
}

# The worst hold slack of every path through a pin, at tt and ff.
proc hold_through {pin} {
  set worst INF
  foreach corner {typical fast} {
    foreach path [find_timing_paths -path_delay min -through $pin -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Failing endpoints at ss, worst first; the path ends are read before any other query.
proc failing_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  return $ends
}

set swaps {}
set reverted 0
set ends [failing_ends]
puts "Failing fast-mode endpoints at ss: [llength $ends]"
foreach name $ends {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || [get_property $path slack] >= 0} {
    continue
  }
  set cells {}
  foreach point [get_property $path points] {
    set db_pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$db_pin eq "NULL"} {
      continue
    }
    set inst [$db_pin getInst]
    if {[dict exists $weaker [[$inst getMaster] getName]] && $inst ni $cells} {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set output [get_pins [$inst getName]/X]
    while {[dict exists $weaker [[$inst getMaster] getName]]} {
      set strong [[$inst getMaster] getName]
      set weak [dict get $weaker $strong]
      set origin [$inst getLocation]
      $inst swapMaster [[ord::get_db] findMaster $weak]
      $inst setLocation {*}$origin
      set hold [hold_through $output]
      if {$hold eq "INF" || $hold < $trim_hold_margin} {
        $inst swapMaster [[ord::get_db] findMaster $strong]
        $inst setLocation {*}$origin
        incr reverted
        break
      }
      dict lappend swaps [$inst getName] $weak
      puts [format "Trim %s on %s: %s to %s, hold through it %.3f ns" [$inst getName] $name \
              [regsub {sky130_fd_sc_hd__} $strong {}] [regsub {sky130_fd_sc_hd__} $weak {}] $hold]
    }
  }
}
puts "Delay cells trimmed: [dict size $swaps], swaps undone for hold: $reverted"
puts "Fast mode after the trim:"
report_worst_slack -max
report_tns
report_worst_slack -min
check_placement -verbose

# Every net of a trimmed cell loses its wires, since the weaker cell's pins lie elsewhere.
set changed_nets {}
dict for {name masters} $swaps {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "Trim: [dict size $changed_nets] nets to route"
set handle [open $::env(OUTPUT_DB).nets w]
puts $handle [join [dict keys $changed_nets] "\n"]
close $handle
write_db $::env(OUTPUT_DB)
