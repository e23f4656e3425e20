# Slow mode: hb_ck at 20 ns, core clock from dfi_slow at 24 ns

# clocks
create_clock -name hb_ck -period 20.0 [get_ports hb_ck]
create_clock -name dfi_fast -period 12.0 [get_ports dfi_fast]
create_clock -name dfi_slow -period 24.0 [get_ports dfi_slow]
create_clock -name ring_ck -period 50.0 [get_ports ring_ck]

# test inputs
# scan_mode low passes the functional clocks through every test mux.
set_case_analysis 0 [get_ports scan_mode]

# core clock mux
# The mux's enable flops (en_fast_q, en_slow_q) select dfi_slow in this mode. Their state
# reaches the NAND stage only through these select pins, whose names synthesis keeps.
set_case_analysis 0 [get_pins u_clocks.u_core_mux.u_nand_fast.u_nand/B]
set_case_analysis 1 [get_pins u_clocks.u_core_mux.u_nand_slow.u_nand/B]

# The core tree starts at the mux output, so core is generated there from its selected input.
create_generated_clock -name core -source [get_ports dfi_slow] -divide_by 1 \
  [get_pins u_clocks.u_core_mux.u_nand_out.u_nand/Y]

# uncertainty
set_clock_uncertainty -setup 0.60 [get_clocks hb_ck]
set_clock_uncertainty -setup 0.36 [get_clocks dfi_fast]
set_clock_uncertainty -setup 0.72 [get_clocks {dfi_slow core}]
set_clock_uncertainty -setup 1.50 [get_clocks ring_ck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# environment
source [file join [file dirname [info script]] environment.sdc]

# HyperBus pad block, west
set hb_inputs [get_ports {hb_cs_n hb_dq_in[*] hb_rwds_in[*]}]
set hb_outputs [get_ports {hb_dq_out[*] hb_dq_oe hb_rwds_out[*] hb_rwds_oe}]
set_input_delay -clock hb_ck -max 8.0 $hb_inputs
set_input_delay -clock hb_ck -min 0.0 $hb_inputs
set_output_delay -clock hb_ck -max 9.0 $hb_outputs
set_output_delay -clock hb_ck -min 0.0 $hb_outputs

# DDR PHY, east
set dfi_inputs [get_ports {dfi_rddata_p0[*] dfi_rddata_p1[*] dfi_rddata_valid_p* dfi_init_complete}]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay -clock dfi_slow -max 12.0 $dfi_inputs
set_input_delay -clock dfi_slow -min 0.0 $dfi_inputs
set_output_delay -clock dfi_slow -max 11.0 $dfi_outputs
set_output_delay -clock dfi_slow -min 0.0 $dfi_outputs

# register ring and scan, south
set south_inputs [get_ports {ring_in ring_shift ring_update scan_ck scan_mode scan_en}]
set south_outputs [get_ports {ring_out}]
set_input_delay -clock ring_ck -max 22.0 $south_inputs
set_input_delay -clock ring_ck -min 0.0 $south_inputs
set_output_delay -clock ring_ck -max 22.0 $south_outputs
set_output_delay -clock ring_ck -min 0.0 $south_outputs

# crossings, resets and scan
source [file join [file dirname [info script]] functional.sdc]
