# Clock-gating view of the core clock mux, used only by the glitch check at its PHY-clock NANDs

# clocks
create_clock -name dfi_fast -period 12.0 [get_ports dfi_fast]
create_clock -name dfi_slow -period 24.0 [get_ports dfi_slow]

# The generated clock core is left out. Both PHY clocks run on through the output NAND into
# the core tree, which this view does not time, and nothing is forced at the PHY NANDs.

# test inputs
# scan_mode low keeps both PHY inputs of the mux open. The enables get no case analysis here,
# unlike in the fast and slow modes, so that the enable flops reach the NAND inputs as data.
set_case_analysis 0 [get_ports scan_mode]

# enable gating at the PHY NANDs
# Each enable is launched on the falling edge of its own PHY clock. It must settle before the
# clock next rises at the NAND (setup) and must not move until the clock has fallen there
# (hold), or a short pulse reaches the core tree. The timer would infer these active-high
# checks from the cell function, and they are declared so that they never depend on that.
set mux_phy_nands [get_cells {u_clocks.u_core_mux.u_nand_fast.u_nand u_clocks.u_core_mux.u_nand_slow.u_nand}]
set_clock_gating_check -high -setup 0.0 -hold 0.0 $mux_phy_nands

# uncertainty
set_clock_uncertainty -setup 0.36 [get_clocks dfi_fast]
set_clock_uncertainty -setup 0.72 [get_clocks dfi_slow]
set_clock_uncertainty -hold 0.05 [all_clocks]

# environment
source [file join [file dirname [info script]] environment.sdc]
