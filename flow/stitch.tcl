# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {int($scan_stripe * $dbu)}]

proc scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

# A synchronizer's first stage (named meta) is followed in its chain by its own second
# stage, so that its output still feeds exactly one flop.
proc chain_unit {inst} {
  if {![string match *.meta* [$inst getName]]} {
    return [list $inst]
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![scan_flop [lindex $loads 0]]} {
    error "synchronizer stage [$inst getName] does not feed exactly one scan flop"
  }
  return [list $inst [lindex $loads 0]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A net with no load and no port is destroyed, and so is each cell that then drives
# nothing, back through its inputs.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach cell $drivers {
    set inputs {}
    set used 0
    foreach iterm [$cell getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$input getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set used 1
      } else {
        lappend inputs $input
      }
    }
    if {!$used} {
      puts "Removed [$cell getName], which drove only a dead net"
      odb::dbInst_destroy $cell
      foreach input $inputs {
        remove_dead_net $input
      }
    }
  }
}

set port_index 0
foreach {domain setting} $scan_chains {
  set clock [dict get $setting clock]
  set count [dict get $setting count]

  # units in snake order
  # Flops are taken in horizontal stripes, west to east and back, so that each chain
  # runs through neighbours.
  set attached {}
  set units {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![scan_flop $inst]} {
      continue
    }
    if {[$inst findITerm CLK_N] ne "NULL"} {
      error "[$inst getName] shifts on the falling edge"
    }
    set unit [chain_unit $inst]
    foreach member [lrange $unit 1 end] {
      lappend attached [$member getName]
    }
    set location [[lindex $unit 0] getLocation]
    set row [expr {[lindex $location 1] / $stripe}]
    set x [lindex $location 0]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend units [list $row $x $unit]
  }
  set flops {}
  foreach unit [lsort -integer -index 1 [lsort -integer -index 0 $units]] {
    set head [lindex $unit 2 0]
    if {[$head getName] in $attached} {
      continue
    }
    lappend flops {*}[lindex $unit 2]
  }

  # chains of equal length
  set length [expr {([llength $flops] + $count - 1) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {[llength $members] == 0} {
      error "scan chain $port_index of $domain has no flops"
    }
    set previous [port_net "scan_in\[$port_index\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm Q] connect $previous
      }
    }

    # The RTL ties scan_out low, so the port leaves its tie buffer's net for the last Q.
    # That net keeps the port's name, and a netlist written later would join the two
    # again, so the net goes with the cells that only it used.
    set scan_out [$block findBTerm "scan_out\[$port_index\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL"} {
      remove_dead_net $tie_net
    }
    puts "Scan chain $port_index ($domain): [llength $members] flops"
    incr port_index
  }
}
