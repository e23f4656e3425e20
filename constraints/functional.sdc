# Crossings, resets and test inputs of the functional modes

# asynchronous clocks
# hb_ck, core and ring_ck have separate sources and meet only through synchronizers and
# the crossing FIFOs, whose words are qualified by a synchronized pointer. Each such path
# is held to the hb_ck period of the fast mode, without clock latency, so that a word or
# pointer settles within one cycle of its receiver. Hold has no meaning between them.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hb_ck] -to [get_clocks core]
set_false_path -hold -from [get_clocks hb_ck] -to [get_clocks core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core] -to [get_clocks hb_ck]
set_false_path -hold -from [get_clocks core] -to [get_clocks hb_ck]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_ck] -to [get_clocks core]
set_false_path -hold -from [get_clocks ring_ck] -to [get_clocks core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core] -to [get_clocks ring_ck]
set_false_path -hold -from [get_clocks core] -to [get_clocks ring_ck]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_ck] -to [get_clocks hb_ck]
set_false_path -hold -from [get_clocks ring_ck] -to [get_clocks hb_ck]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hb_ck] -to [get_clocks ring_ck]
set_false_path -hold -from [get_clocks hb_ck] -to [get_clocks ring_ck]

# Gray pointers
# Both FIFO pointers are held to 3 ns into their first synchronizer stage, so that a
# pointer never costs the read-hit path a further cycle.
set gray_first_stages [get_pins {u_*_fifo.gen_*ptr_sync*.u_*ptr_sync.meta*/D}]
set_max_delay 3.0 -ignore_clock_latency -to $gray_first_stages

# core clock mux
# The enable flops sample the rate select (core, or the boot rate on dfi_fast) and each
# other's enable on the falling edge of their own PHY clock. The boot rate comes from the
# ring through its own synchronizer on dfi_fast, and the slow side waits for it through
# another on dfi_slow. All of these are two-flop synchronizers.
set mux_first_stages [get_pins {u_clocks.u_core_mux.en_fast_meta*/D u_clocks.u_core_mux.en_slow_meta*/D
  u_clocks.u_core_mux.ring_fast_meta*/D u_clocks.u_core_mux.boot_slow_meta*/D}]
set_max_delay 10.0 -ignore_clock_latency -to $mux_first_stages
set_false_path -hold -to $mux_first_stages

# The sequencer reads which input the mux has enabled through two-flop synchronizers.
set mux_status_first_stages [get_pins {u_dram_ctl.u_sync_fast_active.meta*/D u_dram_ctl.u_sync_slow_active.meta*/D}]
set_max_delay 10.0 -ignore_clock_latency -to $mux_status_first_stages
set_false_path -hold -to $mux_status_first_stages

# resets
# Each reset pin is asserted asynchronously and released through a synchronizer in every
# domain that it reaches, so it is held to 10 ns and has no hold check.
set reset_ports [get_ports {hb_rst_n dfi_rst_n ring_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# SRAM reads
# Every macro read has two core cycles. The macro's clock gate stops its clock for the
# cycle after the read, and dout is captured on the second rising edge. Assertions in
# phb_pb_data and phb_wcb_data, checked in every testbench run, hold that no macro clock
# edge falls between a read and its capture.
set macro_clocks [get_pins {*.u_macro/clk0}]
set_multicycle_path -setup 2 -from $macro_clocks
set_multicycle_path -hold 1 -from $macro_clocks

# scan
# scan_en is held low, so every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

# The chain heads and tails are ordinary flops of every domain, and scan_in and scan_out
# carry chain data only in shift mode. Here they are held to 10 ns as asynchronous pins.
set scan_data_inputs [get_ports {scan_in[*]}]
set_max_delay 10.0 -ignore_clock_latency -from $scan_data_inputs
set_false_path -hold -from $scan_data_inputs
set scan_data_outputs [get_ports {scan_out[*]}]
set_max_delay 10.0 -ignore_clock_latency -to $scan_data_outputs
set_false_path -hold -to $scan_data_outputs
