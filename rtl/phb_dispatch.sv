// Command dispatcher between the crossing FIFOs and the two buffers.
// A read at the command head starts the prefetch buffer in the cycle it becomes visible, with
// the head itself as the request, and is popped at once; a later command stops that read, and a
// later read replaces it in the same cycle. A write waits for the read to stop, then stays at the
// head while its data entries pass to the write-combining buffer, up to the last one.
module phb_dispatch
  import phb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cmd_empty,
  input  logic [CMD_W-1:0]       cmd_data,
  output logic                   cmd_pop,
  input  logic                   wdata_empty,
  input  logic [WDAT_W-1:0]      wdata_data,
  output logic                   wdata_pop,
  output logic                   rd_start,
  output logic [HA_W-1:0]        rd_addr,
  output logic                   rd_linear,
  output logic [1:0]             rd_burst_len,
  output logic [TAG_W-1:0]       rd_tag,
  output logic                   rd_stop,
  input  logic                   rd_busy,
  output logic                   inv_valid,
  output logic [LINE_W-1:0]      inv_line,
  output logic                   wr_valid,
  output logic [WORD_ADDR_W-1:0] wr_addr,
  output logic [7:0]             wr_be,
  output logic [63:0]            wr_data,
  input  logic                   wr_ready,
  input  logic                   host_active,
  output logic                   dispatch_busy
);

  logic                   link_up;
  logic                   command_valid;
  logic [TAG_W-1:0]       command_tag;
  logic                   command_read;
  logic                   write_active;
  logic                   data_valid;
  logic [TAG_W-1:0]       data_tag;
  logic                   data_last;
  logic                   data_match;
  logic                   data_empty_mask;
  logic                   data_accept;
  logic                   data_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= 1'b1;
    end
  end

  // command head
  assign command_valid = !cmd_empty;
  assign command_tag = cmd_data[CMD_W-1 -: TAG_W];
  assign command_read = cmd_data[HA_W];

  // A new read does not wait for the previous stream to drain, because that stop costs three
  // cycles that the hit latency does not have. Words still in flight keep their old tag and
  // the front end drops them.
  assign rd_start = command_valid && command_read;
  assign rd_addr = cmd_data[HA_W-1:0];
  assign rd_burst_len = cmd_data[HA_W+2:HA_W+1];
  assign rd_linear = cmd_data[HA_W+3];
  assign rd_tag = command_tag;

  // A read streams until told to stop. While the link is in reset the dispatcher stops it too,
  // so that a stream abandoned by a host-side reset cannot fill the new read-return FIFO.
  // A read that was the host's last transaction stops once the host goes idle, or the stream
  // would hold every core branch open.
  assign rd_stop = rd_busy && (command_valid || !link_up || !host_active);

  // write data head
  assign data_valid = !wdata_empty;
  assign data_tag = wdata_data[WDAT_W-1 -: TAG_W];
  assign data_last = wdata_data[WDAT_W-TAG_W-1];
  assign wr_addr = wdata_data[WDAT_W-TAG_W-2 -: WORD_ADDR_W];
  assign wr_be = wdata_data[71:64];
  assign wr_data = wdata_data[63:0];

  // Entries with no byte enabled (a write with no data words, or fully masked words)
  // end or pad a burst and are not passed on, so that they allocate no line.
  assign write_active = command_valid && !command_read && !rd_busy;
  assign data_match = data_valid && data_tag == command_tag;
  assign data_empty_mask = wr_be == 8'h00;
  assign wr_valid = write_active && data_match && !data_empty_mask;
  assign data_accept = wr_valid && wr_ready;
  assign data_skip = write_active && data_valid && (!data_match || data_empty_mask);
  assign wdata_pop = data_accept || data_skip;
  assign cmd_pop = rd_start || (write_active && data_match && data_last && (data_accept || data_empty_mask));

  // invalidation of the written line, in the cycle the entry is accepted
  assign inv_valid = data_accept;
  assign inv_line = wr_addr[WORD_ADDR_W-1 -: LINE_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_busy <= 1'b0;
    end else begin
      dispatch_busy <= command_valid || data_valid || rd_stop;
    end
  end

endmodule
