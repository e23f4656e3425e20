# Clock tree: mux and root gates at their sinks' centroid, trees below them, then repair

set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
source flow/checks.tcl
if {$corner_modes} {
  source flow/corner_modes.tcl
} else {
  source flow/libraries.tcl
}
read_db $flow_dir/3_2_detail.odb
set constraints {constraints/fast.sdc flow/scan_free.sdc}
if {$corner_modes} {
  read_corner_constraints $constraints
  source flow/cell_setup.tcl
} else {
  source flow/cell_setup.tcl
  read_constraints $constraints
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {$tree_style eq "inverting"} {
  source flow/cts_inverting.tcl
}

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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_tree_buffer {inst} {
  if {$inst eq ""} {
    return 0
  }
  set master [[$inst getMaster] getName]
  return [expr {[string match *__clk*buf* $master] || ($::tree_style eq "inverting" && [string match *__clkinv_* $master])}]
}

# The net at the top of a chain of tree buffers.
proc tree_root {net} {
  while {[is_tree_buffer [driver $net]]} {
    set net [[[driver $net] findITerm A] getNet]
  }
  return $net
}

# core clock roots
# The mux and the root gates stand at the core sinks' centroid, with the enable and reset
# synchronizer flops of each PHY clock in the rows beside their NAND. The hb_ck mux and
# the front end's gate stand at the hb_ck sinks' centroid.
lassign $core_center center_x center_y
set column_width [expr {int(12.0 * $dbu)}]
set mux_cells [concat [find_insts u_clocks.u_core_mux.u_nand_out.u_nand] [find_insts u_clocks.u_core_mux.u_nand_scan.u_nand]]
set root_gates {}
foreach branch {fifo pb wcb sched} {
  lappend root_gates {*}[find_insts u_clocks.u_${branch}_gate.u_icg]
}
# The gates between each enable flop and its NAND go with them, but for gates that also
# drive other logic.
proc enable_logic {nand} {
  set found {}
  set nets [list [[$nand findITerm B] getNet]]
  for {set depth 0} {$depth < 2 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      set source [driver $net]
      if {$source eq "" || [$source findITerm CLK] ne "NULL" || [$source findITerm CLK_N] ne "NULL" ||
          [llength [$net getITerms]] > 3} {
        continue
      }
      lappend found $source
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

place_column [concat $mux_cells $root_gates] $core_center
foreach {side offset} [list fast $column_width slow [expr {-$column_width}]] {
  set nand [find_insts u_clocks.u_core_mux.u_nand_$side.u_nand]
  set cells [concat $nand [find_insts u_clocks.u_core_mux.u_${side}_reset.*] [find_insts u_clocks.u_core_mux.*_${side}_*]]
  foreach cell [enable_logic $nand] {
    if {$cell ni $cells} {
      lappend cells $cell
    }
  }
  puts "Mux column $side: [llength $cells] cells"
  place_column $cells [list [expr {$center_x + $offset}] $center_y]
}
set hb_cells [concat [find_insts u_clocks.u_hb_mux.*] [find_insts u_clocks.u_hb_gate.u_icg]]
place_column $hb_cells $hb_center
detailed_placement

# held gates
# The SRAM clock gates are taken off their branches while the tree is built. Each then
# stands midway between its macros' clock pins and drives them directly, and the gate
# with its wire to the macros takes the place of the group and leaf buffers.
set held {}
foreach gate $gates {
  if {![string match u_clocks.* [$gate getName]]} {
    set iterm [$gate findITerm CLK]
    lappend held $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# top levels
# Each branch gets four levels of placed buffers: two at its root gate, each driving one
# half of the branch's sinks, four for each half at the centroids of its quarters,
# sub-group buffers that each drive at most sub_leaves leaves, and leaf buffers that each
# clock a group of at most leaf_sinks registers. Every split is at the median across the
# longer side of the group. A group of few sinks is not split, and its buffer drives a
# single buffer below. In run r06_closure, with three levels, a group buffer drove 14 to
# 28 leaves and its stage took up to 1.2 ns at ss. The always-on registers
# of each mux output get a buffer in place of the root gate, so that every branch has the
# same number of cells between the mux and its registers. The tree builder makes only the
# ring_ck tree.
set top_buffer sky130_fd_sc_hd__clkbuf_16
if {![info exists gate_stand_in]} {
  set gate_stand_in sky130_fd_sc_hd__sdlclkp_4
}
set leaf_sinks 20
set leaf_span [expr {int(180.0 * $dbu)}]
set sub_leaves 4
set root_splits 2
set group_splits 2

proc point_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves of a list of {iterm x y}, split at the median across the longer side.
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

# The output net's name differs from the buffer's, since a SPEF node such as NAME:12
# would read as a pin of the buffer.
proc add_buffer {master name input point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $output
}

# The stand-in for a root gate on an always-on branch is the gate's own cell with its
# enable tied high and its test enable tied low, so that the branch's registers sit
# below the same cells, with the same delays, as a gated branch's. With a clkbuf_4 in its
# place (run r08_closure) the always-on registers were the earliest of each tree: core
# 2.70 ns against 3.05 ns for the fifth percentile of its sinks, hb_ck 2.08 ns against
# 2.61 ns for the latest, a skew of 0.53 ns against 0.5 ns.
proc add_stand_in {master name input point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm CLK] connect $input
  [$inst findITerm GCLK] connect $output
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] ${name}_tie]
  foreach {tie_pin gate_pin} {HI GATE LO SCE} {
    set net [odb::dbNet_create $block ${name}_[string tolower $gate_pin]]
    [$tie findITerm $tie_pin] connect $net
    [$inst findITerm $gate_pin] connect $net
  }
  foreach cell [list $inst $tie] {
    $cell setLocation {*}$point
    $cell setPlacementStatus PLACED
  }
  return $output
}

# A group is split while it has more than leaf_sinks members or spans more than
# leaf_span (half perimeter), so that no leaf wire breaks the clock-pin slew limit.
proc needs_split {members} {
  global leaf_sinks leaf_span
  if {[llength $members] < 2} {
    return 0
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {[llength $members] > $leaf_sinks || $span > $leaf_span}]
}

# Groups split at medians until none needs a split.
proc leaf_groups {members} {
  if {![needs_split $members]} {
    return [list $members]
  }
  set groups {}
  foreach half [halves $members] {
    lappend groups {*}[leaf_groups $half]
  }
  return $groups
}

# Sub-groups of a group's leaves, each a list of {members x y}, split at medians of the
# leaves' centroids until none has more than sub_leaves leaves.
proc sub_groups {leaves} {
  global sub_leaves
  if {[llength $leaves] <= $sub_leaves} {
    return [list $leaves]
  }
  set groups {}
  foreach half [halves $leaves] {
    lappend groups {*}[sub_groups $half]
  }
  return $groups
}

# Builds the levels below a branch net, down to its registers.
proc build_top_levels {net name root_point stand_in} {
  global top_buffer
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
      lappend members [list $iterm {*}[point_of $iterm]]
    }
  }
  if {[llength $members] == 0} {
    error "branch $name has no sinks"
  }
  foreach member $members {
    [lindex $member 0] disconnect
  }
  set input $net
  if {$stand_in ne ""} {
    set input [add_stand_in $stand_in ${name}_root_stand_in $net $root_point]
  }

  # roots
  # Root buffers at the gate share the branch between them, one part each, split
  # root_splits times at medians.
  global root_splits group_splits
  set halves_of_branch [list $members]
  for {set split 0} {$split < $root_splits} {incr split} {
    set parts {}
    foreach part $halves_of_branch {
      if {[llength $part] > 1} {
        lappend parts {*}[halves $part]
      } else {
        lappend parts $part
      }
    }
    set halves_of_branch $parts
  }
  set splits $group_splits
  set group_index 0
  set sub_count 0
  set leaf_count 0
  set root_index 0
  foreach half $halves_of_branch {
    set root [add_buffer $top_buffer ${name}_top_0_$root_index $input $root_point]
    incr root_index

    # quarters of each half
    set groups [list $half]
    for {set split 0} {$split < $splits} {incr split} {
      set parts {}
      foreach group $groups {
        if {[needs_split $group]} {
          lappend parts {*}[halves $group]
        } else {
          lappend parts $group
        }
      }
      set groups $parts
    }

    # sub-groups and leaves
    # The leaves of a group are split at medians into sub-groups of at most sub_leaves,
    # each with its buffer at the centroid of its registers. A group of few leaves still
    # gets one sub-group, so that every register sits below the same number of cells.
    foreach group $groups {
      set group_net [add_buffer $top_buffer ${name}_top_1_$group_index $root [centroid $group]]
      set leaves {}
      foreach leaf [leaf_groups $group] {
        lappend leaves [list $leaf {*}[centroid $leaf]]
      }
      set sub_index 0
      set leaf_index 0
      foreach sub [sub_groups $leaves] {
        set sinks {}
        foreach leaf $sub {
          lappend sinks {*}[lindex $leaf 0]
        }
        set sub_net [add_buffer $top_buffer ${name}_top_2_${group_index}_$sub_index $group_net [centroid $sinks]]
        foreach leaf $sub {
          set leaf_net [add_buffer $top_buffer ${name}_leaf_${group_index}_$leaf_index $sub_net \
            [lrange $leaf 1 2]]
          foreach member [lindex $leaf 0] {
            [lindex $member 0] connect $leaf_net
          }
          incr leaf_index
          incr leaf_count
        }
        incr sub_index
        incr sub_count
      }
      incr group_index
    }
  }
  puts [format "Branch %s: %d sinks, %d roots, %d groups, %d sub-groups, %d leaves" $name [llength $members] \
    $root_index $group_index $sub_count $leaf_count]
}

