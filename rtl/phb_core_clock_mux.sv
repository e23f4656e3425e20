// Glitch-free core clock mux of dfi_fast, dfi_slow and scan_ck in one NAND-NAND stage.
// Each PHY clock has a two-flop enable on its own falling edge, and an input is enabled only
// after the other one's enable has fallen. The enables and their reset synchronisers run on the
// PHY clocks alone, so the mux starts after dfi_rst_n without the core clock, and they are not scanned.
// The boot rate is the ring's rate bit, synchronized on dfi_fast and frozen three falling edges
// after the reset release. Neither enable sets before it is frozen, so the mux starts on one input.
module phb_core_clock_mux (
  input  logic dfi_fast,
  input  logic dfi_slow,
  input  logic dfi_rst_n,
  input  logic scan_ck,
  input  logic scan_mode,
  input  logic ring_rate_slow,
  input  logic core_rst_n,
  input  logic sel_slow,
  output logic boot_rate_slow,
  output logic core_clk,
  output logic mux_fast_active,
  output logic mux_slow_active
);

  logic fast_rst_n;
  logic slow_rst_n;
  logic ring_fast_meta;
  logic ring_fast_sync;
  logic [1:0] boot_fast_count;
  logic boot_fast_done;
  logic boot_slow_meta;
  logic boot_slow_done;
  logic mux_sel_slow;
  logic en_fast_meta;
  logic en_fast_q;
  logic en_slow_meta;
  logic en_slow_q;
  logic fast_pass;
  logic slow_pass;
  logic nand_fast;
  logic nand_slow;
  logic nand_scan;

  // reset release on each PHY clock
  phb_reset_sync_fall u_fast_reset (
    .clk(dfi_fast),
    .arst_n(dfi_rst_n),
    .rst_n(fast_rst_n)
  );

  phb_reset_sync_fall u_slow_reset (
    .clk(dfi_slow),
    .arst_n(dfi_rst_n),
    .rst_n(slow_rst_n)
  );

  // boot rate
  always_ff @(negedge dfi_fast or negedge fast_rst_n) begin
    if (!fast_rst_n) begin
      ring_fast_meta <= 1'b0;
      ring_fast_sync <= 1'b0;
      boot_fast_count <= '0;
      boot_fast_done <= 1'b0;
      boot_rate_slow <= 1'b0;
    end else begin
      ring_fast_meta <= ring_rate_slow;
      ring_fast_sync <= ring_fast_meta;
      if (!boot_fast_done) begin
        boot_fast_count <= boot_fast_count + 1'b1;
        boot_fast_done <= (boot_fast_count == 2'd2);
        boot_rate_slow <= ring_fast_sync;
      end
    end
  end

  always_ff @(negedge dfi_slow or negedge slow_rst_n) begin
    if (!slow_rst_n) begin
      boot_slow_meta <= 1'b0;
      boot_slow_done <= 1'b0;
    end else begin
      boot_slow_meta <= boot_fast_done;
      boot_slow_done <= boot_slow_meta;
    end
  end

  // The core's rate register takes over once the core leaves reset. It loads the boot rate
  // during the reset, so the select does not move at the release.
  assign mux_sel_slow = core_rst_n ? sel_slow : boot_rate_slow;

  // enables, each cleared by the other input's final flop
  always_ff @(negedge dfi_fast or negedge fast_rst_n) begin
    if (!fast_rst_n) begin
      en_fast_meta <= 1'b0;
      en_fast_q <= 1'b0;
    end else begin
      en_fast_meta <= boot_fast_done && !mux_sel_slow && !en_slow_q;
      en_fast_q <= en_fast_meta;
    end
  end

  always_ff @(negedge dfi_slow or negedge slow_rst_n) begin
    if (!slow_rst_n) begin
      en_slow_meta <= 1'b0;
      en_slow_q <= 1'b0;
    end else begin
      en_slow_meta <= boot_slow_done && mux_sel_slow && !en_fast_q;
      en_slow_q <= en_slow_meta;
    end
  end

  // Both enables high would give short phases at core_clk
  assert property (@(negedge dfi_fast) disable iff (!fast_rst_n || !slow_rst_n) !(en_fast_q && en_slow_q));

  // NAND-NAND select
  assign fast_pass = en_fast_q && !scan_mode;
  assign slow_pass = en_slow_q && !scan_mode;

  phb_clock_nand2 u_nand_fast (
    .a(dfi_fast),
    .b(fast_pass),
    .y(nand_fast)
  );

  phb_clock_nand2 u_nand_slow (
    .a(dfi_slow),
    .b(slow_pass),
    .y(nand_slow)
  );

  phb_clock_nand2 u_nand_scan (
    .a(scan_ck),
    .b(scan_mode),
    .y(nand_scan)
  );

  phb_clock_nand3 u_nand_out (
    .a(nand_fast),
    .b(nand_slow),
    .c(nand_scan),
    .y(core_clk)
  );

  assign mux_fast_active = en_fast_q;
  assign mux_slow_active = en_slow_q;

endmodule
