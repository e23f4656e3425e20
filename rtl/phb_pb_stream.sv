// Read stream: walks the burst one core word at a time and asks the data path for each.
// Wrapped bursts stay inside their aligned block for as long as the read runs. A linear
// burst that leaves word 15 looks up the next line in the same cycle and goes on there,
// whether that lookup hits or allocates a line for a demand fill.
module phb_pb_stream
  import phb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              host_abort,
  input  logic              rd_start,
  input  logic [LINE_W-1:0] start_line,
  input  logic [3:0]        start_word,
  input  logic              rd_linear,
  input  logic [1:0]        rd_burst_len,
  input  logic [TAG_W-1:0]  rd_tag,
  input  logic              rd_stop,
  output logic              rd_busy,
  input  logic              lookup_hit,
  input  logic [5:0]        lookup_index,
  input  logic [5:0]        victim_index,
  output logic              crossing,
  output logic [LINE_W-1:0] next_line,
  output logic              stream_active,
  output logic [5:0]        stream_index,
  output logic [2:0]        stream_sector,
  input  logic              sector_valid,
  output logic              read_request,
  output logic [3:0]        read_word,
  output logic [TAG_W-1:0]  read_tag,
  input  logic              read_grant,
  input  logic              read_in_flight
);

  logic [3:0] wrap_mask;
  logic       linear;
  logic       last_word;
  logic [3:0] word_next;
  logic [3:0] start_mask;

  // wrap mask from the CR0 burst length code
  always_comb begin
    case (rd_burst_len)
      2'b00: start_mask = 4'b1111;
      2'b01: start_mask = 4'b0111;
      2'b10: start_mask = 4'b0001;
      default: start_mask = 4'b0011;
    endcase
  end

  assign word_next = (read_word & ~wrap_mask) | ((read_word + 4'd1) & wrap_mask);
  // last_word follows read_word == 15 as a flop, because crossing selects the lookup key
  // ahead of the 64-line compare.
  assign crossing = stream_active && linear && last_word;
  assign stream_sector = read_word[3:1];
  // No read is issued in a stop cycle. The slot it would take in the read-return FIFO is
  // usually the one the front end has just freed for the next read.
  assign read_request = stream_active && sector_valid && !rd_stop;
  assign rd_busy = stream_active || read_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_index <= '0;
      next_line <= '0;
      read_word <= '0;
      last_word <= 1'b0;
      wrap_mask <= '0;
      linear <= 1'b0;
      read_tag <= '0;
    end else if (host_abort) begin
      stream_active <= 1'b0;
    end else if (rd_start) begin
      stream_active <= 1'b1;
      stream_index <= lookup_hit ? lookup_index : victim_index;
      next_line <= start_line + LINE_W'(1);
      read_word <= start_word;
      last_word <= start_word == 4'd15;
      wrap_mask <= rd_linear ? 4'b1111 : start_mask;
      linear <= rd_linear;
      read_tag <= rd_tag;
    end else if (rd_stop) begin
      stream_active <= 1'b0;
    end else if (read_grant) begin
      read_word <= word_next;
      last_word <= word_next == 4'd15;
      if (crossing) begin
        stream_index <= lookup_hit ? lookup_index : victim_index;
        next_line <= next_line + LINE_W'(1);
      end
    end
  end

endmodule
