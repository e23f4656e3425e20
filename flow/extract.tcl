# Extraction at the three corners, with the rules and via resistances that sign-off uses

# The rules carry no via resistance, so each cut gets the kit's typical value.
proc set_via_resistances {} {
  set parameters_file $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice
  set handle [open $parameters_file]
  set parameters [read $handle]
  close $handle
  foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
    if {![regexp "\\+\\s*$parameter\\s*=\\s*(\[0-9.eE+-\]+)" $parameters match ohms]} {
      error "$parameters_file gives no $parameter"
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Writes PREFIX_rcmax.spef, _rcnom.spef and _rcmin.spef and reads each into its corner.
proc extract_corners {prefix} {
  set_via_resistances
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  foreach {corner rules} {slow max typical nom fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef ${prefix}_rc$rules.spef
  }
  foreach {corner rules} {slow max typical nom fast min} {
    read_spef -corner $corner ${prefix}_rc$rules.spef
  }
}
