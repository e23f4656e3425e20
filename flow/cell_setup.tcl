# Wire parasitics and cell choices, set once the design is loaded

source $platform_dir/setRC.tcl

# cells that no stage may pick
# The probe cells carry metal on every layer, and the lpflow cells serve power domains.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]
