# Shift mode: scan_ck at 40 ns clocks every scanned flop through the clock muxes

# clocks
create_clock -name scan_ck -period 40.0 [get_ports scan_ck]
create_clock -name dfi_fast -period 12.0 [get_ports dfi_fast]
create_clock -name dfi_slow -period 24.0 [get_ports dfi_slow]

# test inputs
# scan_mode high selects scan_ck in every clock mux and clears both PHY enables of the core
# clock mux, so dfi_fast and dfi_slow reach only the mux's own flops.
set_case_analysis 1 [get_ports scan_mode]

# uncertainty
set_clock_uncertainty -setup 1.20 [get_clocks scan_ck]
set_clock_uncertainty -setup 0.36 [get_clocks dfi_fast]
set_clock_uncertainty -setup 0.72 [get_clocks dfi_slow]
set_clock_uncertainty -hold 0.05 [all_clocks]

# environment
source [file join [file dirname [info script]] environment.sdc]

# shift state
# During shift the tester holds scan_en high and every reset pin inactive, so each scan
# flop takes SCD, every root gate is open and no reset synchronizer moves.
set reset_names {hb_rst_n dfi_rst_n ring_rst_n}
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports $reset_names]

# ports
# The tester times every pin as it times the scan pins.
set tester_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni [concat $reset_names scan_en]} {
    lappend tester_inputs $port
  }
}
set_input_delay -clock scan_ck -max 22.0 $tester_inputs
set_input_delay -clock scan_ck -min 0.0 $tester_inputs
set_output_delay -clock scan_ck -max 22.0 [all_outputs]
set_output_delay -clock scan_ck -min 0.0 [all_outputs]

# core clock mux
# The enable flops sample the rate select and each other's enable on the falling edge of
# their own PHY clock, and the boot rate has its own synchronizers on both PHY clocks.
# All of these are two-flop synchronizers.
set mux_first_stages [get_pins {u_clocks.u_core_mux.en_fast_meta*/D u_clocks.u_core_mux.en_slow_meta*/D
  u_clocks.u_core_mux.ring_fast_meta*/D u_clocks.u_core_mux.boot_slow_meta*/D}]
set_max_delay 10.0 -ignore_clock_latency -to $mux_first_stages
set_false_path -hold -to $mux_first_stages

# The sequencer reads which input the mux has enabled through two-flop synchronizers.
set mux_status_first_stages [get_pins {u_dram_ctl.u_sync_fast_active.meta*/D u_dram_ctl.u_sync_slow_active.meta*/D}]
set_max_delay 10.0 -ignore_clock_latency -to $mux_status_first_stages
set_false_path -hold -to $mux_status_first_stages

# functional data pins
# With scan_en high a scan flop takes SCD and a clock gate passes every edge, but the
# kit's views keep the D, DE and GATE checks unconditional. The paths into those pins
# are capture paths, which shift does not use, so they are not timed here. The mux status
# synchronizers keep their crossing bound above.
set bounded_pins [lmap pin $mux_status_first_stages {get_full_name $pin}]
set capture_pins {}
foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__s*df*"] {
  foreach name {D DE} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin] && [get_full_name $pin] ni $bounded_pins} {
      lappend capture_pins $pin
    }
  }
}
foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"] {
  lappend capture_pins [get_pins [get_full_name $cell]/GATE]
}
if {[llength $capture_pins]} {
  set_false_path -to $capture_pins
}
