// Write buffer line tags and sector dirty bits, with the write and flush compares
module phb_wcb_tags
  import phb_pkg::*;
#(
  parameter int LINES = 32,
  parameter int SECTORS = 8,
  localparam int INDEX_W = $clog2(LINES),
  localparam int SECTOR_W = $clog2(SECTORS)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [LINE_W-1:0]              write_line,
  input  logic [LINE_W-1:0]              flush_line,
  input  logic                           tag_load,
  input  logic [INDEX_W-1:0]             tag_load_index,
  input  logic                           dirty_set,
  input  logic [INDEX_W-1:0]             dirty_set_index,
  input  logic [SECTOR_W-1:0]            dirty_set_sector,
  input  logic                           dirty_clear,
  input  logic [INDEX_W-1:0]             dirty_clear_index,
  input  logic [SECTOR_W-1:0]            dirty_clear_sector,
  input  logic [INDEX_W-1:0]             read_index,
  output logic [LINE_W-1:0]              read_tag,
  output logic                           write_hit,
  output logic [INDEX_W-1:0]             write_index,
  output logic [LINES-1:0]               flush_match,
  output logic [LINES*SECTORS-1:0]       dirty
);

  logic [LINES-1:0][LINE_W-1:0] tag_q;
  logic [LINES-1:0] tag_valid_q;
  logic [LINES-1:0] write_match;

  // tag array
  always_ff @(posedge clk) begin
    if (tag_load) begin
      tag_q[tag_load_index] <= write_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else if (tag_load) begin
      tag_valid_q[tag_load_index] <= 1'b1;
    end
  end

  // sector dirty bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= '0;
    end else begin
      if (dirty_clear) begin
        dirty[{dirty_clear_index, dirty_clear_sector}] <= 1'b0;
      end
      if (dirty_set) begin
        dirty[{dirty_set_index, dirty_set_sector}] <= 1'b1;
      end
    end
  end

  // compares
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      write_match[i] = tag_valid_q[i] && (tag_q[i] == write_line);
      flush_match[i] = tag_valid_q[i] && (tag_q[i] == flush_line);
    end
  end

  // A line address is held by at most one line, so the index is an OR of the matches.
  always_comb begin
    write_index = '0;
    for (int i = 0; i < LINES; i++) begin
      if (write_match[i]) begin
        write_index = write_index | INDEX_W'(i);
      end
    end
  end

  assign write_hit = |write_match;
  assign read_tag = tag_q[read_index];

endmodule