# scan_ck trunk
# Placement buffered scan_ck as a data input, and the muxes now stand far apart. Its port
# buffer becomes a clkbuf_16 at the pin, and each mux's scan NAND gets a clkbuf_16 beside
# it, so that every tree sees the same two cells ahead of its mux in shift mode.
set scan_port_net [[$block findBTerm scan_ck] getNet]
set scan_buffer ""
foreach iterm [$scan_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set scan_buffer [$iterm getInst]
  }
}
if {$scan_buffer eq "" || ![regexp {__(clk)?buf_} [[$scan_buffer getMaster] getName]]} {
  error "scan_ck has no port buffer"
}
$scan_buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set box [[$block findBTerm scan_ck] getBBox]
$scan_buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMin] + int(5 * $dbu)}]
set scan_trunk [[$scan_buffer findITerm X] getNet]
set scan_feeds 0
foreach iterm [$scan_trunk getITerms] {
  if {[$iterm isInputSignal]} {
    set load [$iterm getInst]
    $iterm disconnect
    set feed [add_buffer sky130_fd_sc_hd__clkbuf_16 [$load getName]_scan_feed $scan_trunk \
      [lrange [point_of $iterm] 0 1]]
    $iterm connect $feed
    incr scan_feeds
  }
}
puts "scan_ck trunk [$scan_trunk getName]: $scan_feeds feeds"
detailed_placement

