# Port drive, load and on-chip variation, shared by every mode

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# slew
# The SRAM views limit address and mask pins to 0.04 ns, which no cell meets. The flow
# reads views without that limit, and this ceiling holds every pin instead.
set_max_transition 1.0 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the derate of the kit's cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
