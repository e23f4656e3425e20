# Clock tree: mux and root gates at their sinks' centroid, trees below them, then repair

set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
source flow/checks.tcl
source flow/libraries.tcl
read_db $flow_dir/3_2_detail.odb
source flow/cell_setup.tcl
set constraints {constraints/fast.sdc flow/scan_free.sdc}
read_constraints $constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_insts {pattern} {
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

# Mean location of the instances that own the given clock pins, macros counted once each.
proc sink_centroid {clock} {
  set x 0.0
  set y 0.0
  set count 0
  set insts {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
  if {$clock eq "core"} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst isBlock]} {
        lappend insts $inst
      }
    }
  }
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "clock $clock reaches no sink"
  }
  puts [format "Clock %s: %d sinks, centroid %.1f %.1f um" $clock $count \
    [expr {$x / $count / [[ord::get_db_block] getDbUnitsPerMicron]}] \
    [expr {$y / $count / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

# Stacks the cells in a column of rows around the point. The detailed placer then
# moves them, and what they displace, to the nearest free sites.
proc place_column {insts point} {
  lassign $point x y
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
  set y [expr {$row_origin + (($y - $row_origin) / $row_height - [llength $insts] / 2) * $row_height}]
  foreach inst $insts {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr y $row_height
  }
}

set core_center [sink_centroid core]
set hb_center [sink_centroid hb_ck]

# port buffers
# Each clock port drives one clkbuf_16 at the die edge, which drives the trunk to its
# mux. The PHY clock trunks end on the net of the NAND and its enable flops.
set port_nets {}
set core [$block getCoreArea]
foreach port {dfi_fast dfi_slow hb_ck ring_ck} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu) / double($dbu)}]
  set buffer [sta::sta_to_db_inst [insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_trunk]]
  lappend port_nets [[$buffer findITerm X] getNet]
}

detailed_placement
check_placement -verbose

# clock nets
# A tree is built on each mux output and each clock gate output, down to the registers.
set clock_nets {}
set gates {}
set pending $port_nets
set visited {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net in $visited} {
    continue
  }
  lappend visited $net
  set tree 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match *__nand* $master] && [string match u_clocks.* [$inst getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      set tree 1
      if {[string match *__sdlclkp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  if {$tree && $net ni $port_nets} {
    lappend clock_nets [$net getName]
  }
}
puts "Clock nets: [join $clock_nets {, }]"

# held gates
# The tree builder puts clock gates on trees of their own, apart from the registers,
# and clocks them early. They are taken off their nets for the build. The root gates then
# go back on the mux outputs, and each SRAM gate joins the register tree one level above
# the leaf that clocks the nearest register, which makes up for the gate's own delay.
set held {}
foreach gate $gates {
  set iterm [$gate findITerm CLK]
  lappend held $iterm [$iterm getNet]
  $iterm disconnect
}

# tree
# Non-default rules stay off the tree's nets, since repair after the tree stops on them
# (ODB-0445) and global routing can fail on them during repair (GRT-0183).
clock_tree_synthesis -clk_nets $clock_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_tree_buffer {inst} {
  return [expr {$inst ne "" && [string match *__clk*buf* [[$inst getMaster] getName]]}]
}

# The net at the top of a chain of tree buffers.
proc tree_root {net} {
  while {[is_tree_buffer [driver $net]]} {
    set net [[[driver $net] findITerm A] getNet]
  }
  return $net
}

proc nearest_register {point root} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [$inst isBlock] ||
        [string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {($best eq "" || $distance < $best_distance) && [tree_root [$clock_pin getNet]] eq $root} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

foreach {iterm net} $held {
  set inst [$iterm getInst]
  if {![string match u_clocks.* [$inst getName]]} {
    set register [nearest_register [$inst getLocation] $net]
    set net [[$register findITerm CLK] getNet]
    if {[is_tree_buffer [driver $net]]} {
      set net [[[driver $net] findITerm A] getNet]
    }
  }
  $iterm connect $net
  puts "Clock gate [$inst getName] on [$net getName]"
}

# The first tree buffer below each given cell, if any.
proc root_buffers {insts} {
  set found {}
  foreach inst $insts {
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [is_tree_buffer [$iterm getInst]]} {
          lappend found [$iterm getInst]
        }
      }
    }
  }
  return $found
}

# core clock roots
# The tree builder moves each tree's driver to its root, so the mux, the root gates and
# the first buffer below each are placed at the core sinks' centroid after the build.
# The enable and reset synchronizer flops of each PHY clock stand in the rows beside
# their NAND.
lassign $core_center center_x center_y
set column_width [expr {int(12.0 * $dbu)}]
set mux_cells [concat [find_insts u_clocks.u_core_mux.u_nand_out.u_nand] [find_insts u_clocks.u_core_mux.u_nand_scan.u_nand]]
set root_gates {}
foreach branch {fifo pb wcb sched} {
  lappend root_gates {*}[find_insts u_clocks.u_${branch}_gate.u_icg]
}
place_column [concat $mux_cells $root_gates] $core_center
place_column [root_buffers [concat $mux_cells $root_gates]] [list [expr {$center_x + 2 * $column_width}] $center_y]
place_column [concat [find_insts u_clocks.u_core_mux.u_nand_fast.u_nand] [find_insts u_clocks.u_core_mux.u_fast_reset.*] \
  [find_insts u_clocks.u_core_mux.*_fast_*]] [list [expr {$center_x + $column_width}] $center_y]
place_column [concat [find_insts u_clocks.u_core_mux.u_nand_slow.u_nand] [find_insts u_clocks.u_core_mux.u_slow_reset.*] \
  [find_insts u_clocks.u_core_mux.*_slow_*]] [list [expr {$center_x - $column_width}] $center_y]

# hb_ck roots
# The test mux and the front end's gate go to the centroid of the hb_ck sinks.
set hb_cells [concat [find_insts u_clocks.u_hb_mux.*] [find_insts u_clocks.u_hb_gate.u_icg]]
place_column $hb_cells $hb_center
place_column [root_buffers $hb_cells] [list [expr {[lindex $hb_center 0] + $column_width}] [lindex $hb_center 1]]

# The builder can leave a buffer outside the core or over an SRAM, next to a port-1
# clock pin, out of the detailed placer's reach. Such a buffer goes into the core and
# then to the SRAM's edge on the channel side.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
foreach inst [$block getInsts] {
  if {![is_tree_buffer $inst]} {
    continue
  }
  set width [[$inst getBBox] getDX]
  set height [[$inst getBBox] getDY]
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x + $width > [$box xMin] && $x < [$box xMax] && $y + $height > [$box yMin] && $y < [$box yMax]} {
      if {[$box yMin] > $core_middle} {
        set y [expr {[$box yMin] - $height}]
      } else {
        set y [$box yMax]
      }
    }
  }
  $inst setLocation $x $y
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# branch balance
# Registers on the always-on branches miss the root gate and part of the tree depth, the
# gated branches differ in depth, and an SRAM adds its own gate and wires. The early roots
# get clock delay cells, and each SRAM gate moves up the register tree, until every mean
# arrival at the slow corner is within 0.2 ns of the latest gated branch's.
proc clock_driver {iterm} {
  return [driver [tree_root [$iterm getNet]]]
}

