// Gate-level stand-in for pollucite_hbb: outputs tied low, and dfi_cke_p0 from a flop with no reset
module pollucite_hbb (hb_ck, hb_rst_n, hb_cs_n, hb_dq_in, hb_rwds_in, hb_dq_out, hb_dq_oe, hb_rwds_out,
  hb_rwds_oe, dfi_fast, dfi_slow, dfi_rst_n, dfi_address_p0, dfi_address_p1, dfi_bank_p0, dfi_bank_p1,
  dfi_ras_n_p0, dfi_ras_n_p1, dfi_cas_n_p0, dfi_cas_n_p1, dfi_we_n_p0, dfi_we_n_p1, dfi_cs_n_p0, dfi_cs_n_p1,
  dfi_cke_p0, dfi_cke_p1, dfi_odt_p0, dfi_odt_p1, dfi_reset_n_p0, dfi_reset_n_p1, dfi_wrdata_en_p0,
  dfi_wrdata_en_p1, dfi_wrdata_p0, dfi_wrdata_p1, dfi_wrdata_mask_p0, dfi_wrdata_mask_p1, dfi_rddata_en_p0,
  dfi_rddata_en_p1, dfi_rddata_p0, dfi_rddata_p1, dfi_rddata_valid_p0, dfi_rddata_valid_p1, dfi_init_start,
  dfi_init_complete, dfi_frequency, ring_ck, ring_rst_n, ring_in, ring_shift, ring_update, ring_out, scan_ck,
  scan_mode, scan_en, scan_in, scan_out);
  input hb_ck, hb_rst_n, hb_cs_n, dfi_fast, dfi_slow, dfi_rst_n, dfi_rddata_valid_p0, dfi_rddata_valid_p1;
  input dfi_init_complete, ring_ck, ring_rst_n, ring_in, ring_shift, ring_update, scan_ck, scan_mode, scan_en;
  input [15:0] hb_dq_in;
  input [1:0] hb_rwds_in;
  input [31:0] dfi_rddata_p0, dfi_rddata_p1;
  input [7:0] scan_in;
  output hb_dq_oe, hb_rwds_oe, dfi_ras_n_p0, dfi_ras_n_p1, dfi_cas_n_p0, dfi_cas_n_p1, dfi_we_n_p0, dfi_we_n_p1;
  output dfi_cs_n_p0, dfi_cs_n_p1, dfi_cke_p0, dfi_cke_p1, dfi_odt_p0, dfi_odt_p1, dfi_reset_n_p0, dfi_reset_n_p1;
  output dfi_wrdata_en_p0, dfi_wrdata_en_p1, dfi_rddata_en_p0, dfi_rddata_en_p1, dfi_init_start, ring_out;
  output [15:0] hb_dq_out;
  output [1:0] hb_rwds_out;
  output [12:0] dfi_address_p0, dfi_address_p1;
  output [2:0] dfi_bank_p0, dfi_bank_p1;
  output [31:0] dfi_wrdata_p0, dfi_wrdata_p1;
  output [3:0] dfi_wrdata_mask_p0, dfi_wrdata_mask_p1;
  output [4:0] dfi_frequency;
  output [7:0] scan_out;
  wire low;
  wire high;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));
  sky130_fd_sc_hd__dfxtp_1 cke_reg (.CLK(dfi_fast), .D(dfi_cke_p0), .Q(dfi_cke_p0));

  assign {hb_dq_out, hb_dq_oe, hb_rwds_out, hb_rwds_oe} = {20{low}};
  assign {dfi_address_p0, dfi_address_p1, dfi_bank_p0, dfi_bank_p1} = {32{low}};
  assign {dfi_ras_n_p0, dfi_ras_n_p1, dfi_cas_n_p0, dfi_cas_n_p1, dfi_we_n_p0, dfi_we_n_p1} = {6{high}};
  assign {dfi_cs_n_p0, dfi_cs_n_p1, dfi_cke_p1, dfi_odt_p0, dfi_odt_p1} = {high, high, low, low, low};
  assign {dfi_reset_n_p0, dfi_reset_n_p1, dfi_wrdata_en_p0, dfi_wrdata_en_p1} = {low, low, low, low};
  assign {dfi_wrdata_p0, dfi_wrdata_p1, dfi_wrdata_mask_p0, dfi_wrdata_mask_p1} = {72{low}};
  assign {dfi_rddata_en_p0, dfi_rddata_en_p1, dfi_init_start, dfi_frequency} = {8{low}};
  assign {ring_out, scan_out} = {9{low}};
endmodule
