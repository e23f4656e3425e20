# Standard-cell density per core tile, with the outline, macros and gcell grid for the heat maps

proc fail {message} {
  puts "density-map: FAIL $message"
  exit 1
}

proc edges {low high count} {
  set step [expr {double($high - $low) / $count}]
  set result {}
  for {set i 0} {$i <= $count} {incr i} {
    lappend result [expr {$low + $i * $step}]
  }
  return $result
}

proc microns {values} {
  global dbu
  set result {}
  foreach value $values {
    lappend result [format %.3f [expr {double($value) / $dbu}]]
  }
  return $result
}

foreach name {MAP_DB MAP_GRID} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(MAP_DB)] || [file size $::env(MAP_DB)] == 0} {
  fail "cannot read $::env(MAP_DB)"
}
set tile_target 20.0
if {[info exists ::env(MAP_TILE)] && $::env(MAP_TILE) ne ""} {
  set tile_target $::env(MAP_TILE)
}

read_db $::env(MAP_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $::env(MAP_DB)"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# tiles
# The core is cut into whole tiles near the target side, so tiles are square to within a
# fraction of a percent and no thin strip is left at the top or right edge.
set core_left [$core xMin]
set core_bottom [$core yMin]
set columns [expr {max(1, round([$core dx] / ($tile_target * $dbu)))}]
set rows [expr {max(1, round([$core dy] / ($tile_target * $dbu)))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]
set column_edges [edges $core_left [$core xMax] $columns]
set row_edges [edges $core_bottom [$core yMax] $rows]

proc overlaps {box} {
  global core_left core_bottom tile_width tile_height columns rows
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set first_column [expr {max(0, int(floor(($x1 - $core_left) / $tile_width)))}]
  set last_column [expr {min($columns - 1, int(floor(($x2 - $core_left) / $tile_width)))}]
  set first_row [expr {max(0, int(floor(($y1 - $core_bottom) / $tile_height)))}]
  set last_row [expr {min($rows - 1, int(floor(($y2 - $core_bottom) / $tile_height)))}]
  set result {}
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set bottom [expr {$core_bottom + $row * $tile_height}]
    set dy [expr {min($y2, $bottom + $tile_height) - max($y1, $bottom)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set left [expr {$core_left + $column * $tile_width}]
      set dx [expr {min($x2, $left + $tile_width) - max($x1, $left)}]
      if {$dx > 0 && $dy > 0} {
        lappend result [expr {$row * $columns + $column}] [expr {$dx * $dy}]
      }
    }
  }
  return $result
}

# instances
set count [expr {$columns * $rows}]
set cell_area [lrepeat $count 0.0]
set macro_area [lrepeat $count 0.0]
set macros {}
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    foreach {index area} [overlaps $box] {
      lset macro_area $index [expr {[lindex $macro_area $index] + $area}]
    }
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isFiller] ||
      [string match *__decap_* $name] || [string match *__fill_* $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr cells
  foreach {index area} [overlaps [$inst getBBox]] {
    lset cell_area $index [expr {[lindex $cell_area $index] + $area}]
  }
}
if {$unplaced > 0} {
  fail "$unplaced standard cells are not placed in $::env(MAP_DB)"
}
if {$cells == 0} {
  fail "no placed standard cells in $::env(MAP_DB)"
}

# densities
# A tile more than half covered by a macro is left blank, because its few free sites give
# a density that says nothing about the placement.
set tile_area [expr {$tile_width * $tile_height}]
set densities {}
set counted 0
set over_60 0
set over_80 0
set peak 0.0
set peak_index 0
for {set index 0} {$index < $count} {incr index} {
  set free [expr {$tile_area - [lindex $macro_area $index]}]
  if {$free < 0.5 * $tile_area} {
    lappend densities -
    continue
  }
  set density [expr {[lindex $cell_area $index] / $free}]
  lappend densities [format %.4f $density]
  incr counted
  if {$density > 0.6} {
    incr over_60
  }
  if {$density > 0.8} {
    incr over_80
  }
  if {$density > $peak} {
    set peak $density
    set peak_index $index
  }
}

if {$counted == 0} {
  fail "every tile is covered by macros"
}

# grid file
set grid [open $::env(MAP_GRID) w]
puts $grid "source $::env(MAP_DB)"
puts $grid "dbu $dbu"
puts $grid "die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
puts $grid "core [microns [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]"
foreach macro $macros {
  puts $grid "macro $macro"
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $grid "layer [$layer getName] [$layer getDirection] [microns [$layer getPitch]]"
  }
}
set gcells [$block getGCellGrid]
if {$gcells ne "NULL" && [llength [$gcells getGridX]] > 0 && [llength [$gcells getGridY]] > 0} {
  set gcell_columns [$gcells getGridX]
  set gcell_rows [$gcells getGridY]
  if {[lindex $gcell_columns end] < [$die xMax]} {
    lappend gcell_columns [$die xMax]
  }
  if {[lindex $gcell_rows end] < [$die yMax]} {
    lappend gcell_rows [$die yMax]
  }
  puts $grid "gcell_columns [microns $gcell_columns]"
  puts $grid "gcell_rows [microns $gcell_rows]"
}
puts $grid "columns [microns $column_edges]"
puts $grid "rows [microns $row_edges]"
for {set row 0} {$row < $rows} {incr row} {
  puts $grid "values [lrange $densities [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]"
}
close $grid

# figures
set peak_x [expr {($core_left + ($peak_index % $columns + 0.5) * $tile_width) / $dbu}]
set peak_y [expr {($core_bottom + ($peak_index / $columns + 0.5) * $tile_height) / $dbu}]
puts [format "density-map: %s, %d standard cells (no taps, fill or decap), %d macros" \
  $::env(MAP_DB) $cells [llength $macros]]
puts [format "density-map: %d by %d tiles of %.2f by %.2f um over the core, %d with less than half free of macros" \
  $columns $rows [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] [expr {$count - $counted}]]
puts [format "density-map: peak tile density %.1f%% at (%.0f, %.0f) um" [expr {100 * $peak}] $peak_x $peak_y]
puts [format "density-map: %.1f%% of %d tiles above 60%%, %.1f%% above 80%%" \
  [expr {100.0 * $over_60 / $counted}] $counted [expr {100.0 * $over_80 / $counted}]]
puts "density-map: grid written to $::env(MAP_GRID)"
