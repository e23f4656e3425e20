# Placement: timing-driven global placement with scan stitching, then repair and
# detailed placement. PLACE_STEP selects global or detail, and CI stops after global.

set flow_dir $::env(FLOW_DIR)
set step $::env(PLACE_STEP)
source flow/settings.tcl
source flow/checks.tcl
if {$corner_modes} {
  source flow/corner_modes.tcl
} else {
  source flow/libraries.tcl
}

# Every repair of a net with thousands of loads (scan enable, resets) reduces its whole
# Steiner tree again, which stalls timing-driven placement. Such a net is split first
# into a tree of buffers over square tiles of the initial placement, which repair then
# sizes.
proc split_net {net tile} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set level 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  while {[llength $loads] > 32} {
    set groups {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
    }
    set loads {}
    dict for {key members} $groups {
      set name "[$net getName]_tree${level}_[join $key _]"
      set inst [odb::dbInst_create $block $buffer $name]
      set branch [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] member_x member_y
        incr x $member_x
        incr y $member_y
        $iterm connect $branch
      }
      $inst setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $inst setPlacementStatus PLACED
      [$inst findITerm X] connect $branch
      [$inst findITerm A] connect $net
      lappend loads [$inst findITerm A]
    }
    set tile [expr {$tile * 4}]
    incr level
  }
}

# The register that drives an output port through buffers and inverters only, or "".
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc pull_port_registers {inset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set register [port_register $bterm]
    if {$register eq ""} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$register getBBox] getDX]
    set x [expr {min(max($x, [$core xMin] + int($inset * $dbu)), [$core xMax] - int($inset * $dbu) - $width)}]
    set y [expr {min(max($y, [$core yMin] + int($inset * $dbu)), [$core yMax] - int($inset * $dbu))}]
    $register setLocation $x $y
    incr moved
  }
  puts "Port registers moved to their edges: $moved"
  if {$moved == 0} {
    error "no output port is driven by a register through buffers"
  }
}

if {$step eq "global"} {
  read_db $flow_dir/2_3_pdn.odb
} else {
  read_db $flow_dir/3_1_global.odb
}
if {$corner_modes} {
  read_corner_constraints {constraints/fast.sdc flow/scan_free.sdc}
  source flow/cell_setup.tcl
} else {
  source flow/cell_setup.tcl
  read_constraints {constraints/fast.sdc flow/scan_free.sdc}
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# A tie cell that abuts some cells breaks npc.2, so it keeps one site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc is_logic {inst} {
  return [expr {![$inst isBlock] && [[$inst getMaster] getType] eq "CORE" &&
                [$inst findITerm CLK] eq "NULL" && [$inst findITerm GATE] eq "NULL"}]
}

proc matching_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {$found eq ""} {
    error "no instance matches $pattern"
  }
  return $found
}

# Logic on the paths from the storage registers to the D pins of the head registers: the
# read multiplexers of a FIFO.
proc read_cone {storage_pattern head_pattern} {
  set forward [dict create]
  set nets {}
  foreach inst [matching_insts $storage_pattern] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_logic $inst] && ![dict exists $forward [$inst getName]]} {
        dict set forward [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  set cone {}
  set visited [dict create]
  set nets {}
  foreach inst [matching_insts $head_pattern] {
    set pin [$inst findITerm D]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [is_logic $inst] && ![dict exists $visited [$inst getName]]} {
        dict set visited [$inst getName] 1
        if {[dict exists $forward [$inst getName]]} {
          lappend cone [$inst getName]
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return $cone
}

# Members of the west region: the cells that the patterns name and the read cones, then
# every cell whose loads, or whose drivers, are all members or HyperBus ports.
proc west_members {patterns cones} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members [$inst getName] 1
        break
      }
    }
  }
  if {[dict size $members] == 0} {
    error "no instance matches the west region's patterns"
  }
  foreach {storage head} $cones {
    set cone [read_cone $storage $head]
    if {$cone eq ""} {
      error "no read logic between $storage and $head"
    }
    puts "Read cone of $head: [llength $cone] cells"
    foreach name $cone {
      dict set members $name 1
    }
  }
  for {set round 0} {$round < 12} {incr round} {
    set added 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {[dict exists $members $name] || [$inst isBlock] || [$master getType] ne "CORE" ||
          [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
        continue
      }
      set loads_inside 1
      set loads 0
      set drivers_inside 1
      set drivers 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
              incr loads
              if {![dict exists $members [[$other getInst] getName]]} {
                set loads_inside 0
              }
            }
          }
          foreach bterm [$net getBTerms] {
            incr loads
            if {![string match hb_* [$bterm getName]]} {
              set loads_inside 0
            }
          }
        } elseif {[$iterm isInputSignal]} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              incr drivers
              if {![dict exists $members [[$other getInst] getName]]} {
                set drivers_inside 0
              }
            }
          }
          foreach bterm [$net getBTerms] {
            incr drivers
            if {![string match hb_* [$bterm getName]]} {
              set drivers_inside 0
            }
          }
        }
      }
      if {($loads > 0 && $loads_inside) || ($drivers > 0 && $drivers_inside)} {
        dict set members $name 1
        incr added
      }
    }
    if {$added == 0} {
      break
    }
  }
  return [dict keys $members]
}

