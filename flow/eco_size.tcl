# Setup sizing on the trimmed route, the last timing repair before the GDS
#
# INPUT_DB is the trim stage's routed database, SPEF the prefix of its extracted
# parasitics and OUTPUT_DB the result; the resized cells' nets are then routed again
# (flow/eco_route.tcl).
#
# The trim stage sizes cells on the ECO's parasitics, before its own route. In run
# r13_release one endpoint ended 0.016 ns short of setup at sign-off (fast mode, ss,
# u_pb.u_stream.last_word to u_pb.u_stream.stream_index[3]) after the trim had sized its
# path with 0.1 ns of margin on the earlier parasitics. Here the same sizing runs again on
# the parasitics of the trimmed route, where the margin is that of the route that follows:
# only the resized cells' nets are routed anew. Each combinational cell of drive 4 or less
# on the worst path of a fast-mode endpoint short of size_setup_margin at ss takes the
# next larger size of its family when that gains the endpoint at least 5 ps and leaves
# hold through the cell at tt and ff at size_hold_margin or more (the trim stage's hold
# margin, which covers slow mode's clock arrivals). No cell or net is added.

set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
source flow/checks.tcl
source flow/corner_modes.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_corner_constraints {constraints/fast.sdc flow/scan_free.sdc}
source flow/cell_setup.tcl
foreach {corner rules} {slow max typical nom fast min} {
  read_spef -corner $corner $::env(SPEF)_rc$rules.spef
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
# A tie cell that abuts some cells breaks npc.2, so it keeps one site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
puts "Fast mode before the sizing:"
report_worst_slack -max
report_tns
report_worst_slack -min

set size_setup_margin 0.05
set size_hold_margin 0.07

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

set sizes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [$master getName] match family size]} {
      dict lappend sizes $family $size
    }
  }
}
proc larger_master {name} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $name match family size]} {
    return ""
  }
  set next ""
  foreach candidate [lsort -integer [dict get $::sizes $family]] {
    if {$candidate > $size} {
      set next $candidate
      break
    }
  }
  if {$next eq ""} {
    return ""
  }
  set lib_cell [get_lib_cells -quiet */${family}_$next]
  if {$lib_cell eq "" || [get_property [lindex $lib_cell 0] dont_use]} {
    return ""
  }
  return ${family}_$next
}
proc endpoint_slack {pin} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1 \
                      -sort_by_slack] 0]
  if {$path eq ""} {
    return INF
  }
  return [get_property $path slack]
}

set resized {}
set size_tries 0
set ends {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $size_setup_margin -sort_by_slack] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
puts "Fast-mode endpoints at ss under [format %.2f $size_setup_margin] ns of setup: [llength $ends]"
foreach name $ends {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    continue
  }
  set cells {}
  foreach point [get_property $path points] {
    set db_pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$db_pin eq "NULL" || ![$db_pin isOutputSignal]} {
      continue
    }
    set inst [$db_pin getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [$inst isDoNotTouch] || $inst in $cells ||
        [regexp {df|dl|sdlclkp|conb|tap|fill|decap|diode|clkbuf|clkinv} $master] ||
        ![regexp {_([0-9]+)$} $master match size] || $size > 4} {
      continue
    }
    lappend cells $inst
  }
  set slack [endpoint_slack $pin]
  puts [format "Endpoint %s: %.3f ns, %d cells to try" $name $slack [llength $cells]]
  foreach inst $cells {
    if {$slack eq "INF" || $slack >= $size_setup_margin} {
      break
    }
    set strong [[$inst getMaster] getName]
    set larger [larger_master $strong]
    if {$larger eq ""} {
      continue
    }
    incr size_tries
    set origin [$inst getLocation]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    $inst setLocation {*}$origin
    set gained [endpoint_slack $pin]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set hold [hold_through $output]
    if {$gained eq "INF" || $gained < $slack + 0.005 || ($hold ne "INF" && $hold < $size_hold_margin)} {
      $inst swapMaster [[ord::get_db] findMaster $strong]
      $inst setLocation {*}$origin
      continue
    }
    if {![dict exists $resized [$inst getName]]} {
      dict set resized [$inst getName] $inst
    }
    puts [format "Size %s on %s: %s to %s, endpoint %.3f to %.3f ns" [$inst getName] $name \
            [regsub {sky130_fd_sc_hd__} $strong {}] [regsub {sky130_fd_sc_hd__} $larger {}] $slack $gained]
    set slack $gained
  }
}
puts "Cells sized up for setup: [dict size $resized] ($size_tries tries)"

