// Four-state reset run: no control output may be X or Z once its domain is out of reset
`timescale 1ns/1ps
module phb_fourstate_tb;

  localparam logic [31:0] ID0 = 32'h0000_0000;
  localparam logic [15:0] ID0_VALUE = 16'h1080;

  // clocks, scan_ck held low
  logic hb_ck = 1'b0;
  logic dfi_fast = 1'b0;
  logic dfi_slow = 1'b0;
  logic ring_ck = 1'b0;

  always #5.0 hb_ck = !hb_ck;
  always #6.0 dfi_fast = !dfi_fast;
  always #12.0 dfi_slow = !dfi_slow;
  always #25.0 ring_ck = !ring_ck;

  // ports
  logic        hb_rst_n;
  logic        dfi_rst_n;
  logic        ring_rst_n;
  logic        hb_cs_n;
  logic [15:0] hb_dq_in;
  logic [1:0]  hb_rwds_in;
  logic [15:0] hb_dq_out;
  logic        hb_dq_oe;
  logic [1:0]  hb_rwds_out;
  logic        hb_rwds_oe;
  logic [12:0] dfi_address_p0;
  logic [12:0] dfi_address_p1;
  logic [2:0]  dfi_bank_p0;
  logic [2:0]  dfi_bank_p1;
  logic        dfi_ras_n_p0;
  logic        dfi_ras_n_p1;
  logic        dfi_cas_n_p0;
  logic        dfi_cas_n_p1;
  logic        dfi_we_n_p0;
  logic        dfi_we_n_p1;
  logic        dfi_cs_n_p0;
  logic        dfi_cs_n_p1;
  logic        dfi_cke_p0;
  logic        dfi_cke_p1;
  logic        dfi_odt_p0;
  logic        dfi_odt_p1;
  logic        dfi_reset_n_p0;
  logic        dfi_reset_n_p1;
  logic        dfi_wrdata_en_p0;
  logic        dfi_wrdata_en_p1;
  logic [31:0] dfi_wrdata_p0;
  logic [31:0] dfi_wrdata_p1;
  logic [3:0]  dfi_wrdata_mask_p0;
  logic [3:0]  dfi_wrdata_mask_p1;
  logic        dfi_rddata_en_p0;
  logic        dfi_rddata_en_p1;
  logic        dfi_init_start;
  logic        dfi_init_complete = 1'b0;
  logic [4:0]  dfi_frequency;
  logic        ring_out;
  logic [7:0]  scan_out;

  pollucite_hbb dut (
    .hb_ck(hb_ck),
    .hb_rst_n(hb_rst_n),
    .hb_cs_n(hb_cs_n),
    .hb_dq_in(hb_dq_in),
    .hb_rwds_in(hb_rwds_in),
    .hb_dq_out(hb_dq_out),
    .hb_dq_oe(hb_dq_oe),
    .hb_rwds_out(hb_rwds_out),
    .hb_rwds_oe(hb_rwds_oe),
    .dfi_fast(dfi_fast),
    .dfi_slow(dfi_slow),
    .dfi_rst_n(dfi_rst_n),
    .dfi_address_p0(dfi_address_p0),
    .dfi_address_p1(dfi_address_p1),
    .dfi_bank_p0(dfi_bank_p0),
    .dfi_bank_p1(dfi_bank_p1),
    .dfi_ras_n_p0(dfi_ras_n_p0),
    .dfi_ras_n_p1(dfi_ras_n_p1),
    .dfi_cas_n_p0(dfi_cas_n_p0),
    .dfi_cas_n_p1(dfi_cas_n_p1),
    .dfi_we_n_p0(dfi_we_n_p0),
    .dfi_we_n_p1(dfi_we_n_p1),
    .dfi_cs_n_p0(dfi_cs_n_p0),
    .dfi_cs_n_p1(dfi_cs_n_p1),
    .dfi_cke_p0(dfi_cke_p0),
    .dfi_cke_p1(dfi_cke_p1),
    .dfi_odt_p0(dfi_odt_p0),
    .dfi_odt_p1(dfi_odt_p1),
    .dfi_reset_n_p0(dfi_reset_n_p0),
    .dfi_reset_n_p1(dfi_reset_n_p1),
    .dfi_wrdata_en_p0(dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1(dfi_wrdata_en_p1),
    .dfi_wrdata_p0(dfi_wrdata_p0),
    .dfi_wrdata_p1(dfi_wrdata_p1),
    .dfi_wrdata_mask_p0(dfi_wrdata_mask_p0),
    .dfi_wrdata_mask_p1(dfi_wrdata_mask_p1),
    .dfi_rddata_en_p0(dfi_rddata_en_p0),
    .dfi_rddata_en_p1(dfi_rddata_en_p1),
    .dfi_rddata_p0(32'h0000_0000),
    .dfi_rddata_p1(32'h0000_0000),
    .dfi_rddata_valid_p0(1'b0),
    .dfi_rddata_valid_p1(1'b0),
    .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete),
    .dfi_frequency(dfi_frequency),
    .ring_ck(ring_ck),
    .ring_rst_n(ring_rst_n),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_out(ring_out),
    .scan_ck(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  phb_sim_host host (
    .hb_ck(hb_ck),
    .hb_cs_n(hb_cs_n),
    .hb_dq_in(hb_dq_in),
    .hb_rwds_in(hb_rwds_in),
    .hb_dq_out(hb_dq_out),
    .hb_rwds_out(hb_rwds_out)
  );

  // PHY initialization completes some time after its reset
  initial begin
    @(posedge dfi_rst_n);
    #400.0;
    @(negedge dfi_fast);
    dfi_init_complete = 1'b1;
  end

  // domain arming
  // hb_ck and ring_ck: two synchronizer edges and one clock. The core clock starts after the mux's
  // own reset synchronizer, the boot rate's freeze and the enable (seven falling edges of dfi_fast),
  // then takes two rising edges to leave reset and one more clock, which is at most ten rising edges
  // of dfi_fast.
  bit hb_armed = 0;
  bit core_armed = 0;
  bit ring_armed = 0;
  wire all_armed = hb_armed && core_armed && ring_armed;

  initial begin
    @(posedge hb_rst_n);
    repeat (3) @(posedge hb_ck);
    hb_armed = 1;
  end

  initial begin
    @(posedge dfi_rst_n);
    repeat (10) @(posedge dfi_fast);
    core_armed = 1;
  end

  initial begin
    @(posedge ring_rst_n);
    repeat (3) @(posedge ring_ck);
    ring_armed = 1;
  end

  // sampling, half way between clock edges
  int control_unknown = 0;
  int data_unknown = 0;
  int samples = 0;
  bit reported [40];
  int port_index;

  task automatic sample(string name, logic [31:0] value, int width, bit armed, bit data);
    logic [31:0] mask;
    string bits;
    bits = $sformatf("%b", value);
    bits = bits.substr(32 - width, 31);
    mask = (width == 32) ? 32'hffff_ffff : (32'h1 << width) - 1;
    port_index++;
    if (armed && $isunknown(value & mask) && !reported[port_index]) begin
      reported[port_index] = 1;
      if (data) begin
        data_unknown++;
        $display("fourstate: data %0s unknown at %0.1f ns: %0s", name, $realtime, bits);
      end else begin
        control_unknown++;
        $display("fourstate: control %0s unknown at %0.1f ns: %0s", name, $realtime, bits);
      end
    end
  endtask

  initial begin
    #0.5;
    forever begin
      #1.0;
      samples++;
      port_index = 0;
      sample("hb_dq_oe", hb_dq_oe, 1, hb_armed, 0);
      sample("hb_rwds_out", hb_rwds_out, 2, hb_armed, 0);
      sample("hb_rwds_oe", hb_rwds_oe, 1, hb_armed, 0);
      sample("hb_dq_out", hb_dq_out, 16, hb_armed, 1);
      sample("dfi_address_p0", dfi_address_p0, 13, core_armed, 0);
      sample("dfi_address_p1", dfi_address_p1, 13, core_armed, 0);
      sample("dfi_bank_p0", dfi_bank_p0, 3, core_armed, 0);
      sample("dfi_bank_p1", dfi_bank_p1, 3, core_armed, 0);
      sample("dfi_ras_n_p0", dfi_ras_n_p0, 1, core_armed, 0);
      sample("dfi_ras_n_p1", dfi_ras_n_p1, 1, core_armed, 0);
      sample("dfi_cas_n_p0", dfi_cas_n_p0, 1, core_armed, 0);
      sample("dfi_cas_n_p1", dfi_cas_n_p1, 1, core_armed, 0);
      sample("dfi_we_n_p0", dfi_we_n_p0, 1, core_armed, 0);
      sample("dfi_we_n_p1", dfi_we_n_p1, 1, core_armed, 0);
      sample("dfi_cs_n_p0", dfi_cs_n_p0, 1, core_armed, 0);
      sample("dfi_cs_n_p1", dfi_cs_n_p1, 1, core_armed, 0);
      sample("dfi_cke_p0", dfi_cke_p0, 1, core_armed, 0);
      sample("dfi_cke_p1", dfi_cke_p1, 1, core_armed, 0);
      sample("dfi_odt_p0", dfi_odt_p0, 1, core_armed, 0);
      sample("dfi_odt_p1", dfi_odt_p1, 1, core_armed, 0);
      sample("dfi_reset_n_p0", dfi_reset_n_p0, 1, core_armed, 0);
      sample("dfi_reset_n_p1", dfi_reset_n_p1, 1, core_armed, 0);
      sample("dfi_wrdata_en_p0", dfi_wrdata_en_p0, 1, core_armed, 0);
      sample("dfi_wrdata_en_p1", dfi_wrdata_en_p1, 1, core_armed, 0);
      sample("dfi_wrdata_mask_p0", dfi_wrdata_mask_p0, 4, core_armed, 0);
      sample("dfi_wrdata_mask_p1", dfi_wrdata_mask_p1, 4, core_armed, 0);
      sample("dfi_rddata_en_p0", dfi_rddata_en_p0, 1, core_armed, 0);
      sample("dfi_rddata_en_p1", dfi_rddata_en_p1, 1, core_armed, 0);
      sample("dfi_init_start", dfi_init_start, 1, core_armed, 0);
      sample("dfi_frequency", dfi_frequency, 5, core_armed, 0);
      sample("dfi_wrdata_p0", dfi_wrdata_p0, 32, core_armed, 1);
      sample("dfi_wrdata_p1", dfi_wrdata_p1, 32, core_armed, 1);
      sample("ring_out", ring_out, 1, ring_armed, 0);
      sample("scan_out", scan_out, 8, all_armed, 1);
    end
  end

  // run: resets released in turn, idle, one register read, idle
  initial begin
    logic [15:0] value;
    bit answered;

    // The resets leave X after a nanosecond, so that every asynchronous reset sees a falling edge.
    #1.0;
    hb_rst_n = 1'b0;
    dfi_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #199.0;
    hb_rst_n = 1'b1;
    #200.0;
    dfi_rst_n = 1'b1;
    #300.0;
    ring_rst_n = 1'b1;
    #1000.0;

    host.read_register(ID0, value, answered);
    repeat (200) @(negedge hb_ck);

    $display("fourstate: result armed_hb %0d armed_core %0d armed_ring %0d samples %0d id0_answered %0d id0 %04h control_unknown %0d data_unknown %0d",
             hb_armed, core_armed, ring_armed, samples, answered, value, control_unknown, data_unknown);
    $finish;
  end

endmodule
