# Timing and electrical ECO on the routed database, one mode a session
#
# MODE is fast, shift or slow; INPUT_DB and OUTPUT_DB name the databases and SPEF the
# prefix of the extracted parasitics. Fast mode repairs wires, setup and hold; shift and
# slow mode repair hold only. Cells that the repair leaves alone keep their place and
# their wires. The nets whose pins changed lose their wires and are listed in
# OUTPUT_DB.nets for the routing step (flow/eco_route.tcl).

set flow_dir $::env(FLOW_DIR)
set mode $::env(MODE)
source flow/settings.tcl
source flow/checks.tcl
source flow/corner_modes.tcl
read_db $::env(INPUT_DB)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

set ::clock_tree_built 1
if {$mode eq "fast"} {
  set constraints {constraints/fast.sdc flow/scan_free.sdc}
} else {
  set constraints [list constraints/$mode.sdc]
}
read_corner_constraints $constraints
source flow/cell_setup.tcl

# extracted parasitics
# Nets changed by an earlier mode's session have no parasitics in the files, and count
# as wires of no length.
foreach {corner rules} {slow max typical nom fast min} {
  read_spef -corner $corner $::env(SPEF)_rc$rules.spef
}
puts "Mode $mode before the ECO:"
report_worst_slack -max
report_tns
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# nets and cells before the ECO
# A net's signature lists its pins with their cells' masters and locations. Repair also
# swaps pins and moves loads to clones without touching a cell, so nets are compared
# rather than cells.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set signatures {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

# clock sinks far from their buffer
# A register clock pin far from the buffer that drives it hangs on a long wire, whose
# capacitance slows the edge at every sink of that buffer: in run r07_closure the ring's
# last register, placed at its port 1,053 um from its leaf buffer, gave the buffer's ten
# sinks 351 ps at tt against 150 ps, and the core mux's enable and reset flops, 1,213 to
# 1,356 um down the dfi_fast and dfi_slow trunks from the port buffers, eight more. Each
# group of far sinks (within SPREAD um of each other) gets a clock buffer at its centre,
# and the net's near sinks one of their own, so that the long wire drives only buffer
# inputs. The SRAM clock pins, which r08_closure served the same way (the prefetch bank
# gates' pins at 379 to 794 um, 1.4 ns at ss), now have a clock buffer each at the tree
# stage, and are left out.
proc mend_clock_reach {reach spread cell} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set inserted 0
  set plans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set far {}
    set near {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[get_property [get_pins $name] is_register_clock] != 1} {
        continue
      }
      # Macro clock pins are driven by a clock buffer or gate of their own (flow/cts.tcl).
      if {[[$iterm getInst] isBlock]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / $dbu}]
      if {$distance > $reach} {
        lappend far [list $name $x $y $distance]
      } else {
        lappend near [list $name $x $y $distance]
      }
    }
    if {![llength $far]} {
      continue
    }
    # far sinks within SPREAD um of a cluster's first sink share its buffer
    set clusters {}
    foreach sink $far {
      lassign $sink name x y
      set placed 0
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex [lindex $clusters $i] 0] first fx fy
        if {(abs($x - $fx) + abs($y - $fy)) / $dbu <= $spread} {
          lset clusters $i [concat [lindex $clusters $i] [list $sink]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $sink]
      }
    }
    if {[llength $near]} {
      lappend clusters $near
    }
    foreach cluster $clusters {
      lappend plans [list [$net getName] $cluster]
    }
  }
  foreach plan $plans {
    lassign $plan net_name cluster
    set pins {}
    set sx 0
    set sy 0
    foreach sink $cluster {
      lassign $sink name x y distance
      lappend pins [get_pins $name]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      puts [format "Clock reach %s: %s at %.0f um from its driver" $net_name $name $distance]
    }
    set n [llength $cluster]
    set buffer_name eco_clock_reach_[incr ::clock_reach_cells]
    set new_net eco_clock_reach_net_$::clock_reach_cells
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] \
      -buffer_name $buffer_name -net_name $new_net
    incr inserted
  }
  foreach net [$block getNets] {
    if {[string match eco_clock_reach_net_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "Clock buffers added for sinks beyond $reach um of their driver: $inserted"
}

# loads split from drivers that repair_design could not buffer
# On extracted parasitics repair_design cannot rebuild a net's buffering (RSZ-0075, 18
# drivers in the second round of run r08_closure, such as u_dfi.wrdata_q[1] with 565 fF).
# Each driver whose net still breaks the slew or capacitance limit has its loads split
# at medians into groups that span at most SPAN um (half perimeter); a group whose
# centre lies more than REACH um from the driver gets a buffer of its own halfway
# between them, so that the driver and the buffer each take about half of the wire.
proc split_far_loads {span reach cell} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set inserted 0
  dict for {name net} $nets {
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
        if {[llength $group] > 1 && $extent > $span} {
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
      if {$distance <= $reach} {
        continue
      }
      set pins {}
      foreach member $group {
        set iterm [lindex $member 0]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set index [incr ::split_cells]
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {($dx + $cx) / 2.0 / $dbu}] [expr {($dy + $cy) / 2.0 / $dbu}]] \
        -buffer_name eco_split_$index -net_name eco_split_net_$index
      puts [format "Split %s: %d loads %.0f um from the driver, buffer eco_split_%d halfway" $name \
        [llength $pins] $distance $index]
      incr inserted
    }
  }
  puts "Buffers added for far loads of [dict size $nets] nets over the limits: $inserted"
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

# repair
# Run r08_closure: repair placed clkbuf_1 and clkbuf_2 cells as wire repeaters, on the
# global route and in this stage, where a new net has no parasitics and looks like a wire
# of no length. Routed, one on the worst setup path carried 108 fF, and the second
# round's nineteen carried 1.3 to 3.5 ns of slew at ss. Repair uses no buffer weaker
# than buf_2.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2 */sky130_fd_sc_hd__buf_1}]
remove_fillers
if {$mode eq "fast"} {
  set ::clock_reach_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_clock_reach_*]]
  mend_clock_reach 350 100 sky130_fd_sc_hd__clkbuf_8
  repair_design
  set ::split_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_split_*]]
  split_far_loads 200 150 sky130_fd_sc_hd__buf_8
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 4
}
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2

