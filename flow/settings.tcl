# Floorplan, grid, scan and placement settings, read by the flow and by the floorplan check

# floorplan
# Utilization counts the synthesized cells and the macros over the core.
set core_utilization 0.46
set core_aspect 1.6
set core_margin 10.0

# The outline fixed at RTL freeze: 640 rows of 6,063 sites, a core of 2,788.98 by 1,740.80 um.
set core_rows 640
set core_sites 6063

# macro rows
# Each row is listed from the east corner. Port 0 faces the central channel, so the
# north row stands upright and the south row is mirrored about the x axis.
set macro_rows {
  north {orientation R0 macros {*u_p0.u_macro *u_p1.u_macro *u_w0.u_macro *u_mask.u_macro}}
  south {orientation MX macros {*u_p2.u_macro *u_p3.u_macro *u_w1.u_macro}}
}
# A macro listed here takes its own orientation in place of its row's.
set macro_orientations {}
set macro_east_inset 60.0
set macro_spacing 60.0
set macro_halo 5.0

# pins
# Each group keeps to one die edge, between the given fractions of that edge measured
# from its south or west end.
set pin_groups {
  hb   {edge west  from 0.35 to 0.65 ports {hb_*}}
  dfi  {edge east  from 0.30 to 0.70 ports {dfi_*}}
  ring {edge south from 0.02 to 0.10 ports {ring_*}}
  scan {edge south from 0.11 to 0.19 ports {scan_*}}
}
set pin_horizontal_layer met3
set pin_vertical_layer met2

# power grid
set rail_layer met1
set strap_layers {met4 met5}
set supply_pin_layer met5
# Longest met4 strap pitch for one net, derived in the plan (Power) from the IR-drop limit
set strap_pitch_limit 640.0
set strap_pair_spacing 20.0

# scan
# Every flop is scanned but the core clock mux's enable and reset synchronizer flops,
# which run on the PHY clocks. Chains stay within one clock tree.
set scan_exclude {u_clocks.u_core_mux.*}
set scan_enable_port scan_en
set scan_chains {
  core {clock core count 6}
  hb   {clock hb_ck count 1}
  ring {clock ring_ck count 1}
}
set scan_stripe 50.0

# placement
# The target density and the west region are derived in the plan (Floorplan, Placement
# density).
set place_density 0.30
set routability_max_density 0.60
set west_region_cells {
  u_fe.* u_clocks.u_hb_*
  u_cmd_fifo.storage* u_cmd_fifo.wptr* u_cmd_fifo.gen_rptr_sync* u_cmd_fifo.w_ready* u_cmd_fifo.rptr*
  u_wdat_fifo.storage* u_wdat_fifo.wptr* u_wdat_fifo.gen_rptr_sync* u_wdat_fifo.rptr*
  u_rret_fifo.storage* u_rret_fifo.rptr* u_rret_fifo.gen_wptr_sync* u_rret_fifo.r_ready*
}
# The read multiplexers of the write data and command FIFOs join their storage, so that
# only the head registers' inputs leave the region rather than every storage output.
set west_region_cones {
  u_wdat_fifo.storage* u_wdat_fifo.r_data*
  u_cmd_fifo.storage* u_cmd_fifo.r_data*
}
# The placer packs a region's members at the global target density at least, and timing
# repair during placement adds to them, so the region is sized well below it. The
# multiplexers need more wire per cell than the channel's average.
set west_region_density [expr {0.6 * $place_density}]
# Registers that drive output ports stand this far inside the core's edge.
set port_register_inset 5.0
# Core registers may stand in the west region, and placement reads every corner in one mode.
set core_register_region 0
set corner_modes 0
set wide_net_loads 500
set wide_net_tile 120.0

# clock tree
# Levels below each root gate: clkbuf_16 buffers as released, or inverters
set tree_style buffers

# routing
set signal_layers {met1 met4}
set clock_layers {met3 met4}
# Global-route capacity held back for pin access and the detailed router, derived in the
# plan (Routing). Placement reads the same values.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.15 met4 0.15}

# flow variant
# LAYOUT_VARIANT names a file under flow/variants whose settings replace the ones above.
# The released flow sets none.
if {[info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) ne ""} {
  source flow/variants/$::env(LAYOUT_VARIANT).tcl
}
