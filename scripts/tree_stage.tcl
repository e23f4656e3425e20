# Core and hb_ck trees at the tree stage, before repair and routing, in one mode

proc fail {message} {
  puts "tree-stage: FAIL $message"
  exit 1
}

foreach name {TREE_STAGE_DB TREE_STAGE_MODE TREE_STAGE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(TREE_STAGE_DB)
set mode $::env(TREE_STAGE_MODE)
set sdc_file $::env(TREE_STAGE_SDC)
foreach file [list $database $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Run r14_release's core tree ended 0.31 ns later and 0.15 ns wider once routed, so these (ns) keep that room under 3.5 and 0.6 ns.
set latest_limit 3.2
set skew_limit 0.45

# roots
# The always-on branches hang below a stand-in gate that flow/cts.tcl adds. Every other
# clock gate on the core clock is an SRAM gate below the prefetch or write-combining branch.
set core_roots {
  always core_always_root_stand_in
  fifo   u_clocks.u_fifo_gate.u_icg
  pb     u_clocks.u_pb_gate.u_icg
  wcb    u_clocks.u_wcb_gate.u_icg
  sched  u_clocks.u_sched_gate.u_icg
}
set hb_roots {
  always hb_always_root_stand_in
  fe     u_clocks.u_hb_gate.u_icg
}

# corners
# Tree arrivals are read at ss. The ff view serves the DFI port slacks only. The SRAMs
# have only a typical view, which both corners read.
define_corners slow fast
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty -corner slow $liberty_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $liberty_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  foreach corner {slow fast} {
    read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
  }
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
estimate_parasitics -placement

# The tree is judged without the SDC's derates, as make clock-tree does.
unset_timing_derate
report_worst_slack -max
puts "tree-stage: $mode mode, ss_100C_1v60, $database, placement estimate, no derate"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_scene [sta::find_scene slow]

proc edge_transition {mark} {
  return [expr {$mark eq "v" ? "fall" : "rise"}]
}

# Latest path at a pin, at ss, of one of the clocks from the given edge at its source
# port, as {arrival path clock} with the arrival in ns after that edge.
proc latest_path {pin clocks mark} {
  set best ""
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \((?:clock prop|genclk)\)} [$path tag] match scene clock edge] &&
          $scene eq "slow" && $clock in $clocks && $edge eq $mark} {
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time [edge_transition $mark]]) * 1e9}]
        if {$best eq "" || $time > [lindex $best 0]} {
          set best [list $time $path $clock]
        }
      }
    }
    $paths finish
  }
  return $best
}

proc sink_mark {pin} {
  return [expr {[string match */CLK_N [get_full_name $pin]] ? "v" : "^"}]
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

# Sinks are counted as make clock-tree counts them: register and SRAM clock pins, without
# clock gates and tied port-1 clock pins.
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

proc is_gate {inst} {
  return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

# The nearest clock gate above a net, through cells of one input, or none.
proc gate_above {net} {
  global gate_of_net
  set name [$net getName]
  if {[info exists gate_of_net($name)]} {
    return $gate_of_net($name)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      set gate [$inst getName]
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] == 1} {
        set gate [gate_above [[lindex $inputs 0] getNet]]
      }
    }
  }
  set gate_of_net($name) $gate
  return $gate
}

proc pin_point {pin} {
  global dbu
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [format "(%.1f %.1f)" [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Nearest-rank percentile of a sorted list of {arrival pin}.
proc percentile {sorted percent} {
  set index [expr {max(0, int(ceil($percent / 100.0 * [llength $sorted])) - 1)}]
  return [lindex $sorted $index 0]
}

proc summary {sorted} {
  lassign [lindex $sorted 0] early_time early_pin
  lassign [lindex $sorted end] late_time late_pin
  return [format "%d sinks, earliest %.3f ns %s %s, 5%% %.3f, 95%% %.3f, latest %.3f ns %s %s" \
    [llength $sorted] $early_time [get_full_name $early_pin] [pin_point $early_pin] \
    [percentile $sorted 5] [percentile $sorted 95] $late_time [get_full_name $late_pin] [pin_point $late_pin]]
}

# Loads and capacitance at ss of the net on a driving pin or input port.
proc net_load {pin} {
  global block slow_scene
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set net [[$block findBTerm $name] getNet]
    set sta_net [get_nets [$net getName]]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set sta_net [get_nets -of_objects $pin]
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  set capacitance [$sta_net capacitance $slow_scene max]
  return [format "net %s, %d loads, %.1f fF" [$net getName] $loads [expr {$capacitance * 1e15}]]
}

# Stage delays from the source port to a sink. A generated clock's path starts at its
# source pin, so the master clock's path to that cell's input goes ahead of it.
proc report_stages {pin clock} {
  set mark [sink_mark $pin]
  lassign [latest_path $pin [list $clock] $mark] time path
  set pins {}
  foreach stage [lreverse [$path pins]] {
    lappend pins [list $stage $clock]
  }
  if {[[sta::find_clock $clock] is_generated]} {
    set others [lsearch -all -inline -not -exact [lmap other [all_clocks] {get_property $other name}] $clock]
    set source [lindex $pins 0 0]
    set best ""
    foreach input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
      set found [latest_path $input $others $mark]
      if {$found ne "" && ($best eq "" || [lindex $found 0] > [lindex $best 0])} {
        set best $found
      }
    }
    if {$best eq ""} {
      fail "no master clock path reaches [get_full_name $source]"
    }
    set ahead {}
    foreach stage [lreverse [[lindex $best 1] pins]] {
      lappend ahead [list $stage [lindex $best 2]]
    }
    set pins [concat $ahead $pins]
  }

  set driven 0.0
  set entered 0.0
  foreach entry $pins {
    lassign $entry stage stage_clock
    set found [latest_path $stage [list $stage_clock] $mark]
    if {$found eq ""} {
      fail "no arrival of $stage_clock at [get_full_name $stage]"
    }
    set time [lindex $found 0]
    set name [get_full_name $stage]
    if {[string first / $name] < 0} {
      puts [format "    port %-40s at %.3f, %s" $name $time [net_load $stage]]
      set driven $time
    } elseif {[get_property $stage direction] eq "input"} {
      set entered $time
      if {$stage eq [lindex $pins end 0]} {
        puts [format "    sink %-40s wire %.3f, at %.3f" $name [expr {$time - $driven}] $time]
      }
    } else {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $stage]]
      regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} master
      puts [format "    cell %-40s %-10s wire %.3f, cell %.3f, at %.3f, %s" [$inst getName] $master \
        [expr {$entered - $driven}] [expr {$time - $entered}] $time [net_load $stage]]
      set driven $time
    }
  }
}

