// Prefetch line tags and sector valid bits, with the lookup and invalidation compares.
// Both compares run flat over every line into a one-hot match vector, and each index bit
// is a plain reduction of it, so no priority chain sits in the lookup cycle. A lookup that
// misses only registers its line and victim, and the victim takes the new tag at the next
// edge. In that cycle the victim's old tag is masked from the compare and a lookup of the
// missed line hits the victim, so no line address is ever held twice.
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
  output logic              miss_pending,
  output logic              allocate_valid,
  output logic [LINE_W-1:0] allocate_line,
  output logic [5:0]        allocate_index,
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

  logic              miss_valid;
  logic [LINE_W-1:0] miss_line;
  logic [5:0]        miss_index;
  logic [LINES-1:0]  miss_select;
  logic              miss_cancel;

  logic [LINES-1:0]  match;
  logic [LINES-1:0]  inv_match;
  logic [LINES-1:0]  index_terms [6];
  logic [5:0]        match_index;
  logic              pending_hit;
  logic              inv_bypass;
  logic [LINES-1:0]  victim_select;
  logic [6:0]        candidate;
  logic              reserved;
  logic [6:0]        pointer_next;

  // compares
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      match[i] = allocated[i] && !(miss_valid && miss_select[i]) && line_tag[i] == lookup_key;
      inv_match[i] = inv_pending && allocated[i] && line_tag[i] == inv_pending_line;
    end
  end

  // An invalidation is applied one edge after it arrives. A lookup of the same line in
  // that cycle is turned into a miss, so it never returns data older than the write.
  assign pending_hit = miss_valid && miss_line == lookup_key;
  assign inv_bypass = inv_pending && inv_pending_line == lookup_key;
  assign lookup_hit = (|match || pending_hit) && !inv_bypass;

  // one-hot to index
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < LINES; i++) begin
        index_terms[b][i] = match[i] && ((i >> b) % 2 == 1);
      end
      match_index[b] = |index_terms[b];
    end
  end

  assign lookup_index = pending_hit ? miss_index : match_index;

  // Round robin victim. At most three lines are reserved at once: the active fill, the
  // queued demand fill and the streamed line, which is also the line of a pending demand
  // miss. A prefetch miss is only pending while the fill engine is idle.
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
        || (stream_busy && stream_index == candidate[5:0])
        || (miss_valid && miss_index == candidate[5:0]);
      if (!reserved) begin
        victim_index = candidate[5:0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      victim_select[i] = victim_index == 6'(i);
    end
  end

  // missed lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= lookup_commit && !lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    miss_line <= lookup_key;
    miss_index <= victim_index;
    miss_select <= victim_select;
  end

  // An invalidation of the missed line in the cycle after the miss frees the victim and
  // drops the fill, as it would have done to an allocated line with a fill not yet requested.
  assign miss_cancel = inv_pending && inv_pending_line == miss_line;
  assign miss_pending = miss_valid;
  assign allocate_valid = miss_valid && !miss_cancel;
  assign allocate_line = miss_line;
  assign allocate_index = miss_index;
  assign pointer_next = 7'(miss_index) + 7'd1;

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
        if (miss_valid && miss_select[i]) begin
          allocated[i] <= !miss_cancel;
          sector_valid[i] <= '0;
        end else if (inv_match[i] || (release_valid && release_index == 6'(i))) begin
          allocated[i] <= 1'b0;
          sector_valid[i] <= '0;
        end else if (fill_index == 6'(i)) begin
          sector_valid[i] <= sector_valid[i] | sector_set;
        end
      end
      if (miss_valid) begin
        pointer <= (pointer_next == 7'(LINES)) ? 6'd0 : pointer_next[5:0];
      end
    end
  end

  // tags
  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (miss_valid && miss_select[i]) begin
        line_tag[i] <= miss_line;
      end
    end
  end

  // The victim of a pending miss still holds its old line's valid bits.
  assign query_valid = sector_valid[query_index][query_sector] && !(miss_valid && miss_index == query_index);

endmodule
