# Floorplan: outline from the synthesized area, macro rows, pins and taps

set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
source flow/checks.tcl

# technology and views
source flow/libraries.tcl
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $flow_dir/kit/*.lef] {
  read_lef $lef
}

read_verilog $flow_dir/1_synth.v
link_design pollucite_hbb
source flow/cell_setup.tcl
read_constraints constraints/fast.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite unithd]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# macro lookup
proc find_macro {pattern} {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "macro pattern $pattern matches [llength $matches] instances"
  }
  return [lindex $matches 0]
}

# core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_target / $core_aspect)}]
set core_width [expr {$core_aspect * $core_height}]
puts [format "Synthesized cells %.0f um2, macros %.0f um2, core target %.0f um2, %.0f by %.0f rows and sites" \
  $cell_area $macro_area $core_target [expr {round($core_height / $row_height)}] [expr {round($core_width / $site_width)}]]

# The outline was fixed at RTL freeze from this formula and the frozen synthesis.
set rows $core_rows
set sites $core_sites

# die and core
# The upper edges of the SRAMs are set 0.8 um above a multiple of 6.9 um from the die
# origin, where their pins route cleanly. Other offsets can overflow global routing at
# the macro edges.
proc grid_offset {edge} {
  set offset [expr {fmod($edge - 0.8, 6.9)}]
  return $offset
}
set south_macro_height 0.0
foreach pattern [dict get $macro_rows south macros] {
  set master [[find_macro $pattern] getMaster]
  set south_macro_height [expr {max($south_macro_height, double([$master getHeight]) / $dbu)}]
}
set best_error 7.0
for {set bottom_rows 4} {$bottom_rows <= 7} {incr bottom_rows} {
  set bottom [expr {$bottom_rows * $row_height}]
  for {set candidate [expr {$rows - 3}]} {$candidate <= $rows + 3} {incr candidate} {
    set error 0.0
    foreach edge [list [expr {$bottom + $south_macro_height}] [expr {$bottom + $candidate * $row_height}]] {
      set offset [grid_offset $edge]
      set error [expr {max($error, min($offset, 6.9 - $offset))}]
    }
    if {$error < $best_error} {
      set best_error $error
      set best_rows $candidate
      set core_bottom $bottom
    }
  }
}
set core_height [expr {$best_rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set die_width [expr {$core_left + $core_width + $core_margin}]
set die_height [expr {$core_bottom + $core_height + $core_margin}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um at %.1f%%" $die_width $die_height \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

# macro rows
set grid [[ord::get_db_tech] getManufacturingGrid]
set halo [expr {int($macro_halo * $dbu)}]
set spacing [expr {int($macro_spacing * $dbu)}]
foreach {row setting} $macro_rows {
  set orientation [dict get $setting orientation]
  set east [expr {[$core xMax] - int($macro_east_inset * $dbu)}]
  set previous {}
  foreach pattern [dict get $setting macros] {
    set macro [find_macro $pattern]
    set master [$macro getMaster]
    set x [expr {($east - [$master getWidth]) / $grid * $grid}]
    if {$row eq "north"} {
      set y [expr {[$core yMax] - [$master getHeight]}]
    } else {
      set y [$core yMin]
    }
    if {$x < [$core xMin]} {
      error "the $row macro row does not fit in the core"
    }
    set own_orientation $orientation
    foreach {own_pattern own} $macro_orientations {
      if {[string match $own_pattern [$macro getName]]} {
        set own_orientation $own
      }
    }
    $macro setOrient $own_orientation
    $macro setLocation $x $y
    $macro setPlacementStatus FIRM
    odb::dbBox_create $macro $halo $halo $halo $halo
    set box [$macro getBBox]

    # channel to the previous macro
    # The placer would fill the channel with logic whose wires then crowd its mouth.
    if {$previous ne ""} {
      set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
        [[$previous getBBox] xMin] [$box yMax]]
      $blockage setSoft
    }
    set previous $macro
    set east [expr {$x - $spacing}]
  }
}
check_macros

# pins
set die [$block getDieArea]
foreach {group setting} $pin_groups {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern [dict get $setting ports] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set edge [dict get $setting edge]
  if {$edge in {west east}} {
    set length [expr {double([$die dy]) / $dbu}]
  } else {
    set length [expr {double([$die dx]) / $dbu}]
  }
  set start [expr {[dict get $setting from] * $length}]
  set end [expr {[dict get $setting to] * $length}]
  set side [dict get {west left east right south bottom north top} $edge]
  set_io_pin_constraint -pin_names $names -region $side:$start-$end
}
place_pins -hor_layers $pin_horizontal_layer -ver_layers $pin_vertical_layer

# taps
# The kit's distance keeps every cell within 15 um of a tap. The macros stand flush with
# the core edges, so no short row is left beside them.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# routing layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

check_constrained
write_db $flow_dir/2_1_floorplan.odb