# Arrivals of every sink of a clock, grouped by the gate above each, as a dict of sorted
# lists of {arrival pin}.
proc branch_arrivals {clock} {
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    fail "clock $clock reaches no sink"
  }
  set groups {}
  foreach pin $sinks {
    set found [latest_path $pin [list $clock] [sink_mark $pin]]
    if {$found eq ""} {
      fail "no arrival of $clock at [get_full_name $pin]"
    }
    set gate [gate_above [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate eq ""} {
      fail "sink [get_full_name $pin] of $clock is below no clock gate"
    }
    dict lappend groups $gate [list [lindex $found 0] $pin]
  }
  dict for {gate members} $groups {
    dict set groups $gate [lsort -real -index 0 $members]
  }
  return $groups
}

proc merged {groups} {
  set members {}
  dict for {gate group} $groups {
    lappend members {*}$group
  }
  return [lsort -real -index 0 $members]
}

# core clock
if {[get_clocks -quiet core] eq "" || [get_clocks -quiet hb_ck] eq ""} {
  fail "the $mode constraints define no core or no hb_ck clock"
}
set groups [branch_arrivals core]
set branches {}
foreach {label gate} $core_roots {
  if {[$block findInst $gate] eq "NULL"} {
    fail "root gate $gate of branch $label is missing"
  }
  lappend branches $label $gate
}
set sram_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_gate $inst] && $name ni [dict values $core_roots] && $name ni [dict values $hb_roots]} {
    lappend sram_gates $name
  }
}
if {[llength $sram_gates] == 0} {
  fail "no SRAM clock gate found"
}
foreach gate [lsort $sram_gates] {
  lappend branches [regsub {\.u_icg$} $gate {}] $gate
}
dict for {gate members} $groups {
  if {$gate ni [dict values $branches]} {
    fail "[llength $members] core sinks sit below gate $gate, which is no known branch root"
  }
  foreach member $members {
    set cell [get_cells -of_objects [lindex $member 1]]
    if {[[sta::sta_to_db_inst $cell] isBlock] && $gate ni $sram_gates} {
      fail "SRAM clock pin [get_full_name [lindex $member 1]] sits below $gate, not below an SRAM gate"
    }
  }
}
set branch_of {}
foreach {label gate} $branches {
  if {![dict exists $groups $gate]} {
    fail "branch $label ($gate) has no core sinks"
  }
  foreach member [dict get $groups $gate] {
    dict set branch_of [get_full_name [get_cells -of_objects [lindex $member 1]]] $label
  }
}

set core_sinks [merged $groups]
puts "tree-stage: $mode core [summary $core_sinks]"
foreach {label gate} $branches {
  puts "tree-stage: $mode core branch $label ($gate) [summary [dict get $groups $gate]]"
}

# stage delays
puts "Stages to the latest sink of each branch at ss, in ns after the edge at the port (the first wire includes the port's driving cell):"
foreach {label gate} $branches {
  set late_pin [lindex [dict get $groups $gate] end 1]
  puts "  branch $label, [get_full_name $late_pin]"
  report_stages $late_pin core
}

# hb_ck clock
set hb_groups [branch_arrivals hb_ck]
dict for {gate members} $hb_groups {
  if {$gate ni [dict values $hb_roots]} {
    fail "[llength $members] hb_ck sinks sit below gate $gate, which is no known branch root"
  }
}
puts "tree-stage: $mode hb_ck [summary [merged $hb_groups]]"
foreach {label gate} $hb_roots {
  if {![dict exists $hb_groups $gate]} {
    fail "hb_ck branch $label ($gate) has no sinks"
  }
  puts "tree-stage: $mode hb_ck branch $label ($gate) [summary [dict get $hb_groups $gate]]"
}

