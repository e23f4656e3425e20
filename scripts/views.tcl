# Hand-off views of the routed database, one step of make views per session

proc fail {message} {
  puts "views: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
}

proc written {file} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file was not written"
  }
  puts "views: wrote $file"
}

# Edge, layer and position along the edge, from its south or west end, of each pin shape
proc pin_places {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  set places {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set place [list west [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      } elseif {[$box xMax] == [$die xMax]} {
        set place [list east [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      } elseif {[$box yMin] == [$die yMin]} {
        set place [list south [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      } elseif {[$box yMax] == [$die yMax]} {
        set place [list north [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      } else {
        fail "pin [$bterm getName] does not touch the die edge"
      }
      lappend places [list [lindex $place 0] [[$box getTechLayer] getName] [expr {[lindex $place 1] / $micron}]]
    }
  }
  return $places
}

set step [setting VIEWS_STEP]
set database [setting VIEWS_DB]
readable [list $database]
set design pollucite_hbb

switch $step {
  layout {
    set lef [setting VIEWS_LEF]
    set netlist [setting VIEWS_NETLIST]
    set power_netlist [setting VIEWS_POWER_NETLIST]
    source flow/settings.tcl
    read_db $database
    set block [ord::get_db_block]

    # abstract
    write_abstract_lef $lef
    written $lef

    # Every port must have its pin in the abstract, and the supplies only their met5 straps.
    set pins {}
    set pin ""
    set handle [open $lef]
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*PIN\s+(\S+)} $line match pin]} {
        dict set pins $pin {}
      } elseif {[regexp {^\s*END\s+(\S+)} $line match name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line match layer]} {
        dict lappend pins $pin $layer
      }
    }
    close $handle
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![dict exists $pins $name]} {
        fail "the abstract has no pin $name"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [lsort -unique [dict get $pins $name]] ne $supply_pin_layer} {
        fail "supply pin $name is on [lsort -unique [dict get $pins $name]] in the abstract, not on $supply_pin_layer only"
      }
    }
    puts "views: abstract has [dict size $pins] pins for [llength [$block getBTerms]] ports"

    # pin map
    set grouped {}
    dict for {group rule} $pin_groups {
      foreach direction {INPUT OUTPUT} {
        set edges {}
        set layers {}
        set span {}
        set count 0
        foreach bterm [$block getBTerms] {
          set name [$bterm getName]
          if {[$bterm getIoType] ne $direction ||
              [lsearch -exact [lmap port [dict get $rule ports] {string match $port $name}] 1] < 0} {
            continue
          }
          lappend grouped $name
          foreach place [pin_places $bterm] {
            lassign $place edge layer along
            lappend edges $edge
            lappend layers $layer
            lappend span $along
          }
          incr count
        }
        if {$count == 0} {
          continue
        }
        set span [lsort -real $span]
        puts [format "views: pins %s %d %s, %s edge, %s, %.2f to %.2f um" $group $count \
          [string tolower $direction]s [join [lsort -unique $edges] ,] [join [lsort -unique $layers] ,] \
          [lindex $span 0] [lindex $span end]]
      }
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
        fail "port [$bterm getName] is in no pin group"
      }
    }

    # supply pins
    set micron [$block getDbUnitsPerMicron]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set starts {}
      set widths {}
      set xs {}
      set layers {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend starts [expr {[$box yMin] / double($micron)}]
          lappend widths [expr {([$box yMax] - [$box yMin]) / double($micron)}]
          lappend xs [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set starts [lsort -real $starts]
      set xs [lsort -real $xs]
      puts [format "views: supply %s %s %d straps on %s, %s um wide, pitch %.2f um, y %.2f to %.2f um, x %.2f to %.2f um" \
        [$bterm getName] [$bterm getSigType] [llength $starts] [join [lsort -unique $layers] ,] \
        [join [lsort -unique $widths] ,] [expr {[lindex $starts 1] - [lindex $starts 0]}] \
        [lindex $starts 0] [lindex $starts end] [lindex $xs 0] [lindex $xs end]]
    }

    # netlists
    # A net that lost its port but kept the port's name would be written as a second
    # driver of the port, so it gets a name of its own.
    foreach net [$block getNets] {
      set name [$net getName]
      if {[llength [$net getBTerms]] == 0 && [$block findBTerm $name] ne "NULL"} {
        $net rename ${name}_floating
        puts "views: note: net $name has no port of that name, written as ${name}_floating"
      }
    }

    # Fill, tap and decap cells have no signal pin and stay out of the netlist without
    # supplies. Antenna diodes stay in, since the SPEF loads their pins.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        if {$signals == 0} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $netlist
    written $netlist
    write_verilog -include_pwr_gnd $power_netlist
    written $power_netlist
  }

  extract {
    set rules [setting VIEWS_RULES]
    set via_parameters [setting VIEWS_VIA_PARAMETERS]
    set spef [setting VIEWS_SPEF]
    readable [list $rules $via_parameters]
    read_db $database

    # The rules carry no via resistance, and the database holds the flow's correlated
    # values. Each cut gets the kit's typical resistance, as sign-off extracts with.
    set handle [open $via_parameters]
    set parameters [read $handle]
    close $handle
    foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
      if {![regexp "\\+\\s*$parameter\\s*=\\s*(\[0-9.eE+-\]+)" $parameters match ohms]} {
        fail "$via_parameters gives no $parameter"
      }
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      puts "views: $layer $ohms ohm per cut"
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    written $spef
  }

  sdc {
    set liberty [setting VIEWS_LIBERTY]
    set mode_sdc [setting VIEWS_MODE_SDC]
    set sdc [setting VIEWS_SDC]
    readable [concat $liberty $mode_sdc]
    foreach file $liberty {
      read_liberty $file
    }
    source flow/checks.tcl
    read_db $database
    set ::clock_tree_built 1
    if {[catch {read_constraints [list $mode_sdc]} message]} {
      fail $message
    }
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $sdc
    written $sdc
  }

  model {
    set liberty [setting VIEWS_LIBERTY]
    set mode_sdc [setting VIEWS_MODE_SDC]
    set spef [setting VIEWS_SPEF]
    set model [setting VIEWS_MODEL]
    set label [setting VIEWS_LABEL]
    readable [concat $liberty $mode_sdc $spef]
    foreach file $liberty {
      read_liberty $file
    }
    source flow/checks.tcl
    read_db $database
    read_spef $spef

    # write_timing_model adds the driving cell of the clock port to every arc, so the
    # SDC's driving cells are held back until the model is written.
    rename set_driving_cell sdc_set_driving_cell
    set driving_cells {}
    proc set_driving_cell {args} {
      lappend ::driving_cells $args
    }

    # write_timing_model gives no arc to a port whose registers are on a clock generated
    # inside the block, which leaves every DFI port of the core clock without one. The
    # generated clocks are removed for the model, so that the PHY clock reaches the core
    # registers through the mux as in silicon, and are put back for the insertion delays.
    # Only the crossing bounds between core and the other clocks go with them, and those
    # cover internal paths, which the model does not hold.
    rename create_generated_clock sdc_create_generated_clock
    set generated_clocks {}
    proc create_generated_clock {args} {
      lappend ::generated_clocks $args
      sdc_create_generated_clock {*}$args
    }

    set ::clock_tree_built 1
    if {[catch {read_constraints [list $mode_sdc]} message]} {
      fail $message
    }
    puts "views: [llength $driving_cells] set_driving_cell commands held back from the model"
    set_propagated_clock [all_clocks]
    foreach clock [all_clocks] {
      if {[get_property $clock is_generated]} {
        puts "views: generated clock [get_name $clock] left out of the model"
        delete_generated_clock $clock
      }
    }

    set library ${design}_$label
    write_timing_model -library_name $library -cell_name $design $model
    written $model

    # The model must have a pin for every port. Ports without an arc are listed by bus.
    set arcs {}
    set pin ""
    set handle [open $model]
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line match pin]} {
        dict set arcs $pin 0
      } elseif {$pin ne "" && [regexp {^\s*timing\(\)} $line]} {
        dict set arcs $pin 1
      }
    }
    close $handle
    set buses {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {![dict exists $arcs $name]} {
        fail "the model of $label has no pin $name"
      }
      dict lappend buses [regsub {\[[0-9]+\]$} $name {}] $name
    }
    set without {}
    dict for {bus bits} $buses {
      set open {}
      foreach bit $bits {
        if {![dict get $arcs $bit]} {
          lappend open $bit
        }
      }
      if {[llength $open] == [llength $bits]} {
        lappend without $bus
      } else {
        lappend without {*}$open
      }
    }
    puts "views: model $label has no arc on [join [lsort -dictionary $without] {, }]"

    # insertion delay
    # Each clock's rising edge from its port to the register clock pins, with the SDC's
    # driving cells and without its derates, as the tree script measures it. For a
    # generated clock the network latency already counts from the master's port, and the
    # report's total adds the source latency a second time, so only the network part is used.
    foreach arguments $driving_cells {
      sdc_set_driving_cell {*}$arguments
    }
    foreach arguments $generated_clocks {
      sdc_create_generated_clock {*}$arguments
    }
    set_propagated_clock [all_clocks]
    unset_timing_derate
    sta::redirect_string_begin
    report_clock_latency -digits 3
    set report [sta::redirect_string_end]
    set clock ""
    set edge ""
    foreach line [split $report "\n"] {
      if {[regexp {^Clock (\S+)} $line match clock]} {
        set edge ""
      } elseif {[regexp {^(rise|fall) -> } $line match edge]} {
        continue
      } elseif {$edge ne "rise"} {
        continue
      } elseif {[regexp {^\s*(-?[0-9.]+)\s{3,}network latency (\S+)} $line match earliest earliest_pin]} {
        continue
      } elseif {[regexp {^\s*(-?[0-9.]+) network latency (\S+)} $line match latest latest_pin]} {
        continue
      } elseif {[regexp {^-+$} $line]} {
        set sources {}
        foreach source [get_property [get_clocks $clock] sources] {
          set name [get_full_name $source]
          set bterm [[ord::get_db_block] findBTerm $name]
          if {$bterm ne "NULL"} {
            lassign [lindex [pin_places $bterm] 0] side layer along
            set name [format "%s (%s edge, %s, %.2f um)" $name $side $layer $along]
          }
          lappend sources $name
        }
        if {[get_property [get_clocks $clock] is_generated]} {
          set sources [list "generated at [join $sources ,]"]
        }
        puts [format "views: insertion %s %s from %s, %.3f ns at %s, %.3f ns at %s" $label $clock \
          [join $sources ,] $earliest $earliest_pin $latest $latest_pin]
        set edge ""
      }
    }
  }

  default {
    fail "unknown step $step"
  }
}

puts "views: done $step"