set branches {
  core_always u_clocks.u_core_mux.u_nand_out.u_nand Y 1
  core_fifo u_clocks.u_fifo_gate.u_icg GCLK 0
  core_pb u_clocks.u_pb_gate.u_icg GCLK 0
  core_wcb u_clocks.u_wcb_gate.u_icg GCLK 0
  core_sched u_clocks.u_sched_gate.u_icg GCLK 0
  hb_always u_clocks.u_hb_mux.u_nand_out.u_nand Y 1
  hb_fe u_clocks.u_hb_gate.u_icg GCLK 0
}
if {$tree_style eq "inverting"} {
  set clock_runs {}
  foreach {name cell pin stand_in} $branches {
    set root [[$block findInst $cell] findITerm $pin]
    dict lappend clock_runs [lindex [split $name _] 0] [$root getNet] [lrange [point_of $root] 0 1]
  }
  set longest {}
  set targets {}
  dict for {clock runs} $clock_runs {
    dict set longest $clock [longest_run $runs]
    dict set targets $clock [run_target $runs]
    puts [format "Clock %s: longest run %.0f um, %.3f ns from the root gates to the taps" $clock \
      [dict get $longest $clock] [dict get $targets $clock]]
  }
}
set branch_nets {}
set branch_of {}
foreach {name cell pin stand_in} $branches {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "clock root $cell is missing"
  }
  set net [[$inst findITerm $pin] getNet]
  lappend branch_nets [$net getName]
  dict set branch_of [$net getName] $name
  set root_point [lrange [point_of [$inst findITerm $pin]] 0 1]
  if {$tree_style eq "inverting"} {
    build_inverting_levels $net $name $root_point [expr {$stand_in ? $gate_stand_in : ""}] \
      [dict get $longest [lindex [split $name _] 0]] [dict get $targets [lindex [split $name _] 0]]
  } else {
    build_top_levels $net $name $root_point [expr {$stand_in ? $gate_stand_in : ""}]
  }
}
detailed_placement
check_placement -verbose

