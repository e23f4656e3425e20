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
# A tie cell that abuts some cells breaks npc.2, so it keeps one site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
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

# Drivers that repair skips
# repair_design and the ECO's load split leave nets driven by an input port or an SRAM
# output: in run r11_closure's trimmed layout the scan_mode port (under case analysis in
# every mode) drove the three clock muxes' scan NANDs and their diodes across the die at
# 2.6 ns of slew at ss, and eight SRAM dout0 pins drove up to 30.7 fF against the macro's
# 27.56 fF. Such a net, when it breaks the slew or capacitance limit, gets a buffer at
# its driver that takes every load. The buffer's net, and every net driven by a standard
# cell that still breaks a limit, then has its loads split at medians into groups that
# span at most 200 um, and a group more than 150 um from the driver gets a buf_8 halfway,
# as in the ECO's fast session (flow/eco.tcl).
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
proc violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -of_objects $pin]
      } else {
        set net [get_nets -quiet [get_full_name [get_ports -quiet $name]]]
      }
      if {$net eq ""} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
        dict set nets [$db_net getName] $db_net
      }
    }
  }
  return $nets
}
proc halves {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}
proc centroid {members} {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 1]
    incr y [lindex $member 2]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}
proc load_pins {members} {
  set pins {}
  foreach member $members {
    set iterm [lindex $member 0]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set driver_buffers 0
set split_buffers 0
dict for {name net} [violating_nets] {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set at {}
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set at [list [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}] \
                     [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]]
      }
    }
    set cell sky130_fd_sc_hd__buf_8
  } elseif {[[$driver getInst] isBlock]} {
    set box [$driver getBBox]
    set at [list [$box xCenter] [$box yCenter]]
    set cell sky130_fd_sc_hd__buf_4
  }
  if {$at eq ""} {
    continue
  }
  set index [incr driver_buffers]
  insert_buffer -buffer_cell $cell -load_pins [load_pins $loads] \
    -location [list [expr {[lindex $at 0] / $dbu}] [expr {[lindex $at 1] / $dbu}]] \
    -buffer_name trim_driver_$index -net_name trim_driver_net_$index
  puts "Driver buffer trim_driver_$index ([regsub {sky130_fd_sc_hd__} $cell {}]) on $name, [llength $loads] loads"
}
set split_nets {}
foreach inst [$block getInsts] {
  if {[string match trim_driver_* [$inst getName]]} {
    dict set split_nets [[[$inst findITerm X] getNet] getName] [[$inst findITerm X] getNet]
  }
}
dict for {name net} [violating_nets] {
  dict set split_nets $name $net
}
dict for {name net} $split_nets {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  if {$driver eq "NULL" || [[$driver getInst] isBlock] || [llength $loads] == 0} {
    continue
  }
  set box [$driver getBBox]
  set dx [$box xCenter]
  set dy [$box yCenter]
  set groups [list $loads]
  set done 0
  while {!$done} {
    set done 1
    set next {}
    foreach group $groups {
      set xs [lmap member $group {lindex $member 1}]
      set ys [lmap member $group {lindex $member 2}]
      set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      if {[llength $group] > 1 && $extent > 200} {
        lappend next {*}[halves $group]
        set done 0
      } else {
        lappend next $group
      }
    }
    set groups $next
  }
  foreach group $groups {
    lassign [centroid $group] cx cy
    set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]
    if {$distance <= 150} {
      continue
    }
    set index [incr split_buffers]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [load_pins $group] \
      -location [list [expr {($dx + $cx) / 2.0 / $dbu}] [expr {($dy + $cy) / 2.0 / $dbu}]] \
      -buffer_name trim_split_$index -net_name trim_split_net_$index
    puts [format "Split %s: %d loads %.0f um from the driver, buffer trim_split_%d halfway" $name \
      [llength $group] $distance $index]
  }
}
puts "Buffers at drivers that repair skips: $driver_buffers, split buffers: $split_buffers"

# Only the new cells may move, so the routed wires of every other cell stay valid.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "Fast mode after the trim:"
report_worst_slack -max
report_tns
report_worst_slack -min
check_placement -verbose

# Every net of a trimmed cell loses its wires, since the weaker cell's pins lie elsewhere.
set changed_nets {}
set changed_cells $new_cells
dict for {name masters} $swaps {
  lappend changed_cells [$block findInst $name]
}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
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
