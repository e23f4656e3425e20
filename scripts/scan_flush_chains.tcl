# Scan chains of a flow database, traced from scan_in to scan_out through SCD and Q

proc fail {message} {
  puts "scan-flush: FAIL $message"
  exit 1
}

foreach name {SCAN_FLUSH_DB SCAN_FLUSH_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(SCAN_FLUSH_DB)
if {![file readable $database]} {
  fail "cannot read $database"
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $database
set block [ord::get_db_block]

# clock of every scan flop
# The fast-mode constraints name the trees: core below the mux, hb_ck and ring_ck.
source flow/checks.tcl
if {[catch {read_constraints constraints/fast.sdc} message]} {
  fail $message
}
set flop_clock {}
foreach clock {core hb_ck ring_ck} {
  foreach cell [all_registers -clock $clock -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $flop_clock $name]} {
      dict set flop_clock $name "[dict get $flop_clock $name]+$clock"
    } else {
      dict set flop_clock $name $clock
    }
  }
}

proc scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}

# Loads of a net that continue the chain: SCD pins and scan_out ports, found through
# buffers and inverters. Each entry is {kind name inverted}.
proc chain_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [scan_flop $inst]} {
      lappend found [list flop [$inst getName] $inverted]
      continue
    }
    if {[regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
      set polarity $inverted
      set output X
    } elseif {[regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
      set polarity [expr {!$inverted}]
      set output Y
    } else {
      continue
    }
    set next [[$inst findITerm $output] getNet]
    if {$next ne "NULL"} {
      lappend found {*}[chain_loads $next $polarity]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  return $found
}

# chains
set faults {}
set chained {}
set report {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "chain $chain: scan_in\[$chain\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set inverted 0
  set members {}
  set clocks {}
  set end ""
  while {1} {
    set loads [chain_loads $net $inverted]
    if {[llength $loads] != 1} {
      set from [expr {[llength $members] ? "[lindex $members end 0]/Q" : "scan_in\[$chain\]"}]
      set names [lmap load $loads {lindex $load 1}]
      lappend faults "chain $chain: $from reaches [llength $loads] chain inputs ([join $names {, }])"
      break
    }
    lassign [lindex $loads 0] kind name inverted
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {[dict exists $chained $name]} {
      lappend faults "chain $chain: $name is reached twice"
      break
    }
    dict set chained $name $chain
    set clock [expr {[dict exists $flop_clock $name] ? [dict get $flop_clock $name] : "none"}]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    lappend members [list $name $inverted]
    set net [[[$block findInst $name] findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain: $name/Q is not connected"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at $end"
  }
  if {[llength $clocks] != 1} {
    lappend faults "chain $chain: flops on [join $clocks {, }]"
  }
  lappend report [list $chain [join $clocks +] [llength $members] $inverted $members]
}

# every scan flop on a chain
set scanned 0
set missing {}
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && [$inst findITerm SCD] ne "NULL"} {
    incr scanned
    if {![dict exists $chained [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
}
if {[llength $missing]} {
  lappend faults "[llength $missing] scan flops are on no chain, first [lindex $missing 0]"
}

set channel [open $::env(SCAN_FLUSH_CHAINS) w]
foreach entry $report {
  lassign $entry chain clock length inverted members
  puts $channel "chain $chain clock $clock length $length inverted $inverted"
  foreach member $members {
    puts $channel "flop $chain [lindex $member 1] [lindex $member 0]"
  }
}
close $channel

foreach entry $report {
  lassign $entry chain clock length inverted
  puts "scan-flush: traced chain $chain clock $clock length $length[expr {$inverted ? { inverted} : {}}]"
}
puts "scan-flush: $scanned scan flops, [dict size $chained] on the chains"
if {[llength $faults]} {
  foreach message $faults {
    puts "scan-flush: FAIL $message"
  }
  exit 1
}
