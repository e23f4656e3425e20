# Tree levels with inverters below each root gate, read by flow/cts.tcl when tree_style is inverting
#
# Four levels stand between a root gate and its registers: splitters at the gate, one run
# driver a tap beside them, a tap at the centroid of its leaves and the leaves. The levels
# and their cells follow the far-path budget (Pollucite-HBB specification, Far-path budget).

# Levels from the budget's best row for the core-register floorplan: clkbuf_16 splitters
# and run drivers, where the load is a run of wire and the level above sees only the
# buffer's small input, then clkinv_16 taps and clkinv_8 leaves. The two inverting levels
# keep the gate's edge.
set split_cell sky130_fd_sc_hd__clkbuf_16
set tap_cell sky130_fd_sc_hd__clkinv_16
set leaf_cell sky130_fd_sc_hd__clkinv_8
foreach {name value} {tap_leaves 4 tap_span 1.0e9 split_runs 8 split_count 0 head_balance 0} {
  if {![info exists $name]} {
    set $name $value
  }
}

# A run driver is sized down to the weakest buffer whose stage, at the run's wire load,
# is no slower than the clock's longest run, so that near taps come later by
# construction rather than through delay cells. The stage model is a line fitted to the ss
# Liberty's rise delay at 0.3 ns input slew between 0.02 and 0.3 pF (intercept ns, slope
# ns/pF), and the wire is met3's capacitance. A clkbuf_2 also slowed its tap through its
# output slew, and put a register beside the mux last in the branch, so the weakest run
# driver is a clkbuf_4.
set run_models {
  sky130_fd_sc_hd__clkbuf_16 {0.30 1.09}
  sky130_fd_sc_hd__clkbuf_8 {0.30 1.84}
  sky130_fd_sc_hd__clkbuf_4 {0.32 3.19}
}
set wire_cap_per_um 2.15e-4

