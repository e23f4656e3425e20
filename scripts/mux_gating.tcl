# Clock-gating setup and hold of the core clock mux's PHY NANDs, one corner per session

proc fail {message} {
  puts "mux-gating: FAIL $message"
  exit 1
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

foreach name {MUX_GATING_DB MUX_GATING_CORNER MUX_GATING_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(MUX_GATING_DB)
set corner $::env(MUX_GATING_CORNER)
set sdc_file $::env(MUX_GATING_SDC)
set spef_file [expr {[info exists ::env(MUX_GATING_SPEF)] ? $::env(MUX_GATING_SPEF) : ""}]
foreach file [list $database $sdc_file {*}$spef_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Liberty of the corner
# The SRAMs have only a typical view. They are read so that the macros are not black boxes.
set cell_views {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95}
if {![dict exists $cell_views $corner]} {
  fail "unknown corner $corner"
}
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $liberty_dir/[dict get $cell_views $corner].lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

# design and constraints
source flow/checks.tcl
read_db $database
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[catch {read_constraints [list $sdc_file]} message]} {
  fail $message
}
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "mux-gating: $corner corner, $database, $parasitics"

# checks at each NAND
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set nands {
  u_clocks.u_core_mux.u_nand_fast.u_nand dfi_fast
  u_clocks.u_core_mux.u_nand_slow.u_nand dfi_slow
}

set faults {}
dict for {nand clock} $nands {
  set enable_pin [get_pins -quiet $nand/B]
  if {$enable_pin eq ""} {
    fail "no pin $nand/B"
  }
  report_checks -to $enable_pin -path_delay min_max -format full_clock_expanded -digits 3

  set slacks {}
  set flop ""
  set path_ends [find_timing_paths -to $enable_pin -path_delay min_max -group_path_count 20 -endpoint_path_count 20]
  foreach path_end $path_ends {
    if {![$path_end is_gated_clock] || [get_name [$path_end target_clk]] ne $clock} {
      continue
    }
    set role [$path_end check_role]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "$nand: $role slack is not a number: $slack"
    }
    if {![dict exists $slacks $role] || $slack < [dict get $slacks $role]} {
      dict set slacks $role $slack
      set flop [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
    }
  }

  foreach role {{clock gating setup} {clock gating hold}} {
    if {![dict exists $slacks $role]} {
      fail "$nand: no $role check against $clock"
    }
    if {[dict get $slacks $role] < 0.0} {
      lappend faults "$nand: $role slack [format %.3f [dict get $slacks $role]] ns is negative"
    }
  }

  # The enable flop should sit beside its NAND, on the same local clock net.
  set nand_inst [$block findInst $nand]
  set flop_inst [$block findInst $flop]
  if {$nand_inst eq "NULL" || $flop_inst eq "NULL"} {
    fail "$nand: enable flop not found"
  }
  lassign [center $nand_inst] nand_x nand_y
  lassign [center $flop_inst] flop_x flop_y
  set distance [expr {(abs($nand_x - $flop_x) + abs($nand_y - $flop_y)) / double($microns)}]
  set nand_net [[[$nand_inst findITerm A] getNet] getName]
  set flop_net [[[$flop_inst findITerm CLK_N] getNet] getName]

  puts [format "mux-gating: %s %s setup %.3f ns hold %.3f ns" $corner $nand \
    [dict get $slacks {clock gating setup}] [dict get $slacks {clock gating hold}]]
  puts [format "mux-gating: %s enable flop %s, %.1f um apart, clock nets %s and %s" $nand $flop $distance \
    $nand_net $flop_net]
}

if {[llength $faults]} {
  fail [join $faults "; "]
}
puts "mux-gating: PASS $corner"