if {$step eq "global"} {
  # tie cells
  # Every constant pin gets a tie cell of its own next to it, the SRAMs' port-1 pins too.
  repair_tie_fanout -separation 2.0 sky130_fd_sc_hd__conb_1/LO
  repair_tie_fanout -separation 2.0 sky130_fd_sc_hd__conb_1/HI

  # west region
  # The front end, the hb_ck sides of the crossing FIFOs and the read-return words are kept
  # at the west end of the channel, between the HyperBus pins and the macro rows, so that
  # the hb_ck tree stays short and the read-return words sit next to their reader. The
  # region holds only during global placement.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set members [west_members $west_region_cells $west_region_cones]
  set member_area 0.0
  foreach name $members {
    set master [[$block findInst $name] getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set channel_bottom [$core yMin]
  set channel_top [$core yMax]
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      if {[$box yMin] == [$core yMin]} {
        set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
      } else {
        set channel_top [expr {min($channel_top, [$box yMin])}]
      }
    }
  }
  set margin [expr {int(20.0 * $dbu)}]
  set region_bottom [expr {$channel_bottom + $margin}]
  set region_top [expr {$channel_top - $margin}]
  set region_width [expr {int($member_area / $west_region_density / (($region_top - $region_bottom) / double($dbu)) * $dbu)}]
  set region_left [expr {[$core xMin] + $margin}]
  if {$core_register_region} {
    set region_left [$core xMin]
    set region_bottom $channel_bottom
    set region_top $channel_top
  }
  set region [odb::dbRegion_create $block west_region]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $region_left $region_bottom [expr {$region_left + $region_width}] $region_top
  set group [odb::dbGroup_create $region west_group]
  # core register region
  # The core registers leave the west region, which then spans the channel's full height
  # from the core's west edge,
  # and the ring_ck registers take the south-west pocket as a region of their own. The
  # placer keeps every other cell out of a region, so no core register stands west of the
  # west region's east edge. A blockage next to a region breaks the region's density in
  # the placer, so none is used.
  set pocket_group ""
  if {$core_register_region} {
    set core_registers {}
    foreach cell [all_registers -clock core -cells] {
      dict set core_registers [[sta::sta_to_db_inst $cell] getName] 1
    }
    set kept {}
    foreach name $members {
      if {![dict exists $core_registers $name]} {
        lappend kept $name
      }
    }
    puts "West region: [expr {[llength $members] - [llength $kept]}] core registers left out"
    if {[llength $kept] == [llength $members]} {
      error "no core register in the west region"
    }
    set members $kept

    set pocket_right [$core xMax]
    foreach inst [$block getInsts] {
      if {[$inst isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
        set pocket_right [expr {min($pocket_right, [[$inst getBBox] xMin] - int($macro_halo * $dbu))}]
      }
    }
    set pocket_region [odb::dbRegion_create $block pocket_region]
    $pocket_region setRegionType EXCLUSIVE
    odb::dbBox_create $pocket_region [$core xMin] [$core yMin] $pocket_right $channel_bottom
    set pocket_group [odb::dbGroup_create $pocket_region pocket_group]
    foreach cell [all_registers -clock ring_ck -cells] {
      $pocket_group addInst [sta::sta_to_db_inst $cell]
    }
    puts [format "South-west pocket: %d ring_ck registers, x up to %.1f um" [llength [$pocket_group getInsts]] \
      [expr {$pocket_right / double($dbu)}]]

    # east strips
    # The strips between the east macros and the core's east edge, north and south of the
    # channel, are tiled with fixed decap cells during global placement, since a blockage
    # would break the regions. Run r16_tree's first placement put prefetch tag registers
    # in the south strip, 1.85 mm from the mux.
    set strip_left [$core xMin]
    foreach inst [$block getInsts] {
      if {[$inst isBlock]} {
        set strip_left [expr {max($strip_left, [[$inst getBBox] xMax] + int($macro_halo * $dbu))}]
      }
    }
    set tile [[ord::get_db] findMaster sky130_fd_sc_hd__decap_12]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set left [expr {[$core xMin] + ($strip_left - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
    set closing {}
    foreach {bottom top} [list [$core yMin] $channel_bottom $channel_top [$core yMax]] {
      for {set y [expr {[$core yMin] + ($bottom - [$core yMin]) / $row_height * $row_height}]} \
          {$y + $row_height <= $top} {incr y $row_height} {
        for {set x $left} {$x + [$tile getWidth] <= [$core xMax]} {incr x [$tile getWidth]} {
          set cell [odb::dbInst_create $block $tile closed_strip_[llength $closing]]
          $cell setLocation $x $y
          $cell setPlacementStatus FIRM
          lappend closing $cell
        }
      }
    }
    puts "East strips: [llength $closing] fixed tiles east of x = [expr {$left / double($dbu)}] um"
  }
  foreach name $members {
    $group addInst [$block findInst $name]
  }
  puts [format "West region: %d cells, %.0f um2, %.1f by %.1f um" [llength $members] $member_area \
    [expr {$region_width / double($dbu)}] [expr {($region_top - $region_bottom) / double($dbu)}]]

  # layer adjustments
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # initial placement
  global_placement -skip_nesterov_place -density $place_density

  # wide nets
  set tile [expr {int($wide_net_tile * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach net [[ord::get_db_block] getNets] {
    set loads [llength [$net getITerms]]
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK CLK_N clk0 clk1}} {
        set clock 1
        break
      }
    }
    if {![$net isSpecial] && !$clock && $loads > $wide_net_loads} {
      puts "Splitting [$net getName] with $loads pins"
      split_net $net $tile
    }
  }

  # timing- and routability-driven placement
  global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density \
    -routability_max_density $routability_max_density
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  if {$pocket_group ne ""} {
    foreach inst [$pocket_group getInsts] {
      $pocket_group removeInst $inst
    }
    odb::dbGroup_destroy $pocket_group
    odb::dbRegion_destroy $pocket_region
    foreach cell $closing {
      odb::dbInst_destroy $cell
    }
  }

  # port registers
  # Output budgets count from the clock pin, so the tree's insertion delay is spent
  # inside them (Pollucite-HBB architecture, port budgets). Placement times ideal clocks
  # and leaves some output registers hundreds of microns inland, so each register that
  # drives an output port, through buffers only, moves to the port's edge of the core.
  pull_port_registers $port_register_inset

  # scan chains
  source flow/stitch.tcl
  check_constrained
  check_macros
  write_db $flow_dir/3_1_global.odb
} else {
  # port buffers and electrical repair
  estimate_parasitics -placement
  buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
  repair_design
  global_connect

  # DFI port column
  # Every DFI output register stands at its port on the east edge, beside the port
  # buffers of the DFI inputs and outputs, and the ECO adds the inputs' hold delay cells
  # there. In runs r09_closure and r10_closure that column (x = 2,770 to 2,790 um) was
  # filled to the row, and every marker that the ECO's routing left lay in it. Each
  # cell on a DFI port's net and each DFI output register keeps dfi_port_padding sites
  # free on either side in detailed placement.
  set dfi_port_padding 3
  set padded 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match dfi_* [$bterm getName]]} {
      continue
    }
    set cells {}
    foreach iterm [[$bterm getNet] getITerms] {
      lappend cells [$iterm getInst]
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      set register [port_register $bterm]
      if {$register ne ""} {
        lappend cells $register
      }
    }
    foreach inst $cells {
      dpl::set_padding_inst $inst $dfi_port_padding $dfi_port_padding
      incr padded
    }
  }
  puts "DFI port cells padded: $padded"
  if {$padded == 0} {
    error "no cell on a DFI port's net"
  }

  # detailed placement
  detailed_placement
  check_placement -verbose
  check_constrained
  check_macros
  check_supplies
  write_db $flow_dir/3_2_detail.odb
}
