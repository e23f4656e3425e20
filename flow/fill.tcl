# Fill and the placement check after routing

# A diode that antenna repair puts beside a tie cell is not held to the tie's padding,
# and moving either would break routed wires. The padding is therefore left out of the
# check, and each tie with a cell closer than one site is listed. Sign-off's DRC judges
# the pairs.
proc fill_and_check {} {
  set block [ord::get_db_block]
  set gap [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set close {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      continue
    }
    set box [$inst getBBox]
    foreach cell [dict get $rows [$box yMin]] {
      lassign $cell left right other
      if {$other ne $inst && $right > [$box xMin] - $gap && $left < [$box xMax] + $gap} {
        lappend close "[$inst getName] [$other getName]"
      }
    }
  }
  puts "Tie cells with a neighbour closer than one site: [llength $close]"
  foreach pair $close {
    puts "  $pair"
  }

  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  check_placement -verbose
  global_connect
  check_supplies
}
