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
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      regsub {^net:} $source {} source
      foreach candidate [list $source [string map {[ \\[ ] \\]} $source] [string map {\\ {}} $source]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $names} {
          lappend names [$net getName]
          break
        }
      }
    }
  }
  if {[llength $names] == 0} {
    error "the router left $markers violations and no signal net could be read from $report"
  }
  set handle [open $::env(INPUT_DB).access a]
  puts $handle [join $names "\n"]
  close $handle
  global partial
  write_db $partial
  set handle [open $partial.markers w]
  puts $handle [join $names "\n"]
  close $handle
  close [open $::env(INPUT_DB).retry w]
  error "the router left $markers violations: nets [join $names {, }] are listed for the next try"
}

# changed nets
# A resumed try takes only the nets of the last try's markers and of pins without access.
if {$resume} {
  set handle [open $partial.markers]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  puts "Resuming from $partial"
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
