# Mux gating view with the fast enable flop clocked 1.5 ns ahead of its NAND, as a badly routed
# dfi_fast would do. The enable then rises while the NAND still sees the clock high.

source [file join [file dirname [info script]] .. .. constraints mux_gating.sdc]

# Each latency replaces the propagated latency at its pin, so the skew holds on any database.
set_clock_latency 0.5 [get_pins {u_clocks.u_core_mux.mux_fast_active*/CLK_N}]
set_clock_latency 2.0 [get_pins u_clocks.u_core_mux.u_nand_fast.u_nand/A]