# ring_ck tree
# The remaining clock nets, but for the SRAM gates' outputs, get the builder's tree.
set sram_nets {}
foreach {iterm net} $held {
  lappend sram_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set other_nets {}
foreach name $clock_nets {
  if {$name ni $branch_nets && $name ni $sram_nets} {
    lappend other_nets $name
  }
}
puts "Clock nets for the tree builder: [join $other_nets {, }]"
clock_tree_synthesis -clk_nets $other_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# SRAM gates
# The gates of one branch share a root buffer of their own beside the branch's gate.
if {$tree_style eq "inverting"} {
  build_inverting_sram_runs $held $branch_of
} else {
  set sram_roots {}
  foreach {iterm net} $held {
    set inst [$iterm getInst]
    set branch [dict get $branch_of [$net getName]]
    if {![dict exists $sram_roots $branch]} {
      set gate [[$block findInst ${branch}_top_0_0] findITerm A]
      dict set sram_roots $branch [add_buffer $top_buffer ${branch}_top_0_sram [$gate getNet] \
        [lrange [point_of $gate] 0 1]]
    }
    set pins {}
    foreach macro_pin [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$macro_pin getIoType] eq "INPUT"} {
        lappend pins [list $macro_pin [[$macro_pin getBBox] xCenter] [[$macro_pin getBBox] yCenter]]
      }
    }
    $inst setLocation {*}[centroid $pins]

    # A gate that clocks two macros stands midway between their pins, 370 to 420 um from
    # each, and its own wire to them held 0.32 pF: run r08_closure read 1.41 ns of slew at
    # its output and 1.28 ns through it at ss, which put the prefetch SRAM clock pins
    # last in the core tree (4.56 ns). Such a gate drives one clkbuf_16 beside it for each
    # macro pin, and has one feed buffer in place of two, so that its macros sit below as
    # many cells as a gate that clocks one macro at its pin.
    set spread [expr {[llength $pins] > 1}]
    if {$spread} {
      set index 0
      foreach pin $pins {
        set macro_pin [lindex $pin 0]
        set gclk [$macro_pin getNet]
        $macro_pin disconnect
        $macro_pin connect [add_buffer $top_buffer [$inst getName]_pin_$index $gclk [centroid $pins]]
        incr index
      }
    }

    # Feed buffers, at a third and two thirds of the way from the root to the gate (at
    # half the way for a gate that clocks two macros), take the places of the group and
    # sub-group levels.
    set root_location [[$block findInst ${branch}_top_0_sram] getLocation]
    set feed [dict get $sram_roots $branch]
    set feeds [expr {$spread ? 1 : 2}]
    for {set step 0} {$step < $feeds} {incr step} {
      set fraction [expr {($step + 1) / double($feeds + 1)}]
      set point [list [expr {int([lindex $root_location 0] + $fraction * ([lindex [centroid $pins] 0] - [lindex $root_location 0]))}] \
        [expr {int([lindex $root_location 1] + $fraction * ([lindex [centroid $pins] 1] - [lindex $root_location 1]))}]]
      set feed [add_buffer $top_buffer [$inst getName]_feed_$step $feed $point]
    }
    $iterm connect $feed
    puts "Clock gate [$inst getName] on [$feed getName], [llength $pins] macro clock pins"
  }
}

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

# ring_ck delay
# In shift mode scan_ck reaches the port registers of all trees, and the short ring_ck
# tree would clock its own about 1.6 ns ahead of the others' mean. One delay buffer at
# its root brings it closer. Functional ring_ck ports keep over 20 ns of budget.
insert_buffer -net ring_clk -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 \
  -buffer_name ring_clock_delay -net_name ring_clock_delayed

# No wide rule
# Run r06_closure routed the trunks and upper levels with twice the width and spacing on
# met3 and met4. The detailed router left 150 pieces of those nets under the minimum
# area of met3 and met4 without reporting them, and sign-off read some of the nets with
# partial parasitics, so every clock net now takes the default rule.

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# branch arrivals
# Every branch has the same number of levels above its leaves, so no delay cells are
# added. The mean arrival of each branch's sinks at the slow corner is reported.
proc mean_arrivals {} {
  set sums {}
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      lappend pins {*}[get_pins [$inst getName]/clk0]
    }
  }
  foreach pin $pins {
    set root [tree_root [[sta::sta_to_db_pin $pin] getNet]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set name [$root getName]
    regsub {_top_[0-9]+_[0-9]+$} $name {} name
    dict lappend sums $name [$path arrival]
  }
  dict for {root arrivals} $sums {
    puts [format "Branch %s: %d sinks, mean arrival %.3f ns, latest %.3f ns" $root [llength $arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] * 1e9}] [expr {[tcl::mathfunc::max {*}$arrivals] * 1e9}]]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
mean_arrivals
detailed_placement
check_placement -verbose
report_clock_skew
write_db $flow_dir/4_1_tree.odb

# constraints with the tree built
# Port delays that follow the mean clock arrival change once the tree exists, so the
# constraints are read again before repair.
# Once the scenes are defined, set_mode no longer changes the mode that commands act on,
# so a flow with one corner a mode stops here and repairs in sessions of its own.
if {$corner_modes} {
  puts "Tree written; repair with one corner a mode runs in a session of its own"
  exit
}
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# wire repair
# The tree moved the mux, the gates and their enables, and the repeaters of their nets
# stayed behind.
repair_design
detailed_placement
check_placement -verbose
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
