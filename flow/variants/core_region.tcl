# Core tree attempt: clk0 facing the mux, core registers east of the hb_ck region,
# inverting tree levels, one corner a mode from placement on

# The mask macro moves into the north row's middle, so that a 2 kB macro fills the row's
# west end down to the channel's edge. With the mask at the west end, 63 core registers of
# the mask's data path stood in the strip between its lower edge and the channel, up to
# 2.2 mm from the mux.
set macro_rows {
  north {orientation R0 macros {*u_p0.u_macro *u_p1.u_macro *u_mask.u_macro *u_w0.u_macro}}
  south {orientation MX macros {*u_p2.u_macro *u_p3.u_macro *u_w1.u_macro}}
}

# macros west of the mux are mirrored so that their clk0 and port-0 control pins face east
set macro_orientations {
  *u_mask.u_macro MY
  *u_w0.u_macro MY
  *u_w1.u_macro R180
}

# Core registers leave the west region, which spans the channel's height from the core's
# west edge, the ring_ck registers take the south-west pocket, and the east strips are
# closed during global placement (flow/place.tcl), so that no core register stands west of
# the west region's east edge.
set core_register_region 1

# Every stage from placement on reads the SDC into a mode of its own for each corner.
set corner_modes 1

# tree levels below each root gate (flow/cts_inverting.tcl)
# Four splitters a branch keep the root gate's load near the budget's, taps of at most four
# leaves within 500 um keep the tap nets short, and each run driver is sized against the
# latest branch head and run of the clock. The always-on branches' stand-in gate is a
# sdlclkp_2: with a sdlclkp_4 the always-on registers came 0.3 ns ahead of the gated
# branches, whose gates drive four splitters and the SRAM runs, and with a sdlclkp_1 they
# came last (run r16_tree).
set tree_style inverting
set split_count 4
set tap_leaves 4
set tap_span 500
set head_balance 1
set gate_stand_in sky130_fd_sc_hd__sdlclkp_2
