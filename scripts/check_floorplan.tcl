# Holds the floorplan and placed databases, and the flow's settings, to the plan's floorplan

set settings_file $::env(FLOORPLAN_SETTINGS)
set floorplan_db $::env(FLOORPLAN_DB)
set placed_db $::env(PLACED_DB)
source $settings_file

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

# plan targets
set plan_utilization 0.46
set plan_aspect 1.6
set plan_rows {
  north {orientation R0 order {u_p0 u_p1 u_w0 u_mask}}
  south {orientation MX order {u_p2 u_p3 u_w1}}
}
set plan_inset 60.0
set plan_spacing 60.0
set plan_pin_edges {hb_* west dfi_* east ring_* south scan_* south}
set plan_chains {core 6 hb 1 ring 1}

# settings
expect {abs($core_utilization - $plan_utilization) < 1e-6} "settings: utilization $core_utilization"
expect {abs($core_aspect - $plan_aspect) < 1e-6} "settings: aspect ratio $core_aspect"
expect {$signal_layers eq {met1 met4}} "settings: signals on $signal_layers"
expect {[lindex $clock_layers 1] eq "met4"} "settings: clocks up to [lindex $clock_layers 1]"
expect {$rail_layer eq "met1" && $strap_layers eq {met4 met5} && $supply_pin_layer eq "met5"} \
  "settings: grid on $rail_layer and $strap_layers, pins on $supply_pin_layer"
foreach {row plan} $plan_rows {
  set setting [dict get $macro_rows $row]
  expect {[dict get $setting orientation] eq [dict get $plan orientation]} \
    "settings: $row row orientation [dict get $setting orientation]"
  set names {}
  foreach pattern [dict get $setting macros] {
    regexp {(u_[a-z0-9]+)\.u_macro$} $pattern match name
    lappend names $name
  }
  expect {$names eq [dict get $plan order]} "settings: $row row from the east $names"
}
expect {$macro_east_inset == $plan_inset && $macro_spacing == $plan_spacing} \
  "settings: rows $macro_east_inset um from the east edge, $macro_spacing um apart"
foreach {pattern edge} $plan_pin_edges {
  set found 0
  foreach {group setting} $pin_groups {
    if {$pattern in [dict get $setting ports]} {
      set found 1
      expect {[dict get $setting edge] eq $edge} "settings: $pattern on the [dict get $setting edge] edge"
    }
  }
  if {!$found} {
    fail "settings: no pin group for $pattern"
  }
}
foreach {domain count} $plan_chains {
  expect {[dict get $scan_chains $domain count] == $count} \
    "settings: [dict get $scan_chains $domain count] $domain scan chains"
}

# floorplan database
# It is opened apart from the placed one, which the session reads as its design.
if {![file exists $floorplan_db]} {
  error "no database $floorplan_db"
}
set floorplan [odb::read_db [odb::dbDatabase_create] $floorplan_db]
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
expect {abs($utilization - $plan_utilization) < 0.005} \
  [format "floorplan: cells and macros fill %.2f%% of the core" [expr {100 * $utilization}]]
puts [format "     with taps %.2f%%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
expect {$tap_area > 0} "floorplan: taps inserted"

# placed database
read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
expect {abs($aspect - $plan_aspect) < 0.01} [format "placed: core %.1f by %.1f um, aspect %.3f" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $aspect]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
expect {[tcl::mathfunc::min {*}$margins] >= 5 * $dbu && [tcl::mathfunc::max {*}$margins] <= 20 * $dbu} \
  "placed: die margins [lmap margin $margins {expr {double($margin) / $dbu}}] um"

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    regexp {(u_[a-z0-9]+)\.u_macro$} [$inst getName] match name
    dict set macros $name $inst
  }
}
expect {[dict size $macros] == 7} "placed: [dict size $macros] macros"
foreach {row plan} $plan_rows {
  set east [$core xMax]
  set gap $plan_inset
  foreach name [dict get $plan order] {
    if {![dict exists $macros $name]} {
      fail "placed: macro $name missing"
      continue
    }
    set macro [dict get $macros $name]
    set box [$macro getBBox]
    expect {[$macro getOrient] eq [dict get $plan orientation]} "placed: $name orientation [$macro getOrient]"
    if {$row eq "north"} {
      expect {[$box yMax] == [$core yMax]} "placed: $name flush with the north core edge"
    } else {
      expect {[$box yMin] == [$core yMin]} "placed: $name flush with the south core edge"
    }
    set measured [expr {double($east - [$box xMax]) / $dbu}]
    expect {abs($measured - $gap) < 0.5} [format "placed: $name %.2f um from its east neighbour" $measured]
    expect {[$macro getHalo] ne "NULL"} "placed: $name has a halo"
    set east [$box xMin]
    set gap $plan_spacing
  }
}