# slew
# The ECO repairs slew up to the limit on its own parasitics, and the routes after it
# move some of those nets just past it: with every corner timed on its own, 17 pins ended
# between 1.00 and 1.03 ns at ss (run r15_release's first build). The driver of each net
# with a pin over size_slew_limit on the trimmed route takes the next larger size of its
# family while hold through it stays at size_hold_margin at tt and ff. Every net of a
# resized cell is routed again, and a rerouted scan link went from under 0.97 to 1.03 ns
# in a trial, so each such net that already reads over size_slew_headroom has its own
# driver sized up in turn. Clock nets are left to the tree.
set size_slew_limit 0.97
set size_slew_headroom 0.90
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc slew_nets {limit} {
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} {
      continue
    }
    set net [$db_pin getNet]
    if {[$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
set over [slew_nets $size_slew_limit]
set queue {}
dict for {name net} $over {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    puts "Slew on $name: no cell driver"
    continue
  }
  lappend queue [$driver getInst]
}
set tried {}
set slew_resized {}
while {[llength $queue] > 0 && [dict size $tried] < 400} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [$inst getName]
  if {[dict exists $tried $name]} {
    continue
  }
  dict set tried $name 1
  set strong [[$inst getMaster] getName]
  set larger [larger_master $strong]
  if {[$inst isBlock] || [$inst isDoNotTouch] || $larger eq "" ||
      [regexp {sdlclkp|conb|tap|fill|decap|diode|clkbuf|clkinv} $strong]} {
    puts "Slew driver $name ($strong) left: no larger size"
    continue
  }
  set origin [$inst getLocation]
  $inst swapMaster [[ord::get_db] findMaster $larger]
  $inst setLocation {*}$origin
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set hold [hold_through $output]
  if {$hold ne "INF" && $hold < $size_hold_margin} {
    $inst swapMaster [[ord::get_db] findMaster $strong]
    $inst setLocation {*}$origin
    puts [format "Slew driver %s (%s) left: hold %.3f ns" $name $strong $hold]
    continue
  }
  dict set slew_resized $name $inst
  puts [format "Slew driver %s: %s to %s" $name [regsub {sky130_fd_sc_hd__} $strong {}] \
          [regsub {sky130_fd_sc_hd__} $larger {}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set slew [net_slew $net]
    if {$slew <= $size_slew_headroom} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver getInst] eq $inst} {
      puts [format "Slew on %s: %.3f ns after %s, routed again" [$net getName] $slew $name]
      continue
    }
    lappend queue [$driver getInst]
  }
}
dict for {name inst} $slew_resized {
  if {![dict exists $resized $name]} {
    dict set resized $name $inst
  }
}
puts "Nets over [format %.2f $size_slew_limit] ns of slew: [dict size $over] before,\
  [dict size [slew_nets $size_slew_limit]] after; drivers sized up: [dict size $slew_resized]"

# A larger cell may overlap its neighbours or the fill; the fill comes out (the route
# places it again), and only the resized cells may move, so the routed wires of every
# other cell stay valid.
remove_fillers
foreach inst [$block getInsts] {
  if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
# A diode that antenna repair put beside a tie cell breaks the tie's padding, and moving
# either would break routed wires, so the check leaves the padding out. The final stage
# lists such pairs, and sign-off's DRC judges them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
puts "Fast mode after the sizing (resized cells' nets on their old parasitics):"
report_worst_slack -max
report_tns
report_worst_slack -min

# Every net of a resized cell loses its wires, since the larger cell's pins lie elsewhere.
set changed_nets {}
dict for {name inst} $resized {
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
puts "Sizing: [dict size $changed_nets] nets to route"
set handle [open $::env(OUTPUT_DB).nets w]
puts $handle [join [dict keys $changed_nets] "\n"]
close $handle
write_db $::env(OUTPUT_DB)
