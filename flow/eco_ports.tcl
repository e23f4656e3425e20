# Port timing ECO on the sized route, one mode a session
#
# MODE is fast or shift; INPUT_DB and OUTPUT_DB name the databases and SPEF the prefix of
# the extracted parasitics of INPUT_DB's route (or of the route before it). Cells that
# the session leaves alone keep their place and their wires; the nets whose pins changed
# lose their wires and are listed in OUTPUT_DB.nets, with those of INPUT_DB.nets, for
# the routing step (flow/eco_route.tcl).
#
# Fast mode takes repeaters off output paths and ends each PHY clock trunk at the core
# clock mux; shift mode delays scan_ck into the hb_ck tree. Each session then repairs
# hold in its own mode.

set flow_dir $::env(FLOW_DIR)
set mode $::env(MODE)
source flow/settings.tcl
source flow/checks.tcl
source flow/corner_modes.tcl
read_db $::env(INPUT_DB)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set ::clock_tree_built 1
if {$mode eq "fast"} {
  read_corner_constraints {constraints/fast.sdc flow/scan_free.sdc}
} elseif {$mode eq "shift"} {
  read_corner_constraints {constraints/shift.sdc}
} else {
  error "MODE must be fast or shift, not $mode"
}
source flow/cell_setup.tcl
foreach {corner rules} {slow max typical nom fast min} {
  read_spef -corner $corner $::env(SPEF)_rc$rules.spef
}
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2 */sky130_fd_sc_hd__buf_1}]
puts "Mode $mode before the ECO:"
report_worst_slack -max
report_tns
report_worst_slack -min

# nets and cells before the ECO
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

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {(abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter])) / $::dbu}]
}

proc port_slack {port kind} {
  set path [lindex [find_timing_paths -path_delay $kind -to [get_ports $port] -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return INF
  }
  return [get_property $path slack]
}

if {$mode eq "fast"} {
  # repeaters on output paths
  # Placement puts the output buffer at the pin and the launching register nearby, and
  # repair can leave a chain of buffers between them: in run r17_release
  # u_dram_ctl.frequency_slow, clocked 0.49 ns after the mean of the core's port
  # registers, reached dfi_frequency[0] through a buf_12 and then a buf_16 that drove
  # only the output buffer, 5 um away (0.210 ns at ss, the port 0.124 ns short). On each
  # output path under ports_setup_margin at ss, a buffer that drives a single load
  # within repeater_reach um, its input net being as short, is taken out, and the port
  # must gain while hold at the port stays met at tt and ff. The output buffer stays.
  set ports_setup_margin 0.15
  set repeater_reach 50.0
  set outputs {}
  foreach path [find_timing_paths -path_delay max -corner slow -to [all_outputs] -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $ports_setup_margin -sort_by_slack] {
    lappend outputs [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]]
  }
  puts "Output ports under [format %.2f $ports_setup_margin] ns of setup at ss: [llength $outputs]"
  set removed 0
  foreach entry $outputs {
    lassign $entry port slack pins
    set repeaters {}
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || ![$db_pin isOutputSignal]} {
        continue
      }
      set inst [$db_pin getInst]
      set net [$db_pin getNet]
      if {[$inst isDoNotTouch] || ![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]] ||
          [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set input [[$inst findITerm A] getNet]
      set input_driver NULL
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set input_driver $iterm
        }
      }
      if {[llength $loads] != 1 || $input_driver eq "NULL" ||
          [pin_distance $db_pin [lindex $loads 0]] > $repeater_reach ||
          [pin_distance $input_driver [$inst findITerm A]] > $repeater_reach} {
        continue
      }
      lappend repeaters $inst
    }
    foreach inst $repeaters {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      remove_buffers [get_cells $name]
      set gained [port_slack $port max]
      set hold [port_slack $port min]
      puts [format "Repeater %s (%s) on %s removed: setup %.3f to %.3f ns, hold %s ns" $name \
              [regsub {sky130_fd_sc_hd__} $master {}] $port $slack $gained $hold]
      if {$gained eq "INF" || $gained < $slack + 0.02 || ($hold ne "INF" && $hold < 0.05)} {
        error "removing $name did not gain $port enough, or broke its hold"
      }
      set slack $gained
      incr removed
    }
  }
  puts "Repeaters removed from output paths: $removed"

  # PHY clock trunks
  # Each PHY clock's port buffer drives a trunk to the core clock mux, and the mux's own
  # registers hang on the same trunk through their clock buffers. In run r17_release the
  # boot-rate register sat 850 um west of the mux, so the dfi_fast trunk ran on past the
  # NAND, with 0.41 pF the port buffer rose 0.14 ns slower than it fell, and the core
  # clock's high phase read 5.916 ns at ss. Every load of the trunk beyond trunk_reach um
  # of the mux's NAND input, antenna diodes included, moves to a clock buffer of its own
  # beside the NAND, so that the port buffer drives the wire to the mux only.
  set trunk_reach 200.0
  set split 0
  foreach {clock nand} {dfi_fast u_clocks.u_core_mux.u_nand_fast.u_nand dfi_slow u_clocks.u_core_mux.u_nand_slow.u_nand} {
    set port_net [[$block findBTerm $clock] getNet]
    set port_buffer NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer eq "NULL"} {
      error "$clock has no port buffer"
    }
    set trunk [[output_iterm $port_buffer] getNet]
    set nand_pin NULL
    foreach iterm [$trunk getITerms] {
      if {[[$iterm getInst] getName] eq $nand} {
        set nand_pin $iterm
      }
    }
    if {$nand_pin eq "NULL"} {
      error "the $clock trunk [$trunk getName] does not reach $nand"
    }
    set far {}
    set far_diodes {}
    foreach iterm [$trunk getITerms] {
      if {![$iterm isInputSignal] || [pin_distance $iterm $nand_pin] <= $trunk_reach} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        lappend far_diodes $iterm
      } else {
        lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $far]} {
      puts "Trunk [$trunk getName] of $clock: no load beyond $trunk_reach um of the mux"
      continue
    }
    set box [[$nand_pin getInst] getBBox]
    set buffer_name ${clock}_mux_branch
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $far \
      -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
      -buffer_name $buffer_name -net_name ${clock}_mux_branch_net
    set branch_buffer NULL
    foreach iterm [$trunk getITerms] {
      if {[string match ${buffer_name}* [[$iterm getInst] getName]]} {
        set branch_buffer [$iterm getInst]
      }
    }
    set branch [[output_iterm $branch_buffer] getNet]
    $branch setSigType CLOCK
    foreach iterm $far_diodes {
      $iterm disconnect
      $iterm connect $branch
    }
    puts [format "Trunk %s of %s: %d loads and %d diodes beyond %.0f um of the mux moved to %s" [$trunk getName] \
            $clock [llength $far] [llength $far_diodes] $trunk_reach [$branch_buffer getName]]
    incr split
  }
  puts "PHY clock trunks ended at the mux: $split"
}

