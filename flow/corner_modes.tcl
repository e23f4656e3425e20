# Liberty views for the stages on the routed database, with one SDC mode a corner

# With every corner in one mode (flow/libraries.tcl), OpenSTA gives a generated clock at
# each corner the earliest source latency of any corner and the latest of any. Core's, from
# the dfi_fast port through the clock mux, then counted 0.36 ns (ff) against setup at ss,
# where sign-off, one corner a session, counts 1.04 ns, and the DFI read-data inputs read
# 0.68 ns short of setup at ss and 0.76 ns short of hold at ff. Here each corner reads the
# SDC into a mode of its own.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set kit_copy $::env(FLOW_DIR)/kit
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set corner_libraries [dict create \
  slow $liberty_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical $liberty_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast $liberty_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set sram_libraries [lmap sram $srams {string cat $kit_copy/${sram}_TT_1p8V_25C.lib}]
foreach file [concat [dict values $corner_libraries] $sram_libraries] {
  read_liberty $file
}

# A scene defined ahead of its mode's SDC finds no paths, so the scenes follow the SDC.
# The wire RC is kept for each scene, so flow/cell_setup.tcl is sourced after this.
proc read_corner_constraints {files} {
  foreach corner [dict keys $::corner_libraries] {
    set_mode $corner
    read_constraints $files
    set_propagated_clock [all_clocks]
  }
  dict for {corner file} $::corner_libraries {
    define_scene $corner -mode $corner -liberty [concat [list $file] $::sram_libraries]
  }
}