# A level cell, buffer or inverter, with its output net.
proc add_level {master name input point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  foreach pin {X Y} {
    if {[$inst findITerm $pin] ne "NULL"} {
      [$inst findITerm $pin] connect $output
    }
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $output
}

# Groups of leaves, split at medians until none has more than the given count or spans
# more than tap_span (half perimeter of the leaves' centres).
proc leaf_sets {leaves limit} {
  global tap_span
  set span 0
  if {[llength $leaves] > 1} {
    set xs [lmap leaf $leaves {lindex $leaf 1}]
    set ys [lmap leaf $leaves {lindex $leaf 2}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) /
                    double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  if {[llength $leaves] <= $limit && $span <= $tap_span} {
    return [list $leaves]
  }
  set sets {}
  foreach half [halves $leaves] {
    lappend sets {*}[leaf_sets $half $limit]
  }
  return $sets
}

proc run_delay {master load} {
  lassign [dict get $::run_models $master] intercept slope
  return [expr {$intercept + $slope * $load}]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Sinks of a branch net as {iterm x y}, clock gates left out.
proc branch_members {net} {
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
      lappend members [list $iterm {*}[point_of $iterm]]
    }
  }
  return $members
}

# Taps of a branch, each as {leaves point length} with the run's length in um.
proc branch_runs {members root_point} {
  global tap_leaves
  set leaves {}
  foreach leaf [leaf_groups $members] {
    lappend leaves [list $leaf {*}[centroid $leaf]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set runs {}
  foreach tap [leaf_sets $leaves $tap_leaves] {
    set sinks {}
    foreach leaf $tap {
      lappend sinks {*}[lindex $leaf 0]
    }
    set point [centroid $sinks]
    lappend runs [list $tap $point [expr {[manhattan $root_point $point] / double($dbu)}]]
  }
  return $runs
}

# Splitters of a branch with the given number of runs.
proc branch_splitters {runs} {
  global split_runs split_count
  if {$split_count > 0} {
    return [expr {min($split_count, $runs)}]
  }
  if {$split_runs > 0} {
    return [expr {int(ceil($runs / double($split_runs)))}]
  }
  return 0
}

# Modelled delay (ns) from a root gate's clock pin to its run drivers' inputs: the gate, and
# the splitter if there is one. The loads count each input with its share of wire (pF),
# read from the first tree of the core-register floorplan (run r16_tree).
set gate_model {0.37 3.31}
set splitter_model {0.30 1.09}
set gate_load_per_input 0.013
set splitter_load_per_input 0.010
proc branch_head {runs} {
  global gate_model splitter_model gate_load_per_input splitter_load_per_input
  set splitters [branch_splitters $runs]
  lassign $gate_model intercept slope
  if {$splitters == 0} {
    return [expr {$intercept + $slope * $runs * $gate_load_per_input}]
  }
  set head [expr {$intercept + $slope * $splitters * $gate_load_per_input}]
  lassign $splitter_model intercept slope
  set fanout [expr {int(ceil($runs / double($splitters)))}]
  return [expr {$head + $intercept + $slope * $fanout * $splitter_load_per_input}]
}

# Longest run of a set of branches given as net and root point, in um.
proc longest_run {nets_and_points} {
  set longest 0.0
  foreach {net point} $nets_and_points {
    foreach run [branch_runs [branch_members $net] $point] {
      set longest [expr {max($longest, [lindex $run 2])}]
    }
  }
  return $longest
}

# Target (ns) from the root gates' clock pins to the taps' inputs for a set of branches,
# the latest of any branch's head and its longest run with the largest driver.
proc run_target {nets_and_points} {
  global run_models wire_cap_per_um
  set largest [lindex [dict keys $run_models] 0]
  set target 0.0
  foreach {net point} $nets_and_points {
    set runs [branch_runs [branch_members $net] $point]
    set longest [tcl::mathfunc::max {*}[lmap run $runs {lindex $run 2}]]
    set delay [expr {[branch_head [llength $runs]] + [run_delay $largest [expr {$longest * $wire_cap_per_um + 0.038}]]}]
    set target [expr {max($target, $delay)}]
  }
  return $target
}

# The run drivers of every branch of one clock are sized against that clock's longest run,
# or with head_balance set, against the clock's target less the branch's own head.
proc build_inverting_levels {net name root_point stand_in longest {target 0}} {
  global split_cell tap_cell leaf_cell split_runs split_count run_models wire_cap_per_um head_balance
  set members [branch_members $net]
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

  # taps
  set runs [branch_runs $members $root_point]

  # A branch with split_count set gets that many splitters, its runs shared among them.
  set branch_split_runs 0
  if {[branch_splitters [llength $runs]] > 0} {
    set branch_split_runs [expr {int(ceil([llength $runs] / double([branch_splitters [llength $runs]])))}]
  }

  # run driver sizes
  set input_cap [expr {[string match *clkinv_16 $tap_cell] ? 0.038 : 0.0075}]
  set largest [lindex [dict keys $run_models] 0]
  set far_delay [run_delay $largest [expr {$longest * $wire_cap_per_um + $input_cap}]]
  if {$head_balance} {
    set far_delay [expr {$target - [branch_head [llength $runs]]}]
  }
  set split_index 0
  set split_net $input
  set run_index 0
  set leaf_count 0
  set sizes {}
  foreach run $runs {
    lassign $run tap point length
    if {$branch_split_runs > 0 && $run_index % $branch_split_runs == 0} {
      set split_net [add_level $split_cell ${name}_split_$split_index $input $root_point]
      incr split_index
    }
    set load [expr {$length * $wire_cap_per_um + $input_cap}]
    set size $largest
    foreach candidate [dict keys $run_models] {
      if {[run_delay $candidate $load] <= $far_delay} {
        set size $candidate
      }
    }
    dict incr sizes [string map {sky130_fd_sc_hd__ {}} $size]
    set run_net [add_level $size ${name}_run_$run_index $split_net $root_point]
    set tap_net [add_level $tap_cell ${name}_tap_$run_index $run_net $point]
    set leaf_index 0
    foreach leaf $tap {
      set leaf_net [add_level $leaf_cell ${name}_leaf_${run_index}_$leaf_index $tap_net [lrange $leaf 1 2]]
      foreach member [lindex $leaf 0] {
        [lindex $member 0] connect $leaf_net
      }
      incr leaf_index
      incr leaf_count
    }
    incr run_index
  }
  puts [format "Branch %s: %d sinks, %d splitters, %d runs (longest %.0f um, drivers %s), %d leaves" \
    $name [llength $members] $split_index $run_index [tcl::mathfunc::max {*}[lmap run $runs {lindex $run 2}]] $sizes $leaf_count]
}

# SRAM gates
# Each SRAM gate's clock comes through a splitter beside its branch's root gate, shared by
# the branch's SRAM gates, and a run driver for each gate, both of the register levels'
# cells, so that the latch in the gate sees the true clock. A gate that clocks two macros
# keeps its clkbuf_16 at each macro pin.
proc build_inverting_sram_runs {held branch_of} {
  global split_cell run_models top_buffer
  set block [ord::get_db_block]
  set splitters {}
  foreach {iterm net} $held {
    set inst [$iterm getInst]
    set branch [dict get $branch_of [$net getName]]
    if {![dict exists $splitters $branch]} {
      set root_pin [[$block findInst ${branch}_run_0] findITerm A]
      if {[$block findInst ${branch}_split_0] ne "NULL"} {
        set root_pin [[$block findInst ${branch}_split_0] findITerm A]
        dict set splitters $branch [add_level $split_cell ${branch}_split_sram [$root_pin getNet] \
          [lrange [point_of $root_pin] 0 1]]
      } else {
        dict set splitters $branch [$root_pin getNet]
      }
    }
    set root_point [lrange [point_of [[$block findInst ${branch}_run_0] findITerm A]] 0 1]
    set pins {}
    foreach macro_pin [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$macro_pin getIoType] eq "INPUT"} {
        lappend pins [list $macro_pin [[$macro_pin getBBox] xCenter] [[$macro_pin getBBox] yCenter]]
      }
    }
    $inst setLocation {*}[centroid $pins]
    if {[llength $pins] > 1} {
      set index 0
      foreach pin $pins {
        set macro_pin [lindex $pin 0]
        set gclk [$macro_pin getNet]
        $macro_pin disconnect
        $macro_pin connect [add_buffer $top_buffer [$inst getName]_pin_$index $gclk [centroid $pins]]
        incr index
      }
    }
    set run [add_level [lindex [dict keys $run_models] 0] [$inst getName]_run [dict get $splitters $branch] \
      $root_point]
    $iterm connect $run
    puts "Clock gate [$inst getName] on [$run getName], [llength $pins] macro clock pins"
  }
}

set inversions 0
set level_cells [list [lindex [dict keys $run_models] 0] $tap_cell $leaf_cell]
if {$split_runs > 0} {
  lappend level_cells $split_cell
}
foreach cell $level_cells {
  if {[string match *clkinv* $cell]} {
    incr inversions
  }
}
if {$inversions % 2} {
  error "the tree levels invert the clock"
}
