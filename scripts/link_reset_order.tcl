# Order of a link reset on the far side: the link synchronizer against the pointer synchronizers

proc fail {message} {
  puts "link-reset-order: FAIL $message"
  exit 1
}

foreach name {LINK_ORDER_DB LINK_ORDER_SDC LINK_ORDER_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(LINK_ORDER_DB)
set sdc_file $::env(LINK_ORDER_SDC)
set corner $::env(LINK_ORDER_CORNER)
set spef_file [expr {[info exists ::env(LINK_ORDER_SPEF)] ? $::env(LINK_ORDER_SPEF) : ""}]
foreach file [list $database $sdc_file {*}$spef_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set corners {ss ss_100C_1v60 ff ff_n40C_1v95}
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner"
}

# least margin, in ns, for the capture aperture of a synchronizer flop
set aperture 0.05

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corners $corner].lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
# The timer follows paths through the flops' asynchronous clear only when asked to before
# the design is read.
set sta_preset_clear_arcs_enabled 1
source flow/checks.tcl
read_db $database
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
if {[catch {read_constraints [list $sdc_file]} message]} {
  fail $message
}
set_propagated_clock [all_clocks]

# The pins' own bound and hold exception are dropped, and their fall is time zero
set reset_pins [get_ports {hb_rst_n dfi_rst_n}]
unset_path_exceptions -from $reset_pins -setup
unset_path_exceptions -from $reset_pins -hold
set_input_delay 0 -clock hb_ck $reset_pins
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
unset_timing_derate
puts "link-reset-order: $corner corner, $database, $sdc_file"

# Latest arrival of a data pin from a port, or earliest, with no constraint applied
proc port_arrival {port pin kind} {
  set paths [find_timing_paths -from [get_ports $port] -to $pin -path_delay $kind -unconstrained -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no path from $port to [get_full_name $pin]"
  }
  return [expr {[[lindex $paths 0] data_arrival_time] * 1e9}]
}

# Arrival of the rising edge at a register's clock pin, after the edge at its source port
proc clock_arrival {clock_pin} {
  set paths [[lindex [$clock_pin vertices] 0] path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\(clock (?:prop|ideal)\)} [$path tag]]} {
      set clock [lindex [regexp -inline {^\S+ \S+ \S+ (\S+) } [$path tag]] 1]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  if {$arrival eq ""} {
    fail "no clock at [get_full_name $clock_pin]"
  }
  return $arrival
}

proc flop_pin {pattern name} {
  set pins [get_pins -quiet $pattern/$name]
  if {[llength $pins] == 0} {
    fail "no pin $pattern/$name"
  }
  return $pins
}

# Each row: the reset pin, the far side's link synchronizer, and the far side's pointer
# synchronizers that see the near side's pointers jump.
set rows {
  hb_rst_n {u_clocks.u_core_link_reset.meta*} {u_cmd_fifo.gen_wptr_sync*.u_wptr_sync.meta* u_wdat_fifo.gen_wptr_sync*.u_wptr_sync.meta* u_rret_fifo.gen_rptr_sync*.u_rptr_sync.meta*}
  dfi_rst_n {u_clocks.u_hb_link_reset.meta*} {u_cmd_fifo.gen_rptr_sync*.u_rptr_sync.meta* u_wdat_fifo.gen_rptr_sync*.u_rptr_sync.meta* u_rret_fifo.gen_wptr_sync*.u_wptr_sync.meta*}
}

set failed 0
foreach {port link_pattern pointer_patterns} $rows {
  set link_d [flop_pin $link_pattern D]
  set link_time [expr {[port_arrival $port $link_d max] - [clock_arrival [flop_pin $link_pattern CLK]]}]
  set worst ""
  foreach pattern $pointer_patterns {
    foreach d_pin [flop_pin $pattern D] {
      set flop [get_cells -of_objects $d_pin]
      set clock_pin [get_pins [get_full_name $flop]/CLK]
      set time [expr {[port_arrival $port $d_pin min] - [clock_arrival $clock_pin]}]
      if {$worst eq "" || $time < [lindex $worst 0]} {
        set worst [list $time [get_full_name $flop]]
      }
    }
  }
  set margin [expr {[lindex $worst 0] - $link_time}]
  puts [format "link-reset-order: %s link synchronizer %.3f ns, earliest pointer %.3f ns (%s), margin %.3f ns" \
    $port $link_time [lindex $worst 0] [lindex $worst 1] $margin]
  if {$margin < $aperture} {
    puts "link-reset-order: FAIL $port margin [format %.3f $margin] ns is under $aperture ns"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "link-reset-order: PASS $corner"
