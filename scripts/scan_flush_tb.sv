// Scan shift of the netlist: scan_in from a file, scan_out printed after every shift
`timescale 1ns/1ps
module phb_scan_flush_tb;
  string stimulus;
  int shifts;
  logic [7:0] pattern [0:65535];

  logic scan_ck;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Functional clocks stay low, so that the test muxes pass scan_ck alone. The resets stay
  // released, because in scan mode every synchronised reset follows its pin.
  pollucite_hbb dut (
    .hb_ck(1'b0),
    .hb_rst_n(1'b1),
    .hb_cs_n(1'b1),
    .hb_dq_in(16'h0000),
    .hb_rwds_in(2'b00),
    .hb_dq_out(),
    .hb_dq_oe(),
    .hb_rwds_out(),
    .hb_rwds_oe(),
    .dfi_fast(1'b0),
    .dfi_slow(1'b0),
    .dfi_rst_n(1'b1),
    .dfi_address_p0(),
    .dfi_address_p1(),
    .dfi_bank_p0(),
    .dfi_bank_p1(),
    .dfi_ras_n_p0(),
    .dfi_ras_n_p1(),
    .dfi_cas_n_p0(),
    .dfi_cas_n_p1(),
    .dfi_we_n_p0(),
    .dfi_we_n_p1(),
    .dfi_cs_n_p0(),
    .dfi_cs_n_p1(),
    .dfi_cke_p0(),
    .dfi_cke_p1(),
    .dfi_odt_p0(),
    .dfi_odt_p1(),
    .dfi_reset_n_p0(),
    .dfi_reset_n_p1(),
    .dfi_wrdata_en_p0(),
    .dfi_wrdata_en_p1(),
    .dfi_wrdata_p0(),
    .dfi_wrdata_p1(),
    .dfi_wrdata_mask_p0(),
    .dfi_wrdata_mask_p1(),
    .dfi_rddata_en_p0(),
    .dfi_rddata_en_p1(),
    .dfi_rddata_p0(32'h0000_0000),
    .dfi_rddata_p1(32'h0000_0000),
    .dfi_rddata_valid_p0(1'b0),
    .dfi_rddata_valid_p1(1'b0),
    .dfi_init_start(),
    .dfi_init_complete(1'b0),
    .dfi_frequency(),
    .ring_ck(1'b0),
    .ring_rst_n(1'b1),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_out(),
    .scan_ck(scan_ck),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift at 40 ns
  // scan_in changes 10 ns ahead of the rising edge and scan_out is read 10 ns after it.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("shifts=%d", shifts) || shifts > 65536) begin
      $display("scan-flush: bench needs +stimulus=FILE and +shifts=N, at most 65536");
      $finish;
    end
    $readmemh(stimulus, pattern, 0, shifts - 1);
    scan_ck = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'h00;
    #200;
    for (int shift = 0; shift < shifts; shift++) begin
      scan_in = pattern[shift];
      #10;
      scan_ck = 1'b1;
      #10;
      $display("shift %0d %b", shift + 1, scan_out);
      #10;
      scan_ck = 1'b0;
      #10;
    end
    $display("scan-flush: bench done after %0d shifts", shifts);
    $finish;
  end

endmodule
