# Standard-cell power of the netlist for one simulated activity, typical corner, fast mode

proc fail {message} {
  puts "idle-power: FAIL $message"
  exit 1
}

foreach name {IDLE_POWER_DB IDLE_POWER_STATE IDLE_POWER_VCD IDLE_POWER_SCOPE IDLE_POWER_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set state $::env(IDLE_POWER_STATE)
set spef_file [expr {[info exists ::env(IDLE_POWER_SPEF)] ? $::env(IDLE_POWER_SPEF) : ""}]
set estimate [expr {[info exists ::env(IDLE_POWER_ESTIMATE)] && $::env(IDLE_POWER_ESTIMATE) eq "1"}]
foreach file [list $::env(IDLE_POWER_DB) $::env(IDLE_POWER_VCD) {*}$spef_file] {
  if {![file readable $file]} {
    fail "$state: cannot read $file"
  }
}
if {$spef_file eq "" && !$estimate} {
  fail "$state: no SPEF given"
}

# typical views
set corner tt_025C_1v80
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $liberty_dir/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

# design, clocks and parasitics
source flow/checks.tcl
read_db $::env(IDLE_POWER_DB)
if {[catch {read_constraints constraints/fast.sdc} message]} {
  fail "$state: $message"
}
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} message]} {
    fail "$state: $message"
  }
  set parasitics "SPEF $spef_file"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
  puts "idle-power: NOTE **********************************************************************"
  puts "idle-power: NOTE $state: no SPEF, wire parasitics are a placement estimate (development only)"
  puts "idle-power: NOTE **********************************************************************"
}

# activity
if {[catch {read_vcd -scope $::env(IDLE_POWER_SCOPE) $::env(IDLE_POWER_VCD)} message]} {
  fail "$state: $message"
}
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]
if {![regexp {vcd\s+([0-9]+)} $annotation -> annotated] || ![regexp {unannotated\s+([0-9]+)} $annotation -> unannotated]} {
  fail "$state: unparsed activity annotation: [string trim $annotation]"
}

# Antenna diodes have no function, so the simulated netlist leaves them out and their
# pins get no activity. They are taken out of the unannotated count.
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *__diode_* [[$inst getMaster] getName]]} {
    incr diodes
  }
}
if {$diodes > $unannotated} {
  fail "$state: $diodes antenna diodes but only $unannotated unannotated pins"
}
set unannotated [expr {$unannotated - $diodes}]
puts "idle-power: $state: $diodes antenna diode pins left out of the activity count"

# power by group
# The SRAM macros are left out, so the figure is the standard cells' alone.
set report_file [file rootname $::env(IDLE_POWER_RESULT)].json
report_power -format json -digits 6 > $report_file
report_power -digits 6
package require json
set channel [open $report_file]
set groups [json::json2dict [read $channel]]
close $channel
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group total]} {
    fail "$state: the power report has no $group total"
  }
}
set total [dict get $groups Total total]
set macros [dict get $groups Macro total]
set cells [expr {$total - $macros}]

set channel [open $::env(IDLE_POWER_RESULT) w]
foreach {key value} [list state $state standard_cells $cells total $total macros $macros \
  sequential [dict get $groups Sequential total] combinational [dict get $groups Combinational total] \
  clock [dict get $groups Clock total] annotated $annotated unannotated $unannotated \
  corner $corner parasitics $parasitics vcd $::env(IDLE_POWER_VCD)] {
  puts $channel "$key $value"
}
close $channel
puts [format "idle-power: %s standard cells %.4f mW (macros %.4f mW left out), %s pins annotated, %s not, %s, %s" \
  $state [expr {$cells * 1e3}] [expr {$macros * 1e3}] $annotated $unannotated $corner $parasitics]
