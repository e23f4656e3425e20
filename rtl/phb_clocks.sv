// Clock and reset unit: test muxes, the core clock mux, root gates and reset synchronisers.
// Every core root gate samples an enable made only of flops, either on the always-on core
// branch or the registered busy flags of the gated branches. In scan mode each synchronised reset
// follows its pin, so that the synchroniser flops in the chains cannot reset logic during shift.
module phb_clocks (
  input  logic hb_ck,
  input  logic hb_rst_n,
  input  logic dfi_fast,
  input  logic dfi_slow,
  input  logic dfi_rst_n,
  input  logic ring_ck,
  input  logic ring_rst_n,
  input  logic scan_ck,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic hb_gate_enable,
  input  logic host_active,
  input  logic dispatch_busy,
  input  logic pb_busy,
  input  logic wcb_busy,
  input  logic sched_busy,
  input  logic maint_req,
  input  logic ring_rate_slow,
  input  logic sel_slow,
  output logic boot_rate_slow,
  output logic hb_clk_free,
  output logic hb_clk_fe,
  output logic core_clk,
  output logic core_clk_fifo,
  output logic core_clk_pb,
  output logic core_clk_wcb,
  output logic core_clk_sched,
  output logic ring_clk,
  output logic hb_rst_sync_n,
  output logic hb_link_rst_n,
  output logic core_rst_n,
  output logic core_link_rst_n,
  output logic ring_rst_sync_n,
  output logic mux_fast_active,
  output logic mux_slow_active,
  output logic core_work,
  output logic host_active_sync
);

  logic hb_link_arst_n;
  logic core_link_arst_n;
  logic hb_rst_q;
  logic hb_link_rst_q;
  logic core_rst_q;
  logic core_link_rst_q;
  logic ring_rst_q;
  logic sched_enable;

  // hb_ck branch
  phb_test_clock_mux u_hb_mux (
    .clk(hb_ck),
    .scan_ck(scan_ck),
    .scan_mode(scan_mode),
    .clk_out(hb_clk_free)
  );

  phb_clock_gate u_hb_gate (
    .clk(hb_clk_free),
    .enable(hb_gate_enable),
    .test_enable(scan_en),
    .gclk(hb_clk_fe)
  );

  // ring_ck branch
  phb_test_clock_mux u_ring_mux (
    .clk(ring_ck),
    .scan_ck(scan_ck),
    .scan_mode(scan_mode),
    .clk_out(ring_clk)
  );

  // core clock mux
  phb_core_clock_mux u_core_mux (
    .dfi_fast(dfi_fast),
    .dfi_slow(dfi_slow),
    .dfi_rst_n(dfi_rst_n),
    .scan_ck(scan_ck),
    .scan_mode(scan_mode),
    .ring_rate_slow(ring_rate_slow),
    .core_rst_n(core_rst_q),
    .sel_slow(sel_slow),
    .boot_rate_slow(boot_rate_slow),
    .core_clk(core_clk),
    .mux_fast_active(mux_fast_active),
    .mux_slow_active(mux_slow_active)
  );

  // reset synchronisers
  // A link reset from the far side's pin is asserted through a synchronizer on this side's
  // free-running clock, so that logic which keeps running here never sees it change mid-cycle.
  // Only this side's own pin asserts it at once, together with everything else on this side.
  assign hb_link_arst_n = hb_rst_n && dfi_rst_n;
  assign core_link_arst_n = dfi_rst_n && hb_rst_n;

  phb_reset_sync u_hb_reset (
    .clk(hb_clk_free),
    .arst_n(hb_rst_n),
    .rst_n(hb_rst_q)
  );

  phb_sync2 u_hb_link_reset (
    .clk(hb_clk_free),
    .rst_n(hb_rst_n),
    .d(dfi_rst_n),
    .q(hb_link_rst_q)
  );

  phb_reset_sync u_core_reset (
    .clk(core_clk),
    .arst_n(dfi_rst_n),
    .rst_n(core_rst_q)
  );

  phb_sync2 u_core_link_reset (
    .clk(core_clk),
    .rst_n(dfi_rst_n),
    .d(hb_rst_n),
    .q(core_link_rst_q)
  );

  phb_reset_sync u_ring_reset (
    .clk(ring_clk),
    .arst_n(ring_rst_n),
    .rst_n(ring_rst_q)
  );

  // scan bypass
  assign hb_rst_sync_n = scan_mode ? hb_rst_n : hb_rst_q;
  assign hb_link_rst_n = scan_mode ? hb_link_arst_n : hb_link_rst_q;
  assign core_rst_n = scan_mode ? dfi_rst_n : core_rst_q;
  assign core_link_rst_n = scan_mode ? core_link_arst_n : core_link_rst_q;
  assign ring_rst_sync_n = scan_mode ? ring_rst_n : ring_rst_q;

  // core root gate enables
  phb_sync2 u_host_active_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(host_active),
    .q(host_active_sync)
  );

  assign core_work = host_active_sync || dispatch_busy || pb_busy || wcb_busy || !core_link_rst_n;
  assign sched_enable = core_work || sched_busy || maint_req;

  phb_clock_gate u_fifo_gate (
    .clk(core_clk),
    .enable(core_work),
    .test_enable(scan_en),
    .gclk(core_clk_fifo)
  );

  phb_clock_gate u_pb_gate (
    .clk(core_clk),
    .enable(core_work),
    .test_enable(scan_en),
    .gclk(core_clk_pb)
  );

  phb_clock_gate u_wcb_gate (
    .clk(core_clk),
    .enable(core_work),
    .test_enable(scan_en),
    .gclk(core_clk_wcb)
  );

  phb_clock_gate u_sched_gate (
    .clk(core_clk),
    .enable(sched_enable),
    .test_enable(scan_en),
    .gclk(core_clk_sched)
  );

endmodule
