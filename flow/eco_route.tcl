# Routing of the ECO: the nets that the mode sessions changed, then antennas, fill and
# extraction
#
# INPUT_DB is the last mode session's database, OUTPUT the name of the result in FLOW_DIR
# (OUTPUT.odb, OUTPUT.def and OUTPUT_rc*.spef), and ANTENNA_ROUNDS the number of diode
# rounds. The first of the two ECO rounds takes none, since the second routes again.

set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
source flow/checks.tcl
source flow/libraries.tcl
set output $::env(OUTPUT)
# A try that ended with router markers left its routed database; the next try starts
# from it and routes only the nets that the markers name (see check_route_markers).
set partial $flow_dir/${output}_partial.odb
set resume [file exists $partial]
if {$resume} {
  read_db $partial
} else {
  read_db $::env(INPUT_DB)
}
source flow/cell_setup.tcl
set ::clock_tree_built 1
read_constraints {constraints/fast.sdc flow/scan_free.sdc}
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $flow_dir/reports
set block [ord::get_db_block]
set antenna_rounds $::env(ANTENNA_ROUNDS)

# Detailed routing of the ECO. The router can stop with DRT-1231 on a pin of an untouched
# net that a new or resized neighbour has left without an access point (run r07_closure,
# after 51 hold buffers). The pin's net is then written to INPUT_DB.access and the
# session fails; the make recipe runs it again, and the listed nets are routed anew
# with the changed ones. A second detailed_route in the failed session did not converge
# (18,227 violations after eleven iterations in run r07_closure).
proc route_eco {report} {
  global flow_dir block
  set tee $flow_dir/reports/eco_route_tee.txt
  utl::teeFileBegin $tee
  set failed [catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter $::route_iterations} message]
  utl::teeFileEnd
  if {!$failed} {
    check_route_markers $report
    return
  }
  set handle [open $tee]
  set text [read $handle]
  close $handle
  if {$message eq "DRT-1231" && [regexp {Pin (\S+) does not have access point} $text -> pin]} {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set handle [open $::env(INPUT_DB).access a]
      puts $handle [$net getName]
      close $handle
      close [open $::env(INPUT_DB).retry w]
      error "pin $pin has no access point: net [$net getName] is listed for the next try"
    }
  }
  error "detailed routing failed: $message"
}

# Violations left by the router. In run r09_closure the first round's route held two
# met1 shorts from its 31st iteration on, and its iterations grew to 20 minutes each; it
# was stopped in its 57th. The router now stops after route_iterations (the ECO routes of
# run r08_closure ended in 9 to 22). The routed database is then written as
# OUTPUT_partial.odb, the nets that the markers name are listed beside it and in
# INPUT_DB.access, and the session fails; the make recipe runs it again, and that try
# starts from the partial database and routes only those nets anew (rerouting all the
# ECO's nets again took 32 minutes a try and ended with one to three markers in the same
# place). A marker whose nets cannot be read fails the session without a retry.
set ::route_iterations 25
proc check_route_markers {report} {
  global block
  if {![file exists $report]} {
    error "the router wrote no violation report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers == 0} {
    return
  }
  set names {}
  set boxes {}
  set number {\s*(-?[0-9.]+)\s*}
  set pattern "srcs:(\[^\n\]*)\n\\s*bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)"
  foreach {line sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    set box_nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      regsub {^net:} $source {} source
      foreach candidate [list $source [string map {[ \\[ ] \\]} $source] [string map {\\ {}} $source]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend box_nets [$net getName]
          if {[$net getName] ni $names} {
            lappend names [$net getName]
          }
          break
        }
      }
    }
    lappend boxes [list $layer $x1 $y1 $x2 $y2 $box_nets]
  }
  if {[llength $names] == 0 || [llength $boxes] != $markers} {
    error "the router left $markers violations and [llength $boxes] boxes with [llength $names] signal nets could be read from $report"
  }
  set handle [open $::env(INPUT_DB).access a]
  puts $handle [join $names "\n"]
  close $handle
  global partial
  write_db $partial
  set handle [open $partial.markers w]
  puts $handle [join $names "\n"]
  close $handle
  set handle [open $partial.boxes w]
  puts $handle [join $boxes "\n"]
  close $handle
  close [open $::env(INPUT_DB).retry w]
  error "the router left $markers violations: nets [join $names {, }] are listed for the next try"
}

