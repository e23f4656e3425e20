// NAND-NAND test mux: scan_mode replaces the functional clock with scan_ck
module phb_test_clock_mux (
  input  logic clk,
  input  logic scan_ck,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional;
  logic nand_functional;
  logic nand_scan;

  assign functional = !scan_mode;

  phb_clock_nand2 u_nand_functional (
    .a(clk),
    .b(functional),
    .y(nand_functional)
  );

  phb_clock_nand2 u_nand_scan (
    .a(scan_ck),
    .b(scan_mode),
    .y(nand_scan)
  );

  phb_clock_nand2 u_nand_out (
    .a(nand_functional),
    .b(nand_scan),
    .y(clk_out)
  );

endmodule
