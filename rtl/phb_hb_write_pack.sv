// Write data assembly of host words into 64-bit core words with byte enables.
// A core word is pushed when the next host word falls in another one, and at the end of the
// burst with last set. A push that finds the FIFO full is dropped, except the last one, which
// waits and keeps the front-end clock running, because the dispatcher ends a write only on it.
module phb_hb_write_pack
  import phb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [HA_W-1:0]   start_address,
  input  logic [TAG_W-1:0]  start_tag,
  input  logic              start_linear,
  input  logic [1:0]        start_burst_length,
  input  logic              word_valid,
  input  logic [15:0]       word_data,
  input  logic [1:0]        word_mask,
  input  logic              finish,
  input  logic              wdata_full,
  output logic              wdata_push,
  output logic [WDAT_W-1:0] wdata_data,
  output logic              pending,
  output logic              drop
);

  logic [HA_W-1:0]        address;
  logic [HA_W-1:0]        address_next;
  logic [HA_W-1:0]        address_wrapped;
  logic [5:0]             wrap_mask;
  logic                   linear;
  logic [TAG_W-1:0]       tag;
  logic [WORD_ADDR_W-1:0] pack_address;
  logic [7:0]             pack_be;
  logic [63:0]            pack_data;
  logic [1:0]             lane;
  logic [7:0]             lane_be;
  logic                   word_push;
  logic                   last_push;

  // burst address
  assign address_wrapped = {address[HA_W-1:6], (address[5:0] & ~wrap_mask) | ((address[5:0] + 6'd1) & wrap_mask)};
  assign address_next = linear ? address + HA_W'(1) : address_wrapped;

  assign lane = address[1:0];
  assign lane_be = {6'b000000, ~word_mask} << {lane, 1'b0};

  // pushes
  assign word_push = word_valid && (address[HA_W-1:2] != pack_address);
  assign last_push = finish || pending;
  assign wdata_push = word_push || last_push;
  assign wdata_data = {tag, last_push, pack_address, pack_be, pack_data};
  assign drop = word_push && wdata_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (last_push) begin
      pending <= wdata_full;
    end
  end

  // pack register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      wrap_mask <= '0;
      linear <= 1'b0;
      tag <= '0;
      pack_address <= '0;
      pack_be <= '0;
      pack_data <= '0;
    end else if (start) begin
      address <= start_address;
      linear <= start_linear;
      tag <= start_tag;
      pack_address <= start_address[HA_W-1:2];
      pack_be <= '0;
      case (start_burst_length)
        2'b00: wrap_mask <= 6'h3f;
        2'b01: wrap_mask <= 6'h1f;
        2'b10: wrap_mask <= 6'h07;
        default: wrap_mask <= 6'h0f;
      endcase
    end else if (word_valid) begin
      address <= address_next;
      pack_address <= address[HA_W-1:2];
      // A case on the lane, not a variable part-select, because Yosys writes that select back
      // with a negative base that Verilator reads as out of range, which breaks the mutant runs.
      case (lane)
        2'd0: pack_data[15:0] <= word_data;
        2'd1: pack_data[31:16] <= word_data;
        2'd2: pack_data[47:32] <= word_data;
        default: pack_data[63:48] <= word_data;
      endcase
      if (word_push) begin
        pack_be <= lane_be;
      end else begin
        pack_be <= pack_be | lane_be;
      end
    end
  end

endmodule
