# Liberty views for every OpenROAD stage

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set kit_copy $::env(FLOW_DIR)/kit
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# corners
# Sign-off reads hold at the typical corner too. The SRAMs have only a typical view, which
# every corner reads.
define_corners slow typical fast
read_liberty -corner slow $liberty_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner typical $liberty_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner fast $liberty_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach sram $srams {
  foreach corner {slow typical fast} {
    read_liberty -corner $corner $kit_copy/${sram}_TT_1p8V_25C.lib
  }
}