if {$mode eq "shift"} {
  # scan_ck into the hb_ck tree
  # In shift mode scan_ck reaches every tree's port registers, and the hb_ck tree's are
  # about 1.2 ns ahead of the core's: in run r17_release the hb chain's first register
  # read 2.914 ns against a mean of 4.227 ns at ss, 0.113 ns over the skew limit. A delay
  # cell between the hb mux's scan feed and its NAND moves the whole tree later in shift
  # mode only, since the scan input of the mux is closed in every other mode. Of the
  # candidate cells the one that leaves the least spread about the mean at ss is kept.
  proc port_registers {} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner slow -from [all_inputs -no_clocks] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
    foreach path [find_timing_paths -path_delay max -corner slow -to [all_outputs] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path startpoint]] 1
    }
    set pins {}
    foreach name [dict keys $ends] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} {
        continue
      }
      foreach iterm [[$db_pin getInst] getITerms] {
        set clock [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$clock ne "" && [$iterm isInputSignal] && [get_property $clock is_register_clock]} {
          dict set pins [get_full_name $clock] $clock
        }
      }
    }
    return [dict values $pins]
  }
  proc port_spread {pins} {
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend arrivals $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread 0.0
    foreach arrival $arrivals {
      set spread [expr {max($spread, abs($arrival - $mean))}]
    }
    return [list $spread $mean [tcl::mathfunc::min {*}$arrivals] [llength $arrivals]]
  }
  set registers [port_registers]
  lassign [port_spread $registers] spread mean earliest count
  puts [format "Shift port registers: %d, mean %.3f ns, earliest %.3f ns, spread %.3f ns at ss" $count $mean $earliest $spread]
  set feed [$block findInst u_clocks.u_hb_mux.u_nand_scan.u_nand_scan_feed]
  if {$feed eq "NULL"} {
    error "no scan feed at the hb_ck mux"
  }
  set feed_net [[output_iterm $feed] getNet]
  set nand_pin NULL
  foreach iterm [$feed_net getITerms] {
    if {[$iterm isInputSignal]} {
      set nand_pin $iterm
    }
  }
  set box [[$nand_pin getInst] getBBox]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s15_2 \
    -load_pins [list [get_pins [[$nand_pin getInst] getName]/[[$nand_pin getMTerm] getName]]] \
    -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
    -buffer_name hb_scan_delay -net_name hb_scan_delayed
  set delay NULL
  foreach iterm [[$nand_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set delay [$iterm getInst]
    }
  }
  [[output_iterm $delay] getNet] setSigType CLOCK
  set best ""
  foreach cell {clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2} {
    $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    lassign [port_spread $registers] spread mean earliest
    puts [format "hb_ck scan delay %s: mean %.3f ns, earliest %.3f ns, spread %.3f ns at ss" $cell $mean $earliest $spread]
    if {$best eq "" || $spread < [lindex $best 1]} {
      set best [list $cell $spread]
    }
  }
  $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $best 0]]
  puts "hb_ck scan delay [$delay getName]: [lindex $best 0]"
}

# hold in this mode
remove_fillers
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
puts "Mode $mode after the ECO (changed nets without parasitics):"
report_worst_slack -max
report_tns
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
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# changed nets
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
puts "Port ECO $mode: $added cells added, [dict size $changed_nets] nets to route"
set handle [open $::env(OUTPUT_DB).nets w]
puts $handle [join [dict keys $changed_nets] "\n"]
close $handle

global_connect
check_supplies
write_db $::env(OUTPUT_DB)
