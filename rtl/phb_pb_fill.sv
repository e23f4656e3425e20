// Fill engine with its demand and next-line queue, one fill outstanding at a time.
// A fill first asks the write-combining buffer to flush its line, then requests the line
// from the scheduler, critical sector first, and sets each sector valid once both of its
// words are in the macros. An invalidation cancels a fill that has not raised its request
// yet. After that the fill is marked stale and runs to its end without setting valid bits.
module phb_pb_fill
  import phb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              prefetch_enable,
  input  logic              demand_miss,
  input  logic              prefetch_miss,
  input  logic [LINE_W-1:0] miss_line,
  input  logic [5:0]        miss_index,
  input  logic [2:0]        demand_sector,
  input  logic              demand_prefetch,
  input  logic              miss_pending,
  output logic              prefetch_request,
  output logic [LINE_W-1:0] prefetch_line,
  input  logic              prefetch_grant,
  input  logic              inv_pending,
  input  logic [LINE_W-1:0] inv_pending_line,
  output logic              fill_busy,
  output logic [5:0]        fill_index,
  output logic              queued_valid,
  output logic [5:0]        queued_index,
  output logic              release_valid,
  output logic              flush_req,
  output logic [LINE_W-1:0] flush_line,
  input  logic              flush_done,
  output logic              fill_req_valid,
  output logic [LINE_W-1:0] fill_req_line,
  output logic [2:0]        fill_req_sector,
  input  logic              fill_req_ready,
  input  logic              fill_wvalid,
  input  logic              fill_wlast,
  output logic              fill_accept,
  input  logic [1:0]        write_valid,
  input  logic [1:0][3:0]   write_word,
  input  logic              fill_path_empty,
  output logic [7:0]        sector_set,
  output logic              fill_pending
);

  typedef enum logic [1:0] {
    IDLE,
    FLUSH,
    REQUEST,
    DATA
  } state_t;

  state_t            state;
  logic [LINE_W-1:0] engine_line;
  logic [2:0]        engine_sector;
  logic              engine_prefetch;
  logic              stale;
  logic              last_seen;
  logic [15:0]       written;
  logic [15:0]       written_next;

  logic [LINE_W-1:0] queued_line;
  logic [2:0]        queued_sector;
  logic              queued_prefetch;
  logic              prefetch_valid;

  logic              inv_queued;
  logic              inv_engine;
  logic              launch_demand;
  logic              prefetch_commit;
  logic              fill_done;

  // invalidation against the queued and active fill
  assign inv_queued = inv_pending && queued_valid && queued_line == inv_pending_line;
  assign inv_engine = inv_pending && state != IDLE && engine_line == inv_pending_line;

  // next fill
  // Misses are applied one cycle after their lookup. A prefetch lookup waits while any miss
  // is pending, so that a demand miss is queued ahead of it and a prefetch miss always finds
  // the engine idle.
  assign launch_demand = state == IDLE && queued_valid && !inv_queued;
  assign prefetch_request = state == IDLE && !queued_valid && !miss_pending && prefetch_valid;
  assign prefetch_commit = prefetch_request && prefetch_grant;

  // A new demand miss replaces a queued one that has not started, and frees its line.
  assign release_valid = demand_miss && queued_valid && !launch_demand;

  // words written and sectors complete
  always_comb begin
    written_next = written;
    for (int b = 0; b < 2; b++) begin
      if (write_valid[b]) begin
        written_next[write_word[b]] = 1'b1;
      end
    end
    for (int s = 0; s < 8; s++) begin
      sector_set[s] = state == DATA && !stale && written_next[2 * s] && written_next[2 * s + 1];
    end
  end

  assign fill_accept = fill_wvalid && state == DATA;
  assign fill_done = state == DATA && last_seen && fill_path_empty;

  // engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fill_index <= '0;
      engine_line <= '0;
      engine_sector <= '0;
      engine_prefetch <= 1'b0;
      stale <= 1'b0;
      last_seen <= 1'b0;
      written <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (launch_demand) begin
            state <= FLUSH;
            fill_index <= queued_index;
            engine_line <= queued_line;
            engine_sector <= queued_sector;
            engine_prefetch <= queued_prefetch;
            stale <= 1'b0;
          end else if (prefetch_miss) begin
            state <= FLUSH;
            fill_index <= miss_index;
            engine_line <= miss_line;
            engine_sector <= 3'd0;
            engine_prefetch <= 1'b0;
            stale <= 1'b0;
          end
        end
        FLUSH: begin
          if (inv_engine) begin
            state <= IDLE;
          end else if (flush_done) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (inv_engine) begin
            stale <= 1'b1;
          end
          if (fill_req_ready) begin
            state <= DATA;
            written <= '0;
            last_seen <= 1'b0;
          end
        end
        default: begin
          if (inv_engine) begin
            stale <= 1'b1;
          end
          written <= written_next;
          if (fill_accept && fill_wlast) begin
            last_seen <= 1'b1;
          end
          if (fill_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // queued demand fill and next-line prefetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      queued_index <= '0;
      queued_line <= '0;
      queued_sector <= '0;
      queued_prefetch <= 1'b0;
      prefetch_valid <= 1'b0;
      prefetch_line <= '0;
    end else begin
      if (demand_miss) begin
        queued_valid <= 1'b1;
        queued_index <= miss_index;
        queued_line <= miss_line;
        queued_sector <= demand_sector;
        queued_prefetch <= demand_prefetch;
      end else if (launch_demand || inv_queued) begin
        queued_valid <= 1'b0;
      end
      if (fill_done && !stale && engine_prefetch && prefetch_enable) begin
        prefetch_valid <= 1'b1;
        prefetch_line <= engine_line + LINE_W'(1);
      end else if (prefetch_commit) begin
        prefetch_valid <= 1'b0;
      end
    end
  end

  assign fill_busy = state != IDLE;
  assign flush_req = state == FLUSH;
  assign flush_line = engine_line;
  assign fill_req_valid = state == REQUEST;
  assign fill_req_line = engine_line;
  assign fill_req_sector = engine_sector;
  assign fill_pending = fill_busy || queued_valid || prefetch_valid;

  assert property (@(posedge clk) disable iff (!rst_n) !(prefetch_miss && (state != IDLE || queued_valid)));

endmodule
