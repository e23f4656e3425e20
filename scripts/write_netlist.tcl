# Verilog netlist of a flow database, without physical-only cells

foreach name {NETLIST_DB NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write-netlist: FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(NETLIST_DB)]} {
  puts "write-netlist: FAIL cannot read $::env(NETLIST_DB)"
  exit 1
}
read_db $::env(NETLIST_DB)

# Fill, tap, decap and antenna cells have no output pin, so they are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} {
        incr outputs
      }
    }
    if {$outputs == 0} {
      lappend physical [$master getName]
    }
  }
}

# A net that lost its port but kept the port's name would be written as a second driver
# of the port, so it gets a name of its own in the netlist.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[llength [$net getBTerms]] == 0 && [$block findBTerm $name] ne "NULL"} {
    $net rename ${name}_floating
    puts "write-netlist: note: net $name has no port of that name, written as ${name}_floating"
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "write-netlist: $::env(NETLIST_OUT) from $::env(NETLIST_DB), $removed physical-only instances left out"
