// Prefetch line tags and sector valid bits, with the lookup and invalidation compares.
// Both compares run flat over every line into a one-hot match vector, and each index bit
// is a plain reduction of it, so no priority chain sits in the lookup cycle. A lookup that misses takes the
// victim line at the same edge as its result is registered, so a lookup in the next cycle
// already sees the new tag and no line address is ever held twice.
module phb_pb_tags
  import phb_pkg::*;
#(
  parameter int LINES = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [LINE_W-1:0] lookup_key,
  input  logic              lookup_commit,
  output logic              lookup_hit,
  output logic [5:0]        lookup_index,
  output logic [5:0]        victim_index,
  input  logic              fill_busy,
  input  logic [5:0]        fill_index,
  input  logic              demand_busy,
  input  logic [5:0]        demand_index,
  input  logic              stream_busy,
  input  logic [5:0]        stream_index,
  input  logic              inv_pending,
  input  logic [LINE_W-1:0] inv_pending_line,
  input  logic [7:0]        sector_set,
  input  logic              release_valid,
  input  logic [5:0]        release_index,
  input  logic [5:0]        query_index,
  input  logic [2:0]        query_sector,
  output logic              query_valid
);

  logic [LINE_W-1:0] line_tag [LINES];
  logic [LINES-1:0]  allocated;
  logic [7:0]        sector_valid [LINES];
  logic [5:0]        pointer;

  logic [LINES-1:0]  match;
  logic [LINES-1:0]  inv_match;
  logic [LINES-1:0]  index_terms [6];
  logic              inv_bypass;
  logic              allocate;
  logic [6:0]        candidate;
  logic              reserved;
  logic [6:0]        pointer_next;

  // compares
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      match[i] = allocated[i] && line_tag[i] == lookup_key;
      inv_match[i] = inv_pending && allocated[i] && line_tag[i] == inv_pending_line;
    end
  end

  // An invalidation is applied one edge after it arrives. A lookup of the same line in
  // that cycle is turned into a miss, so it never returns data older than the write.
  assign inv_bypass = inv_pending && inv_pending_line == lookup_key;
  assign lookup_hit = |match && !inv_bypass;

  // one-hot to index
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < LINES; i++) begin
        index_terms[b][i] = match[i] && ((i >> b) % 2 == 1);
      end
      lookup_index[b] = |index_terms[b];
    end
  end

  // Round robin victim. At most three lines are reserved (the active fill, the queued
  // demand fill and the streamed line), so one of four neighbours is always free.
  always_comb begin
    victim_index = pointer;
    candidate = '0;
    reserved = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      candidate = 7'(pointer) + 7'(k);
      if (candidate >= 7'(LINES)) begin
        candidate = candidate - 7'(LINES);
      end
      reserved = (fill_busy && fill_index == candidate[5:0])
        || (demand_busy && demand_index == candidate[5:0])
        || (stream_busy && stream_index == candidate[5:0]);
      if (!reserved) begin
        victim_index = candidate[5:0];
      end
    end
  end

  assign allocate = lookup_commit && !lookup_hit;
  assign pointer_next = 7'(victim_index) + 7'd1;

  // line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= '0;
      pointer <= '0;
      for (int i = 0; i < LINES; i++) begin
        sector_valid[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (allocate && victim_index == 6'(i)) begin
          allocated[i] <= 1'b1;
          sector_valid[i] <= '0;
        end else if (inv_match[i] || (release_valid && release_index == 6'(i))) begin
          allocated[i] <= 1'b0;
          sector_valid[i] <= '0;
        end else if (fill_index == 6'(i)) begin
          sector_valid[i] <= sector_valid[i] | sector_set;
        end
      end
      if (allocate) begin
        pointer <= (pointer_next == 7'(LINES)) ? 6'd0 : pointer_next[5:0];
      end
    end
  end

  // tags
  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (allocate && victim_index == 6'(i)) begin
        line_tag[i] <= lookup_key;
      end
    end
  end

  assign query_valid = sector_valid[query_index][query_sector];

endmodule
