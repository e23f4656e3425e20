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
  input  logic [LINE_W-1:0]              tag_load_line,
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
  logic [LINES-1:0] load_target;
  logic load_write_same;
  logic load_flush_same;
  logic [LINES-1:0] write_match;
  logic [LINES-1:0] write_match_kept;
  logic [INDEX_W-1:0] plain_index;
  logic [INDEX_W-1:0] kept_index;
  logic [LINES-1:0] flush_match_next;

  // tag array
  always_ff @(posedge clk) begin
    if (tag_load) begin
      tag_q[tag_load_index] <= tag_load_line;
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

  // Both compares give the tags as they stand after this edge, so a line loaded in this cycle
  // is compared by its new address rather than the old one. The write lookup is built for both
  // cases and tag_load, which arrives late, only picks the result.
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      load_target[i] = (tag_load_index == INDEX_W'(i));
    end
  end

  assign load_write_same = (tag_load_line == write_line);
  assign load_flush_same = (tag_load_line == flush_line);

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      write_match[i] = tag_valid_q[i] && (tag_q[i] == write_line);
      write_match_kept[i] = write_match[i] && !load_target[i];
      if (tag_load && load_target[i]) begin
        flush_match_next[i] = load_flush_same;
      end else begin
        flush_match_next[i] = tag_valid_q[i] && (tag_q[i] == flush_line);
      end
    end
  end

  // flush compare, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_match <= '0;
    end else begin
      flush_match <= flush_match_next;
    end
  end

  // A line address is held by at most one line, so the index is an OR of the matches.
  always_comb begin
    plain_index = '0;
    kept_index = '0;
    for (int i = 0; i < LINES; i++) begin
      if (write_match[i]) begin
        plain_index = plain_index | INDEX_W'(i);
      end
      if (write_match_kept[i]) begin
        kept_index = kept_index | INDEX_W'(i);
      end
    end
  end

  always_comb begin
    if (!tag_load) begin
      write_hit = |write_match;
      write_index = plain_index;
    end else if (load_write_same) begin
      write_hit = 1'b1;
      write_index = tag_load_index;
    end else begin
      write_hit = |write_match_kept;
      write_index = kept_index;
    end
  end

  assign read_tag = tag_q[read_index];

endmodule