proc mean_arrivals {} {
  set sums {}
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      lappend pins {*}[get_pins [$inst getName]/clk0] {*}[get_pins [$inst getName]/clk1]
    }
  }
  foreach pin $pins {
    set root [clock_driver [sta::sta_to_db_pin $pin]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$root eq "" || $path eq "NULL"} {
      continue
    }
    dict lappend sums [$root getName] [$path arrival]
  }
  set means {}
  dict for {root arrivals} $sums {
    dict set means $root [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] * 1e9}]
  }
  return $means
}

proc mean_of {means names} {
  set values {}
  foreach name $names {
    lappend values [dict get $means $name]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A root with early registers gets a delay cell in front of its first tree buffer: the
# longer cell while the gap is wide, the shorter one after that.
proc delay_root {driver early} {
  set root [lindex [root_buffers $driver] 0]
  set cell [expr {$early > 0.6 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkdlybuf4s15_2"}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -load_pins [get_pins [$root getName]/A] -buffer_cell $cell \
    -location [lmap value [$root getLocation] {expr {$value / double($dbu)}}] \
    -buffer_name [$driver getName]_delay -net_name [$driver getName]_delay
}

set core_gates {u_clocks.u_fifo_gate.u_icg u_clocks.u_pb_gate.u_icg u_clocks.u_wcb_gate.u_icg u_clocks.u_sched_gate.u_icg}
set sram_gates {}
foreach {iterm net} $held {
  if {![string match u_clocks.* [[$iterm getInst] getName]]} {
    lappend sram_gates [$iterm getInst]
  }
}
set sram_gates [lsort -unique $sram_gates]
set margin 0.2
for {set round 0} {$round < 8} {incr round} {
  # The arrivals are read from the timing graph, which the slack report brings up to date.
  estimate_parasitics -placement
  report_worst_slack -max
  set means [mean_arrivals]
  set core_target 0.0
  foreach gate $core_gates {
    set core_target [expr {max($core_target, [dict get $means $gate])}]
  }
  set roots [list u_clocks.u_core_mux.u_nand_out.u_nand $core_target]
  foreach gate $core_gates {
    lappend roots $gate $core_target
  }
  lappend roots u_clocks.u_hb_mux.u_nand_out.u_nand [dict get $means u_clocks.u_hb_gate.u_icg]
  set moved 0
  foreach {name target} $roots {
    set early [expr {$target - [dict get $means $name]}]
    puts [format "Balance round %d: %s %.3f ns early" $round $name $early]
    if {$early > $margin} {
      delay_root [$block findInst $name] $early
      incr moved
    }
  }
  foreach gate $sram_gates {
    set late [expr {[dict get $means [$gate getName]] - $core_target}]
    puts [format "Balance round %d: %s %.3f ns late" $round [$gate getName] $late]
    set clock_pin [$gate findITerm CLK]
    set above [driver [$clock_pin getNet]]
    if {$late > $margin && [is_tree_buffer $above]} {
      set net [[$above findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}
detailed_placement
check_placement -verbose
report_clock_skew
write_db $flow_dir/4_1_tree.odb

# constraints with the tree built
# Port delays that follow the mean clock arrival change once the tree exists, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair at both corners
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 8
repair_timing -hold -hold_margin 0.12 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
check_constrained
check_supplies
write_db $flow_dir/4_2_fast.odb
