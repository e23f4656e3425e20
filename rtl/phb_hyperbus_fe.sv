// HyperBus front end. Pad inputs are registered at every edge, an edge counter runs from the
// first command-address word, and the command is pushed at edge 1. Read words go from the head
// of the read-return FIFO straight into the output register, from edge 14 on, and write words
// are packed into core words. The chip-select detector and its gate tail run on the free clock.
module phb_hyperbus_fe
  import phb_pkg::*;
(
  input  logic              hb_clk_fe,
  input  logic              hb_clk_free,
  input  logic              hb_rst_sync_n,
  input  logic              hb_link_rst_n,
  input  logic              hb_cs_n,
  input  logic [15:0]       hb_dq_in,
  input  logic [1:0]        hb_rwds_in,
  output logic [15:0]       hb_dq_out,
  output logic              hb_dq_oe,
  output logic [1:0]        hb_rwds_out,
  output logic              hb_rwds_oe,
  output logic              hb_gate_enable,
  output logic              host_active,
  output logic              cmd_push,
  output logic [CMD_W-1:0]  cmd_data,
  input  logic              cmd_full,
  output logic              wdata_push,
  output logic [WDAT_W-1:0] wdata_data,
  input  logic              wdata_full,
  output logic              rret_pop,
  input  logic [RRET_W-1:0] rret_data,
  input  logic              rret_empty,
  input  logic              rate_slow,
  input  logic              rate_busy,
  input  logic              dram_ready,
  input  logic              clear_overflow,
  output logic              write_overflow
);

  // count holds e + 2 in the cycle after edge e of a transaction
  localparam logic [4:0] COUNT_CA_HIGH = 5'd0;
  localparam logic [4:0] COUNT_CA_MIDDLE = 5'd1;
  localparam logic [4:0] COUNT_CA_LOW = 5'd2;
  localparam logic [4:0] COUNT_REGISTER_WORD = 5'd3;
  localparam logic [4:0] COUNT_FIRST_LOAD = 5'd15;
  localparam logic [4:0] COUNT_DATA = 5'd16;

  localparam logic [31:0] REGISTER_SELECT_BITS = 32'h0000_0801;

  logic              cs_n_q;
  logic [15:0]       dq_q;
  logic [1:0]        rwds_q;
  logic [4:0]        count;
  logic [15:0]       ca_upper;
  logic [15:0]       ca_lower;
  logic              start;
  logic              in_transaction;
  logic              ca_cycle;
  logic              is_read;
  logic              is_register;
  logic              is_linear;
  logic [HA_W-1:0]   address;
  logic [31:0]       register_address;
  logic [1:0]        register_select;
  logic              register_valid;
  logic [15:0]       register_data;
  logic [1:0]        burst_length;
  logic [TAG_W-1:0]  tag;
  logic              memory_cycle;
  logic              memory_live;
  logic              overflow_event;
  logic              command_refused;
  logic [1:0]        lane;
  logic [TAG_W-1:0]  head_tag;
  logic              head_stale;
  logic              head_ready;
  logic              word_slot;
  logic              memory_word;
  logic              register_word;
  logic              strobe;
  logic              write_start;
  logic              write_word;
  logic              write_finish;
  logic              write_pending;
  logic              write_drop;
  logic              register_write;
  logic [1:0]        tail_count;
  logic [3:0]        host_count;
  logic              link_down;

  // always-on chip-select detector
  always_ff @(posedge hb_clk_free or negedge hb_rst_sync_n) begin
    if (!hb_rst_sync_n) begin
      tail_count <= '0;
      host_count <= '0;
      host_active <= 1'b0;
    end else begin
      if (!hb_cs_n) begin
        tail_count <= 2'd3;
      end else if (tail_count != 2'd0) begin
        tail_count <= tail_count - 2'd1;
      end
      if (!hb_cs_n) begin
        host_count <= 4'd8;
      end else if (host_count != 4'd0) begin
        host_count <= host_count - 4'd1;
      end
      host_active <= !hb_cs_n || host_count != 4'd0 || write_pending;
    end
  end

  always_ff @(posedge hb_clk_free or negedge hb_link_rst_n) begin
    if (!hb_link_rst_n) begin
      link_down <= 1'b1;
    end else begin
      link_down <= 1'b0;
    end
  end

  // The raw chip select opens the gate for the edge that first samples it low, and the tail
  // keeps it open for three edges after it rises, so that the ending edge is seen.
  assign hb_gate_enable = !hb_cs_n || tail_count != 2'd0 || write_pending || link_down;

  // pad input registers
  always_ff @(posedge hb_clk_fe or negedge hb_rst_sync_n) begin
    if (!hb_rst_sync_n) begin
      cs_n_q <= 1'b1;
      dq_q <= '0;
      rwds_q <= '0;
    end else begin
      cs_n_q <= hb_cs_n;
      dq_q <= hb_dq_in;
      rwds_q <= hb_rwds_in;
    end
  end

  assign start = !hb_cs_n && cs_n_q;
  assign in_transaction = !cs_n_q;

  // edge counter and command-address capture
  always_ff @(posedge hb_clk_fe or negedge hb_rst_sync_n) begin
    if (!hb_rst_sync_n) begin
      count <= '0;
      ca_upper <= '0;
      ca_lower <= '0;
    end else begin
      if (start) begin
        count <= '0;
      end else if (!hb_cs_n && count != COUNT_DATA) begin
        count <= count + 5'd1;
      end
      if (in_transaction && count == COUNT_CA_HIGH) begin
        ca_upper <= dq_q;
      end
      if (in_transaction && count == COUNT_CA_MIDDLE) begin
        ca_lower <= dq_q;
      end
    end
  end

  // decode, valid in cycle 0
  assign ca_cycle = in_transaction && count == COUNT_CA_LOW;
  assign is_read = ca_upper[15];
  assign is_register = ca_upper[14];
  assign is_linear = ca_upper[13];
  assign address = {ca_upper[6:0], ca_lower, dq_q[2:0]};
  assign register_address = {ca_upper[12:0], ca_lower, dq_q[2:0]};

  always_ff @(posedge hb_clk_fe or negedge hb_rst_sync_n) begin
    if (!hb_rst_sync_n) begin
      register_select <= '0;
      register_valid <= 1'b0;
      lane <= '0;
    end else if (ca_cycle) begin
      register_select <= {register_address[11], register_address[0]};
      register_valid <= (register_address & ~REGISTER_SELECT_BITS) == 32'h0;
      lane <= dq_q[1:0];
    end else if (memory_word) begin
      lane <= lane + 2'd1;
    end
  end

  // tag, advanced at edge 0 of a memory transaction
  always_ff @(posedge hb_clk_fe or negedge hb_link_rst_n) begin
    if (!hb_link_rst_n) begin
      tag <= '0;
    end else if (in_transaction && count == COUNT_CA_MIDDLE && !hb_cs_n && !is_register) begin
      tag <= tag + TAG_W'(1);
    end
  end

  // Command push at edge 1. A write is refused while the previous write's last entry still
  // waits for room, because its data would otherwise reach the dispatcher before that entry.
  assign memory_cycle = ca_cycle && !is_register;
  assign cmd_push = memory_cycle && !cmd_full && !(!is_read && write_pending);
  assign cmd_data = {tag, is_linear, burst_length, is_read, address};
  assign command_refused = memory_cycle && !cmd_push && !link_down;

  always_ff @(posedge hb_clk_fe or negedge hb_link_rst_n) begin
    if (!hb_link_rst_n) begin
      memory_live <= 1'b0;
    end else if (ca_cycle) begin
      memory_live <= cmd_push;
    end else if (!in_transaction) begin
      memory_live <= 1'b0;
    end
  end

  // read return: drop old tags, take one lane per cycle from edge 14
  assign head_tag = rret_data[RRET_W-1 -: TAG_W];
  assign head_stale = !rret_empty && head_tag != tag;
  assign head_ready = !rret_empty && !head_stale;
  assign word_slot = in_transaction && !hb_cs_n && is_read && count >= COUNT_FIRST_LOAD;
  assign memory_word = word_slot && !is_register && memory_live && head_ready;
  assign register_word = word_slot && is_register;
  assign rret_pop = head_stale || (memory_word && lane == 2'd3);

  // pad output registers
  always_ff @(posedge hb_clk_fe or negedge hb_rst_sync_n) begin
    if (!hb_rst_sync_n) begin
      hb_dq_out <= '0;
      hb_dq_oe <= 1'b0;
      hb_rwds_oe <= 1'b0;
      strobe <= 1'b0;
    end else begin
      if (memory_word) begin
        hb_dq_out <= rret_data[16*lane +: 16];
      end else if (register_word) begin
        hb_dq_out <= register_data;
      end
      hb_dq_oe <= in_transaction && is_read && count >= COUNT_FIRST_LOAD;
      hb_rwds_oe <= start || (in_transaction && (count <= COUNT_CA_MIDDLE || is_read));
      strobe <= memory_word || register_word;
    end
  end

  assign hb_rwds_out = {strobe, 1'b0};

  // write data
  assign write_start = cmd_push && !is_read;
  assign write_word = memory_live && !is_read && in_transaction && count == COUNT_DATA;
  assign write_finish = memory_live && !is_read && !in_transaction;

  phb_hb_write_pack u_write_pack (
    .clk(hb_clk_fe),
    .rst_n(hb_link_rst_n),
    .start(write_start),
    .start_address(address),
    .start_tag(tag),
    .start_linear(is_linear),
    .start_burst_length(burst_length),
    .word_valid(write_word),
    .word_data(dq_q),
    .word_mask(rwds_q),
    .finish(write_finish),
    .wdata_full(wdata_full),
    .wdata_push(wdata_push),
    .wdata_data(wdata_data),
    .pending(write_pending),
    .drop(write_drop)
  );

  // registers
  assign register_write = in_transaction && count == COUNT_REGISTER_WORD && is_register && !is_read;
  assign overflow_event = command_refused || write_drop;

  phb_hb_registers u_registers (
    .clk_fe(hb_clk_fe),
    .clk_free(hb_clk_free),
    .rst_n(hb_rst_sync_n),
    .select(register_select),
    .select_valid(register_valid),
    .write_enable(register_write),
    .write_data(dq_q[1:0]),
    .read_data(register_data),
    .burst_length(burst_length),
    .rate_slow(rate_slow),
    .rate_busy(rate_busy),
    .dram_ready(dram_ready),
    .clear_overflow(clear_overflow),
    .overflow_event(overflow_event),
    .write_overflow(write_overflow)
  );

endmodule