# DFI port registers
# The PHY clock and reset ports are left out. The reset is released through synchronizers.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set dfi_inputs {}
foreach port [get_ports -filter "direction == input" dfi_*] {
  if {[get_full_name $port] ni $clock_ports && [get_full_name $port] ne "dfi_rst_n"} {
    lappend dfi_inputs $port
  }
}
if {[llength $dfi_outputs] == 0 || [llength $dfi_inputs] == 0} {
  fail "no DFI output or no DFI input port found"
}

proc register_arrival {clock_pin} {
  set clocks [lmap clock [get_property $clock_pin clocks] {get_property $clock name}]
  set found [latest_path $clock_pin $clocks [sink_mark $clock_pin]]
  if {$found eq ""} {
    fail "DFI register clock pin [get_full_name $clock_pin] has no clock arrival"
  }
  return [list [lindex $found 0] [lindex $found 2]]
}

proc clock_pin_of {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

# A DFI port without a register must be an output tied to a constant or an input that
# drives nothing, such as the phase-1 command bits and the unused phase-1 read valid.
proc port_without_register {port direction} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {$direction eq "output" && [$iterm getIoType] eq "OUTPUT"} {
      set value [sta::pin_sim_logic_value [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {$value in {0 1}} {
        return "constant $value"
      }
    }
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  if {$direction eq "input" && $loads == 0} {
    return "no load"
  }
  return ""
}

puts "DFI port registers, clock arrival at ss in ns after the edge at the port:"
set register_times {output {} input {}}
set without {output 0 input 0}
foreach {direction ports} [list output $dfi_outputs input $dfi_inputs] {
  foreach port $ports {
    if {$direction eq "output"} {
      set ends [get_fanin -to $port -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $port -endpoints_only -flat]
    }
    set registers {}
    foreach end $ends {
      set clock_pin [clock_pin_of $end]
      if {$clock_pin ne "" && $clock_pin ni $registers} {
        lappend registers $clock_pin
      }
    }
    if {[llength $registers] == 0} {
      set reason [port_without_register $port $direction]
      if {$reason eq ""} {
        fail "no register found at DFI $direction [get_full_name $port]"
      }
      puts [format "  %-6s %-24s %s" $direction [get_full_name $port] $reason]
      dict incr without $direction
      continue
    }
    foreach clock_pin $registers {
      lassign [register_arrival $clock_pin] time clock
      set cell [get_full_name [get_cells -of_objects $clock_pin]]
      set branch [expr {[dict exists $branch_of $cell] ? [dict get $branch_of $cell] : "-"}]
      puts [format "  %-6s %-24s %-48s %-8s %.3f  branch %s" $direction [get_full_name $port] \
        [get_full_name $clock_pin] $clock $time $branch]
      dict set register_times $direction $cell [list $time $branch]
    }
  }
}
foreach direction {output input} {
  set registers [dict get $register_times $direction]
  if {[dict size $registers] == 0} {
    fail "no register found at any DFI $direction"
  }
  set times [lsort -real [lmap {cell entry} $registers {lindex $entry 0}]]
  set branches_seen [lsort -unique [lmap {cell entry} $registers {lindex $entry 1}]]
  puts [format "tree-stage: %s DFI %s registers %d (branch %s), clock arrival %.3f to %.3f ns, ports without a register %d" \
    $mode $direction [dict size $registers] [join $branches_seen ", "] [lindex $times 0] [lindex $times end] \
    [dict get $without $direction]]
}

# DFI port slacks
# These are placement-estimate figures before hold repair. Each search frees the path
# ends of the one before, so each end is read at once.
proc worst_end {corner args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -scenes $corner]
  if {[llength $ends] != 1} {
    fail "no timed path at the DFI ports ($args) at corner $corner"
  }
  set end [lindex $ends 0]
  return [format "%.3f ns (%s to %s)" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

foreach {corner corner_name} {slow ss fast ff} {
  set setup [worst_end $corner -to $dfi_outputs -path_delay max]
  set hold [worst_end $corner -from $dfi_inputs -path_delay min]
  puts "tree-stage: $mode DFI $corner_name placement estimate, worst output setup slack $setup, worst input hold slack $hold"
}

# verdict
set faults {}
lassign [lindex $core_sinks end] latest latest_pin
lassign [lindex $core_sinks 0] earliest
set skew [expr {$latest - $earliest}]
set latest_branch [dict get $branch_of [get_full_name [get_cells -of_objects $latest_pin]]]
if {$latest > $latest_limit} {
  lappend faults [format "%s core latest arrival %.3f ns (branch %s, %s) is over %.2f ns" \
    $mode $latest $latest_branch [get_full_name $latest_pin] $latest_limit]
}
if {$skew > $skew_limit} {
  lappend faults [format "%s core skew %.3f ns is over %.2f ns" $mode $skew $skew_limit]
}
if {[llength $faults]} {
  fail [join $faults "; "]
}
puts "tree-stage: PASS $mode"
