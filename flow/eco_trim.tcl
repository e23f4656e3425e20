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

# Output ports behind repeater chains
# In run r11_closure the four failing DFI outputs (dfi_wrdata_p0[30] worst, -0.496 ns at
# ss) came from registers beside their ports whose Q also feeds the core. Repair had put
# the port's output buffer at the end of a chain of three buf_16 wire repeaters that ran
# about 700 um into the core and back, 2.1 ns after the register's clock pin. Each output
# buffer whose input is reached only through non-inverting buffers is moved onto the net
# ahead of the first of them, so that the register drives it directly, when that cell
# stands within 100 um of it and a repeater of the chain more than 100 um away; a
# repeater left without loads is removed. Clock nets are left alone.
set repeater_pattern {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$}
set extra_nets {}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc inst_distance {a b} {
  set a [$a getBBox]
  set b [$b getBBox]
  return [expr {(abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) +
                 abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])) / 2.0 /
                [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set moved_outputs 0
set removed_repeaters 0
set isolations {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "NULL" || ![regexp $repeater_pattern [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set output_buffer [$driver getInst]
  set input [$output_buffer findITerm A]
  set first [$input getNet]
  set net $first
  set chain {}
  set clock 0
  while 1 {
    if {[$net getSigType] eq "CLOCK"} {
      set clock 1
    }
    set ahead [net_driver $net]
    if {$ahead eq "NULL" || [[$ahead getInst] isBlock] ||
        ![regexp $repeater_pattern [[[$ahead getInst] getMaster] getName]]} {
      break
    }
    lappend chain [$ahead getInst]
    set net [[[$ahead getInst] findITerm A] getNet]
  }
  if {$clock || [llength $chain] == 0 || $ahead eq "NULL"} {
    continue
  }
  # A chain from a driver far from the port is a wire's repeaters (scan_out), and stays;
  # so does a chain whose repeaters all stand near the output buffer, which shields the
  # port from the driver's other loads (run r12_closure: with its one near repeater
  # removed, u_dfi.wrdata_q[21] drove loads 600 um away and the output buffer at 1.07 ns
  # of slew).
  set distance [inst_distance [$ahead getInst] $output_buffer]
  set detour 0
  foreach repeater $chain {
    set detour [expr {max($detour, [inst_distance $repeater $output_buffer])}]
  }
  if {$distance > 100 || $detour <= 100} {
    continue
  }
  $input disconnect
  $input connect $net
  dict set extra_nets [$first getName] 1
  dict set extra_nets [$net getName] 1
  incr moved_outputs
  puts [format "Output %s: %s moved ahead of %d repeaters onto %s (%s), %.0f um from it" \
    [$bterm getName] [$output_buffer getName] [llength $chain] [$net getName] \
    [[$ahead getInst] getName] $distance]
  # repeaters left without loads, from the output buffer's old net back
  foreach repeater $chain {
    set out [[$repeater findITerm X] getNet]
    if {[net_loads $out] > 0} {
      break
    }
    set in [[$repeater findITerm A] getNet]
    dict unset extra_nets [$out getName]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $out
    dict set extra_nets [$in getName] 1
    incr removed_repeaters
  }
  # The register's other loads more than 100 um away get a buffer of their own beside it
  # (inserted below, with the other new cells), so that the port's buffer does not share
  # the long net: in run r12_closure u_dfi.wrdata_q[27] and [21] drove nets to cells
  # 300 to 600 um away and their output buffers at 1.03 to 1.08 ns of slew.
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $output_buffer &&
        [inst_distance [$iterm getInst] [$ahead getInst]] > 100} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $far] > 0} {
    lappend isolations [list [$net getName] [[$ahead getInst] getName] $far]
  }
}
puts "Output buffers moved ahead of repeater chains: $moved_outputs, repeaters removed: $removed_repeaters"