# hold endpoints left by repair
# repair_timing -hold can stop with endpoints still short at tt and ff (RSZ-0064; run
# r06_closure left 8 and 14 scan-data pins between branches). Each such endpoint whose
# setup slack at ss leaves room gets a delay cell of its own at its pin. The cell
# (dlygate4sd1_1) takes 0.32 to 0.36 ns at ss under light load, so 0.8 ns of setup slack
# leaves more than 0.4 ns (run r07_closure skipped 12 write-data endpoints at 1.07 to
# 1.20 ns under a bound of 1.5 ns).
proc mend_hold {margin setup_room cell} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set mended 0
  set skipped 0
  # The path ends are read before any other query, which would free them.
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $ends $name]} {
      dict set ends $name [get_property $path slack]
    }
  }
  dict for {name hold} $ends {
    set pin [get_pins $name]
    # Asynchronous pins and the clock mux's own cells are left to repair_timing.
    if {[regexp {/(RESET_B|SET_B)$} $name] || [string match u_clocks.* $name]} {
      puts [format "Hold %s: %.3f ns, not a data pin of the tree's registers" $name $hold]
      incr skipped
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $setup_room} {
      puts [format "Hold %s: %.3f ns, setup slack %s ns leaves no room" $name $hold $setup]
      incr skipped
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set box [[$db_pin getInst] getBBox]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
      -buffer_name eco_hold_[incr ::hold_cells] -net_name eco_hold_net_$::hold_cells
    puts [format "Hold %s: %.3f ns, setup slack %s ns, delay cell added" $name $hold $setup]
    incr mended
  }
  puts "Hold endpoints mended with delay cells: $mended, left without room: $skipped"
  return $mended
}
set ::hold_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_hold_*]]
# One cell gives about 0.1 ns at ff, so an endpoint short by more gets another in the next
# pass, while its setup slack still leaves room (the r07 layout had fill_wdata endpoints
# short by up to 0.22 ns after repair_timing -hold).
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[mend_hold 0.02 0.8 sky130_fd_sc_hd__dlygate4sd1_1] == 0} {
    break
  }
}
report_worst_slack -min

# legalization
# Only new and resized cells may move, so the routed wires of every other cell stay valid.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# changed nets
# A net whose pins, or whose pins' cells, changed loses its wires.
set changed_nets {}
set listed $::env(INPUT_DB).nets
if {[file exists $listed]} {
  set handle [open $listed]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      dict set changed_nets $name 1
    }
  }
  close $handle
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net])} {
    continue
  }
  dict set changed_nets $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO $mode: $added cells added, [dict size $changed_nets] nets to route"
set handle [open $::env(OUTPUT_DB).nets w]
puts $handle [join [dict keys $changed_nets] "\n"]
close $handle

global_connect
check_supplies
write_db $::env(OUTPUT_DB)
