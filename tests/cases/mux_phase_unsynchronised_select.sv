// Core clock mux whose select reaches the NAND stage directly, without the falling-edge enables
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

  logic nand_fast;
  logic select_slow;

  assign boot_rate_slow = ring_rate_slow;
  assign select_slow = core_rst_n ? sel_slow : ring_rate_slow;
  logic nand_slow;
  logic nand_scan;

  phb_clock_nand2 u_nand_fast (
    .a(dfi_fast),
    .b(dfi_rst_n && !select_slow && !scan_mode),
    .y(nand_fast)
  );

  phb_clock_nand2 u_nand_slow (
    .a(dfi_slow),
    .b(dfi_rst_n && select_slow && !scan_mode),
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

  assign mux_fast_active = dfi_rst_n && !select_slow;
  assign mux_slow_active = dfi_rst_n && select_slow;

endmodule