# keep-outs
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    set touching 0
    dict for {name macro} $macros {
      set macro_box [$macro getBBox]
      if {[$box xMin] == [$macro_box xMax] || [$box xMax] == [$macro_box xMin]} {
        incr touching
      }
    }
    if {$touching >= 2} {
      incr channels
    }
  }
}
expect {$channels == 5} "placed: soft blockages in $channels channels between macros"

# pins
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {pattern expected} $plan_pin_edges {
    if {[string match $pattern $name]} {
      set edge $expected
    }
  }
  set pins [$bterm getBPins]
  if {$edge eq "" || [llength $pins] != 1} {
    fail "placed: pin $name has no side or [llength $pins] shapes"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set height [$die dy]
  set width [$die dx]
  switch $edge {
    west {set ok [expr {[$box xMin] == [$die xMin] && $y > 0.25 * $height && $y < 0.75 * $height}]}
    east {set ok [expr {[$box xMax] == [$die xMax] && $y > 0.25 * $height && $y < 0.75 * $height}]}
    south {set ok [expr {[$box yMin] == [$die yMin] && $x < 0.3 * $width}]}
  }
  if {!$ok} {
    fail "placed: pin $name is off the centre band or south-west part of the $edge edge"
  }
}
pass "placed: pin sides checked"

# routing layers
set tech [ord::get_db_tech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
expect {$min_layer eq "met1" && $max_layer eq "met4"} "placed: signal layers $min_layer to $max_layer"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      # Via stacks leave small fill pads on met2 and met3, which are no part of the grid.
      if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  expect {[lsort -unique $layers] eq {met1 met4 met5}} "placed: $net_name grid on [lsort -unique $layers]"
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  expect {[lsort -unique $pin_layers] eq {met5}} "placed: $net_name pins on [lsort -unique $pin_layers]"
}

# scan chains
# Repair puts buffers on the scan enable and on some chain links, so both are traced
# through buffers.
proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|clkdlybuf|dlybuf)} [[$inst getMaster] getName]]
}

proc source_net {net} {
  global source_nets
  set start [$net getName]
  if {[dict exists $source_nets $start]} {
    return [dict get $source_nets $start]
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  dict set source_nets $start $net
  return $net
}

proc sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[is_buffer [$iterm getInst]]} {
          lappend queue [[[$iterm getInst] findITerm X] getNet]
        } else {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

set source_nets {}
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set flops 0
set scanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
    incr flops
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scanned
      set enable [[$inst findITerm SCE] getNet]
      if {$enable eq "NULL" || [source_net $enable] ne $scan_enable} {
        fail "placed: [$inst getName] shifts without $scan_enable_port"
      }
    } else {
      set excluded 0
      foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} {
          set excluded 1
        }
      }
      if {!$excluded} {
        fail "placed: [$inst getName] is not scanned"
      }
    }
  }
}
puts "     $scanned of $flops flops scanned"
set chains [expr {[dict get $plan_chains core] + [dict get $plan_chains hb] + [dict get $plan_chains ring]}]
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set closed 0
  while {$net ne "NULL" && $length <= $scanned} {
    set reached [sinks $net]
    if {$end in $reached} {
      set closed 1
      break
    }
    set next "NULL"
    foreach sink $reached {
      if {[string match *dbITerm $sink] && [[$sink getMTerm] getName] eq "SCD"} {
        set next [[[$sink getInst] findITerm Q] getNet]
        incr length
      }
    }
    set net $next
  }
  expect {$closed && $length > 0} "placed: chain $chain has $length flops"
  incr chained $length
}
expect {$chained == $scanned} "placed: chains hold $chained of $scanned scan flops"

# placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
expect {$unplaced == 0} "placed: $unplaced instances unplaced"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
