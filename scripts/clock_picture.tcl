# Geometry of the core clock tree below the mux output, for clock_picture.py

proc fail {message} {
  puts "clock-picture: FAIL $message"
  exit 1
}

proc microns {args} {
  global dbu
  set result {}
  foreach value $args {
    lappend result [format %.3f [expr {double($value) / $dbu}]]
  }
  return $result
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [center [[$iterm getInst] getBBox]]
  }
  return [list $x $y]
}

proc clock_cell {master} {
  return [regexp {__(clk)?(buf|inv|dlybuf)|__dlygate|dlclkp} [$master getName]]
}

proc clock_gate {master} {
  return [regexp {dlclkp} [$master getName]]
}

foreach name {CLOCK_PICTURE_DB CLOCK_PICTURE_ROOT CLOCK_PICTURE_PORTS CLOCK_PICTURE_GEOMETRY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(CLOCK_PICTURE_DB)
if {![file readable $database] || [file size $database] == 0} {
  fail "cannot read $database"
}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $database"
}
set dbu [$block getDbUnitsPerMicron]

# mux output
set root $::env(CLOCK_PICTURE_ROOT)
set root_inst [$block findInst [file dirname $root]]
if {$root_inst eq "NULL"} {
  fail "no instance [file dirname $root] for the clock root $root"
}
set root_iterm [$root_inst findITerm [file tail $root]]
if {$root_iterm eq "NULL" || [$root_iterm getNet] eq "NULL"} {
  fail "no net on the clock root $root"
}
if {![$root_iterm isOutputSignal]} {
  fail "the clock root $root is not an output pin"
}

set out [open $::env(CLOCK_PICTURE_GEOMETRY) w]
puts $out "source $database"
set die [$block getDieArea]
puts $out "die [microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
}
set root_location [pin_location $root_iterm]
puts $out "mux $root [microns {*}$root_location]"

# tree below the mux
# Each queue entry is a net, its branch (the nearest clock gate above, or the root) and the
# location of its driver pin. A net is drawn as a star from that pin to every load.
set queue [list [list [$root_iterm getNet] $root $root_location]]
set head 0
set nets 0
set buffers 0
set gates 0
set sinks 0
while {$head < [llength $queue]} {
  lassign [lindex $queue $head] net branch driver
  incr head
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  incr nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set load [pin_location $iterm]
    if {![clock_cell $master]} {
      puts $out "wire $branch leaf [microns {*}$driver {*}$load]"
      incr sinks
      continue
    }
    puts $out "wire $branch tree [microns {*}$driver {*}$load]"
    set child $branch
    if {[clock_gate $master]} {
      set child [$inst getName]
      puts $out "gate [$inst getName] $branch [microns {*}[center [$inst getBBox]]]"
      incr gates
    } else {
      puts $out "buffer $branch [microns {*}[center [$inst getBBox]]]"
      incr buffers
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $child [pin_location $output]]
      }
    }
  }
}
if {$sinks == 0} {
  close $out
  fail "no clock net with a register pin below $root"
}

# source trunks
# The path from each PHY clock port is searched through buffers and simple gates only, so
# that the mux's own synchronizer flops on the same nets are not taken for the trunk.
proc trunk {net driver depth} {
  global root_inst
  set edges {}
  if {$depth > 6} {
    return $edges
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set load [pin_location $iterm]
    if {$inst eq $root_inst} {
      lappend edges [list {*}$driver {*}$load]
      continue
    }
    if {![regexp {__(clk)?(buf|inv|dlybuf|nand|nor|and|or|mux)[0-9_]} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set below [trunk [$output getNet] [pin_location $output] [expr {$depth + 1}]]
        if {[llength $below]} {
          lappend edges [list {*}$driver {*}$load] {*}$below
        }
      }
    }
  }
  return $edges
}

foreach name $::env(CLOCK_PICTURE_PORTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    close $out
    fail "no clock port $name"
  }
  set location [center [$bterm getBBox]]
  puts $out "port $name [microns {*}$location]"
  set edges [trunk [$bterm getNet] $location 0]
  if {![llength $edges]} {
    close $out
    fail "no path from port $name to $root"
  }
  foreach edge $edges {
    puts $out "wire $name source [microns {*}$edge]"
  }
}
close $out

puts "clock-picture: $database, $nets clock nets below $root"
puts "clock-picture: $gates clock gates, $buffers buffers, $sinks sink pins"
puts "clock-picture: geometry written to $::env(CLOCK_PICTURE_GEOMETRY)"