# Room at the markers of a resumed try. In run r09_closure the kept-database tries left
# the same two met1 shorts for 36 iterations among the DFI port registers at the east
# edge: the D and SCE pins of one sdfrtp_4 against each other, and an SCE pin against a
# neighbouring register's output, with every other net there fixed. Before a resumed try,
# each standard cell whose outline holds a marker and that has a pin on one of its nets
# is mirrored about its vertical axis in place (a legal orientation in its row, as the
# detailed placer's mirroring uses), so that its pins meet the tracks anew; every signal
# and clock net of a mirrored cell, and every signal net with a pin on a cell within
# marker_window of a marker, is routed anew. Each resumed try mirrors again what its
# markers name, so a cell mirrored twice is back in its first orientation.
set ::marker_window 5.0
proc mend_marker_places {boxes_file} {
  global block
  if {![file exists $boxes_file]} {
    error "the kept database has no marker boxes $boxes_file"
  }
  set handle [open $boxes_file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set dbu [$block getDbUnitsPerMicron]
  set mirror {R0 MY MY R0 MX R180 R180 MX}
  set mirrored {}
  set extra {}
  foreach line $lines {
    lassign $line layer x1 y1 x2 y2 box_nets
    set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    set window [expr {round($::marker_window * $dbu)}]
    foreach inst [$block getInsts] {
      set outline [$inst getBBox]
      if {[$outline xMax] < [lindex $box 0] - $window || [$outline xMin] > [lindex $box 2] + $window ||
          [$outline yMax] < [lindex $box 1] - $window || [$outline yMin] > [lindex $box 3] + $window} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      set inst_nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend inst_nets $net
        }
      }
      set holds [expr {[$outline xMin] <= [lindex $box 0] && [$outline xMax] >= [lindex $box 2] &&
                       [$outline yMin] <= [lindex $box 1] && [$outline yMax] >= [lindex $box 3]}]
      set on_marker 0
      foreach net $inst_nets {
        if {[$net getName] in $box_nets} {
          set on_marker 1
        }
      }
      if {$holds && $on_marker && [$inst getName] ni $mirrored} {
        set orient [$inst getOrient]
        if {![dict exists $mirror $orient]} {
          error "marker cell [$inst getName] has orientation $orient, which has no mirror here"
        }
        set x0 [$outline xMin]
        set y0 [$outline yMin]
        $inst setOrient [dict get $mirror $orient]
        set moved [$inst getBBox]
        set location [$inst getLocation]
        $inst setLocation [expr {[lindex $location 0] + $x0 - [$moved xMin]}] [expr {[lindex $location 1] + $y0 - [$moved yMin]}]
        set moved [$inst getBBox]
        if {[$moved xMin] != $x0 || [$moved yMin] != $y0} {
          error "marker cell [$inst getName] moved when mirrored"
        }
        lappend mirrored [$inst getName]
        puts "Marker at $layer ($x1 $y1): [$inst getName] ([$master getName]) mirrored from $orient to [$inst getOrient]"
        foreach net $inst_nets {
          lappend extra [$net getName]
        }
      } else {
        foreach net $inst_nets {
          if {[$net getSigType] ne "CLOCK"} {
            lappend extra [$net getName]
          }
        }
      }
    }
  }
  # A marker that lies in no cell with a pin on its nets (a wire against a rail or
  # between two wires, as in run r10_closure) mirrors nothing; its nets and their
  # neighbours are still routed anew.
  upvar #0 names names
  set added 0
  foreach name [lsort -unique $extra] {
    if {$name ni $names} {
      lappend names $name
      incr added
    }
  }
  puts "Markers: [llength $mirrored] cells mirrored, $added nets near the markers added"
}

# changed nets
# A resumed try takes only the nets of the last try's markers and of pins without access.
if {$resume} {
  set handle [open $partial.markers]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  puts "Resuming from $partial"
  mend_marker_places $partial.boxes
} else {
  set handle [open $::env(INPUT_DB).nets]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
}
if {[file exists $::env(INPUT_DB).access]} {
  set handle [open $::env(INPUT_DB).access]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  close $handle
}
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO net $name is not in the database"
  }
  lappend nets $net
}
puts "ECO nets to route: [llength $nets]"

# global route
# Incremental routing takes only the nets that change after it starts, and it skipped
# nets that an earlier session had created (run r06_closure left 96 of them unrouted).
# Each listed net is therefore made again in this session, under its own name and with
# its own type and rule, and its pins move to it.
# A round that changed no net routes nothing.
# A listed net that still has its wires (a net of a router marker or of a pin without
# access, untouched by the mode sessions) only loses them: in run r09_closure making one
# such net again (net17910, a two-pin net between two port buffers) stopped the global
# router with a segmentation fault in its update of dirty routes.
if {[llength $nets]} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      continue
    }
    set name [$net getName]
    set copy [odb::dbNet_create $block ${name}_eco]
    $copy setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $copy setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $copy
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $copy
    }
    odb::dbNet_destroy $net
    $copy rename $name
  }
  global_route -end_incremental -congestion_report_file $flow_dir/reports/${output}_congestion.rpt

  # detailed route
  route_eco $flow_dir/reports/${output}_drc.rpt
  write_db $flow_dir/${output}_detail.odb
}

# antennas
# Each round of diodes sends the router over the nets that they touch. Run r08_closure
# left 13 nets after three rounds without margin, most barely over the ratio (the worst,
# an SRAM write enable on met4, at 14,457 against 13,563), since a round adds only what
# the ratio asks and the new route lengthens some wires again. Each round now repairs to
# 10% under the ratio.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
  route_eco $flow_dir/reports/${output}_drc.rpt
}
check_antennas -report_file $flow_dir/reports/${output}_antennas.rpt

# fill
source flow/fill.tcl
fill_and_check
write_db $flow_dir/$output.odb
write_def $flow_dir/$output.def

# extracted timing
source flow/extract.tcl
extract_corners $flow_dir/$output
report_worst_slack -max
report_tns
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
