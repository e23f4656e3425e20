# Utilization of the layout against the plan: cells, taps and macros over the core

proc fail {message} {
  puts "utilization: FAIL $message"
  exit 1
}

foreach name {UTILIZATION_DB UTILIZATION_PLAN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(UTILIZATION_DB) $::env(UTILIZATION_PLAN)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
source $::env(UTILIZATION_PLAN)
foreach name {plan_die plan_core plan_utilization_max} {
  if {![info exists $name]} {
    fail "the plan sets no $name"
  }
}

read_db $::env(UTILIZATION_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $::env(UTILIZATION_DB)"
}
set dbu [$block getDbUnitsPerMicron]

# outline
set faults {}
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  set width [expr {double([$box dx]) / $dbu}]
  set height [expr {double([$box dy]) / $dbu}]
  lassign [set plan_$name] plan_width plan_height
  puts [format "utilization: %s %.2f by %.2f um (%.0f um2), plan %.2f by %.2f um" $name $width $height \
    [expr {$width * $height}] $plan_width $plan_height]
  if {abs($width - $plan_width) > 0.005 || abs($height - $plan_height) > 0.005} {
    lappend faults "$name is not the fixed outline"
  }
}

# areas
# Fill, decap and antenna diodes are left out, as physical cells.
set areas {cells 0.0 taps 0.0 macros 0.0 physical 0.0}
set counts {cells 0 taps 0 macros 0 physical 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} ||
            [string match *__decap_* $name] || [string match *__fill_* $name] || [string match *__diode_* $name]} {
    set kind physical
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
dict for {kind area} $areas {
  puts [format "utilization: %-8s %6d instances, %12.1f um2" $kind [dict get $counts $kind] $area]
}
if {[dict get $counts cells] == 0 || [dict get $counts macros] == 0 || [dict get $counts taps] == 0} {
  lappend faults "the layout lacks cells, taps or macros"
}
set utilization [expr {([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
puts [format "utilization: cells, taps and macros fill %.2f%% of the core, plan at most %.1f%%" \
  [expr {100 * $utilization}] [expr {100 * $plan_utilization_max}]]
if {$utilization > $plan_utilization_max} {
  lappend faults [format "utilization %.2f%% is over the plan's %.1f%%" [expr {100 * $utilization}] \
    [expr {100 * $plan_utilization_max}]]
}

if {[llength $faults]} {
  fail [join $faults "; "]
}
puts "utilization: PASS"
