// Write buffer macros, their request and capture registers, and the drain register.
// Every macro input comes from a flop, and each macro clock gate is enabled by the select flop, so a
// macro sees a clock edge only for its own access. After a read the controller leaves the select low
// for one cycle, which holds dout, and the data is captured on the second rising edge after the read.
module phb_wcb_data
  import phb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     data_request,
  input  logic                     data_request_write,
  input  logic [8:0]               data_request_address,
  input  logic [7:0]               data_request_wmask,
  input  logic [63:0]              data_request_din,
  input  logic                     mask_request,
  input  logic                     mask_request_write,
  input  logic                     mask_request_drain,
  input  logic [7:0]               mask_request_address,
  input  logic [15:0]              mask_request_din,
  input  logic                     drain_load,
  input  logic [SECTOR_ADDR_W-1:0] drain_load_address,
  input  logic                     drain_ready,
  output logic [15:0]              mask_read_data,
  output logic                     drain_valid,
  output logic [SECTOR_ADDR_W-1:0] drain_addr,
  output logic [127:0]             drain_data,
  output logic [15:0]              drain_be
);

  logic data_select_q;
  logic data_write_q;
  logic [8:0] data_address_q;
  logic [7:0] data_wmask_q;
  logic [63:0] data_din_q;
  logic mask_select_q;
  logic mask_write_q;
  logic mask_drain_q;
  logic [7:0] mask_address_q;
  logic [15:0] mask_din_q;

  logic data_read_done_q;
  logic data_read_odd_q;
  logic data_capture_q;
  logic data_capture_odd_q;
  logic mask_read_done_q;
  logic mask_read_drain_q;
  logic mask_capture_drain_q;

  logic low_clock;
  logic high_clock;
  logic mask_clock;
  logic [31:0] low_dout;
  logic [31:0] high_dout;
  logic [31:0] mask_dout;
  logic [15:0] unused_mask_dout;

  // data macro request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_select_q <= 1'b0;
      data_write_q <= 1'b0;
    end else begin
      data_select_q <= data_request;
      data_write_q <= data_request && data_request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (data_request) begin
      data_address_q <= data_request_address;
      data_wmask_q <= data_request_wmask;
      data_din_q <= data_request_din;
    end
  end

  // mask macro request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_select_q <= 1'b0;
      mask_write_q <= 1'b0;
      mask_drain_q <= 1'b0;
    end else begin
      mask_select_q <= mask_request;
      mask_write_q <= mask_request && mask_request_write;
      mask_drain_q <= mask_request && mask_request_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_request) begin
      mask_address_q <= mask_request_address;
      mask_din_q <= mask_request_din;
    end
  end

  // read tracking: done is the cycle after the macro edge, capture the cycle after that
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_read_done_q <= 1'b0;
      data_read_odd_q <= 1'b0;
      data_capture_q <= 1'b0;
      data_capture_odd_q <= 1'b0;
      mask_read_done_q <= 1'b0;
      mask_read_drain_q <= 1'b0;
      mask_capture_drain_q <= 1'b0;
    end else begin
      data_read_done_q <= data_select_q && !data_write_q;
      data_read_odd_q <= data_address_q[0];
      data_capture_q <= data_read_done_q;
      data_capture_odd_q <= data_read_odd_q;
      mask_read_done_q <= mask_select_q && !mask_write_q;
      mask_read_drain_q <= mask_drain_q;
      mask_capture_drain_q <= mask_read_done_q && mask_read_drain_q;
    end
  end

  // macro clock gates
  phb_clock_gate u_gate_w0 (
    .clk(clk),
    .enable(data_select_q),
    .test_enable(scan_en),
    .gclk(low_clock)
  );

  phb_clock_gate u_gate_w1 (
    .clk(clk),
    .enable(data_select_q),
    .test_enable(scan_en),
    .gclk(high_clock)
  );

  phb_clock_gate u_gate_mask (
    .clk(clk),
    .enable(mask_select_q),
    .test_enable(scan_en),
    .gclk(mask_clock)
  );

  // macros
  phb_sram_512x32 u_w0 (
    .clk(low_clock),
    .cs_n(!data_select_q),
    .we_n(!data_write_q),
    .wmask(data_wmask_q[3:0]),
    .addr(data_address_q),
    .din(data_din_q[31:0]),
    .dout(low_dout)
  );

  phb_sram_512x32 u_w1 (
    .clk(high_clock),
    .cs_n(!data_select_q),
    .we_n(!data_write_q),
    .wmask(data_wmask_q[7:4]),
    .addr(data_address_q),
    .din(data_din_q[63:32]),
    .dout(high_dout)
  );

  phb_sram_256x32 u_mask (
    .clk(mask_clock),
    .cs_n(!mask_select_q),
    .we_n(!mask_write_q),
    .wmask(4'b1111),
    .addr(mask_address_q),
    .din({16'h0000, mask_din_q}),
    .dout(mask_dout)
  );

  assign mask_read_data = mask_dout[15:0];
  assign unused_mask_dout = mask_dout[31:16];

  // The macro clock must stay still from a read to its capture, or dout is lost.
  assert property (@(posedge low_clock) disable iff (!rst_n) !data_read_done_q);
  assert property (@(posedge high_clock) disable iff (!rst_n) !data_read_done_q);
  assert property (@(posedge mask_clock) disable iff (!rst_n) !mask_read_done_q);

  // drain register
  always_ff @(posedge clk) begin
    if (data_capture_q && !data_capture_odd_q) begin
      drain_data[63:0] <= {high_dout, low_dout};
    end
    if (data_capture_q && data_capture_odd_q) begin
      drain_data[127:64] <= {high_dout, low_dout};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_addr <= '0;
      drain_be <= '0;
    end else begin
      if (data_capture_q && data_capture_odd_q) begin
        drain_valid <= 1'b1;
      end else if (drain_ready) begin
        drain_valid <= 1'b0;
      end
      if (drain_load) begin
        drain_addr <= drain_load_address;
      end
      if (mask_capture_drain_q) begin
        drain_be <= mask_dout[15:0];
      end
    end
  end

endmodule