# setup by sizing
# After the trim the worst fast-mode paths at ss hold no delay cells (run r11_closure:
# u_wdat_fifo.rptr_gray to r_data and u_pb.u_stream.last_word to stream_index, -0.22 ns
# at sign-off). Each combinational cell of drive 4 or less on the worst path of an
# endpoint short of trim_setup_margin at ss takes the next larger size of its family when
# that gains the endpoint at least 5 ps and leaves hold through the cell at tt and ff at
# trim_hold_margin or more. No cell or net is added, since a new net has no parasitics in
# this session. (repair_timing's sizing stops in the global router's callback with a
# segmentation fault in this session.) A resized cell keeps its place unless it then
# overlaps, and is legalized with the new cells below.
# With a margin of 0.2 ns (run r12_closure, r12c) the stage made 44 size steps on paths
# into u_dfi.fill_wdata, against 23 with 0.1 ns, and after the route u_dfi.fill_wdata[62]
# was 0.99 ns short of setup in the flow's view (not traced further).
set trim_setup_margin 0.1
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
                -endpoint_path_count 1 -slack_max $trim_setup_margin -sort_by_slack] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
puts "Fast-mode endpoints at ss under [format %.2f $trim_setup_margin] ns of setup: [llength $ends]"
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
  foreach inst $cells {
    if {$slack eq "INF" || $slack >= $trim_setup_margin} {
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
    if {$gained eq "INF" || $gained < $slack + 0.005 || ($hold ne "INF" && $hold < $trim_hold_margin)} {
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
report_worst_slack -max
report_tns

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
# SRAM output margin
# The nets that this stage adds or routes anew read here on the ECO's parasitics, not on
# their own: in run r11_closure's sign-off one SRAM output's net ended at 28.66 fF against
# the macro's 27.56 fF, which read under the limit here. So an SRAM output's net is taken
# when it carries more than 90% of the macro's limit. Slew is taken at the SDC's 1.0 ns
# limit, and the sizing stage (flow/eco_size.tcl) brings every net under 0.97 ns on the
# trimmed route. A tighter set_max_transition here would reach fast mode only, because
# after read_corner_constraints set_mode no longer changes the mode that commands act on.
# In run r15_release a 0.9 ns limit set here took no net that 1.0 ns at ss did not.
set sram_cap_limit INF
foreach sram $srams {
  set handle [open $kit_copy/${sram}_TT_1p8V_25C.lib]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line match value]} {
      set sram_cap_limit [expr {min($sram_cap_limit, $value * 1e-12)}]
    }
  }
  close $handle
}
if {$sram_cap_limit eq "INF"} {
  error "no output capacitance limit in the SRAM views"
}
set sram_cap_limit [expr {0.9 * $sram_cap_limit}]
puts [format "Trim limit on SRAM output nets: %.2f fF" [expr {$sram_cap_limit * 1e15}]]
# Nets over a limit; each maps to the database net, and ::flagged_pins holds every pin
# over a limit.
proc violating_nets {} {
  set names {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    foreach line [split [sta::redirect_string_end] "\n"] {
      if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name]} {
        dict set names $name 1
      }
    }
  }
  set scene [sta::find_scene slow]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set net [get_nets -of_objects $pin]
      if {[$net capacitance $scene max] > $::sram_cap_limit} {
        dict set names [get_full_name $pin] 1
      }
    }
  }
  set nets {}
  set ::flagged_pins {}
  foreach name [dict keys $names] {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
      dict set ::flagged_pins [sta::sta_to_db_pin $pin] 1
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
  return $nets
}
# The worst setup slack at ss of the paths through a pin.
proc setup_through {pin} {
  set path [lindex [find_timing_paths -path_delay max -through $pin -corner slow -group_path_count 1 \
                      -sort_by_slack] 0]
  if {$path eq ""} {
    return INF
  }
  return [get_property $path slack]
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
set index 0
foreach isolation $isolations {
  lassign $isolation net driver far
  set box [[$block findInst $driver] getBBox]
  incr index
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [lmap name $far {get_pins $name}] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name trim_isolate_$index -net_name trim_isolate_net_$index
  puts "Isolation buffer trim_isolate_$index on $net: [llength $far] loads over 100 um away"
}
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
    # A port's buffer drives the split buffers of the whole net: in run r12_closure a buf_8
    # at scan_mode drove ten of them across 600 um at 1.05 ns of slew.
    set cell sky130_fd_sc_hd__buf_16
  } elseif {[[$driver getInst] isBlock]} {
    set box [$driver getBBox]
    set at [list [$box xCenter] [$box yCenter]]
    set cell sky130_fd_sc_hd__buf_4
  } elseif {[dict exists $::flagged_pins $driver]} {
    # A standard cell whose own output breaks the limit is too weak for its net (run
    # r11_closure: an inv_1 on u_clocks.u_hb_mux.functional, 1.10 ns); a buf_8 beside it
    # takes the loads, unless its paths have under 0.2 ns of setup at ss or of hold at tt
    # and ff to spare, since the buffer makes them faster at ff (run r12_closure: a buf_8
    # after u_rret_fifo.storage[3][43] left a scan link -0.004 ns short of hold at ff).
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set slack [setup_through [get_pins $driver_name]]
    set hold [hold_through [get_pins $driver_name]]
    if {$slack ne "INF" && $slack < 0.2} {
      puts [format "Weak driver %s on %s left: setup slack %.3f ns" $driver_name $name $slack]
    } elseif {$hold ne "INF" && $hold < 0.2} {
      puts [format "Weak driver %s on %s left: hold slack %.3f ns" $driver_name $name $hold]
    } else {
      set box [$driver getBBox]
      set at [list [$box xCenter] [$box yCenter]]
      set cell sky130_fd_sc_hd__buf_8
    }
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
  if {[dict exists $before [$inst getName]] && ![dict exists $resized [$inst getName]] &&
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

# A diode that antenna repair put beside a tie cell breaks the tie's padding, which the
# placement checks of the later ECO sessions hold. The diode is removed and its net routed
# again below, with the antenna rounds of that route.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ties {}
set diodes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sky130_fd_sc_hd__conb_1"} {
    lappend ties $inst
  } elseif {[string match sky130_fd_sc_hd__diode_* $master]} {
    lappend diodes $inst
  }
}
set removed_diodes 0
set freed_names {}
foreach diode $diodes {
  set box [$diode getBBox]
  foreach tie $ties {
    set tie_box [$tie getBBox]
    if {[$box yMin] == [$tie_box yMin] && [$box xMax] > [$tie_box xMin] - $site_width &&
        [$box xMin] < [$tie_box xMax] + $site_width} {
      foreach iterm [$diode getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set extra_nets [$net getName] 1
        }
      }
      puts "Diode [$diode getName] beside tie [$tie getName] removed"
      lappend freed_names [$diode getName]
      odb::dbInst_destroy $diode
      incr removed_diodes
      break
    }
  }
}
puts "Diodes beside tie cells removed: $removed_diodes"

# Antenna repair names a new diode after the count of diodes, so the diodes with the
# highest numbers take the freed names, and that name is free again.
foreach name $freed_names {
  set highest ""
  set highest_index -1
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] match index] && $index > $highest_index} {
      set highest $inst
      set highest_index $index
    }
  }
  if {$highest ne "" && [regexp {^ANTENNA_([0-9]+)$} $name match freed_index] && $highest_index > $freed_index} {
    puts "Diode [$highest getName] renamed $name"
    $highest rename $name
  }
}

check_placement -verbose

# Every net of a trimmed cell loses its wires, since the weaker cell's pins lie elsewhere.
set changed_nets {}
set changed_cells $new_cells
dict for {name masters} $swaps {
  lappend changed_cells [$block findInst $name]
}
dict for {name inst} $resized {
  lappend changed_cells $inst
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
# nets that lost or gained a load when an output buffer moved
foreach name [dict keys $extra_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set changed_nets $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Trim: [dict size $changed_nets] nets to route"
set handle [open $::env(OUTPUT_DB).nets w]
puts $handle [join [dict keys $changed_nets] "\n"]
close $handle
write_db $::env(OUTPUT_DB)
