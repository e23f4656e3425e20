// Prefetch buffer: PREFETCH_LINES fully associative 128-byte lines, tags in flops and data
// in four 512x32 macros. A read looks up its line straight from the command FIFO head,
// streams the burst into the read-return FIFO and fills a missing line from DRAM, critical
// sector first, after the write-combining buffer has flushed it. One compare port serves
// the read start, a linear read crossing into the next line and the next-line prefetch.
// A hit is registered at the end of the lookup cycle, and a miss takes its line and queues
// its fill one cycle later.
module phb_prefetch_buffer
  import phb_pkg::*;
#(
  parameter int PREFETCH_LINES = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              prefetch_enable,
  input  logic              host_abort,
  input  logic              rd_start,
  input  logic [HA_W-1:0]   rd_addr,
  input  logic              rd_linear,
  input  logic [1:0]        rd_burst_len,
  input  logic [TAG_W-1:0]  rd_tag,
  input  logic              rd_stop,
  output logic              rd_busy,
  input  logic              inv_valid,
  input  logic [LINE_W-1:0] inv_line,
  output logic              flush_req,
  output logic [LINE_W-1:0] flush_line,
  input  logic              flush_done,
  output logic              fill_req_valid,
  output logic [LINE_W-1:0] fill_req_line,
  output logic [2:0]        fill_req_sector,
  input  logic              fill_req_ready,
  input  logic              fill_wvalid,
  input  logic [3:0]        fill_wword,
  input  logic [63:0]       fill_wdata,
  input  logic              fill_wlast,
  output logic              rret_push,
  output logic [RRET_W-1:0] rret_data,
  input  logic              rret_full,
  input  logic [3:0]        rret_count,
  output logic              pb_busy
);

  logic [1:0]        unused_lane;

  logic              inv_pending;
  logic [LINE_W-1:0] inv_pending_line;

  logic [LINE_W-1:0] lookup_key;
  logic              lookup_commit;
  logic              lookup_hit;
  logic [5:0]        lookup_index;
  logic [5:0]        victim_index;
  logic              demand_lookup;
  logic              miss_pending;
  logic              allocate_valid;
  logic [LINE_W-1:0] allocate_line;
  logic [5:0]        allocate_index;
  logic              miss_demand;
  logic [2:0]        miss_sector;
  logic              miss_prefetch;

  logic              crossing;
  logic              crossing_commit;
  logic [LINE_W-1:0] next_line;
  logic              stream_active;
  logic [5:0]        stream_index;
  logic [2:0]        stream_sector;
  logic              sector_valid;
  logic              read_request;
  logic [3:0]        read_word;
  logic [TAG_W-1:0]  read_tag;
  logic              read_grant;
  logic              read_in_flight;

  logic              demand_miss;
  logic              prefetch_miss;
  logic [2:0]        demand_sector;
  logic              demand_prefetch;
  logic              prefetch_request;
  logic              prefetch_grant;
  logic [LINE_W-1:0] prefetch_line;
  logic              fill_busy;
  logic [5:0]        fill_index;
  logic              queued_valid;
  logic [5:0]        queued_index;
  logic              release_valid;
  logic              fill_accept;
  logic [1:0]        write_valid;
  logic [1:0][3:0]   write_word;
  logic              fill_path_empty;
  logic [7:0]        sector_set;
  logic              fill_pending;

  logic              work;

  // The front end picks the host word inside each core word.
  assign unused_lane = rd_addr[1:0];

  // Invalidations are registered here and compared in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_pending <= 1'b0;
      inv_pending_line <= '0;
    end else begin
      inv_pending <= inv_valid;
      inv_pending_line <= inv_line;
    end
  end

  // Lookup port. The read start always wins, then a crossing linear read, then the
  // next-line prefetch, which retries in a later cycle.
  always_comb begin
    if (rd_start) begin
      lookup_key = rd_addr[25:6];
    end else if (crossing) begin
      lookup_key = next_line;
    end else begin
      lookup_key = prefetch_line;
    end
  end

  assign crossing_commit = crossing && read_grant && !rd_start;
  assign prefetch_grant = !rd_start && !crossing;
  assign lookup_commit = rd_start || crossing_commit || (prefetch_request && prefetch_grant);

  // misses, applied in the next cycle
  assign demand_lookup = rd_start || crossing_commit;
  assign demand_sector = rd_start ? rd_addr[5:3] : 3'd0;
  assign demand_prefetch = prefetch_enable && (rd_start ? rd_linear : 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_demand <= 1'b0;
      miss_sector <= '0;
      miss_prefetch <= 1'b0;
    end else begin
      miss_demand <= demand_lookup;
      miss_sector <= demand_sector;
      miss_prefetch <= demand_prefetch;
    end
  end

  assign demand_miss = allocate_valid && miss_demand;
  assign prefetch_miss = allocate_valid && !miss_demand;

  phb_pb_tags #(
    .LINES(PREFETCH_LINES)
  ) u_tags (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_key(lookup_key),
    .lookup_commit(lookup_commit),
    .lookup_hit(lookup_hit),
    .lookup_index(lookup_index),
    .victim_index(victim_index),
    .miss_pending(miss_pending),
    .allocate_valid(allocate_valid),
    .allocate_line(allocate_line),
    .allocate_index(allocate_index),
    .fill_busy(fill_busy),
    .fill_index(fill_index),
    .demand_busy(queued_valid),
    .demand_index(queued_index),
    .stream_busy(stream_active),
    .stream_index(stream_index),
    .inv_pending(inv_pending),
    .inv_pending_line(inv_pending_line),
    .sector_set(sector_set),
    .release_valid(release_valid),
    .release_index(queued_index),
    .query_index(stream_index),
    .query_sector(stream_sector),
    .query_valid(sector_valid)
  );

  phb_pb_stream u_stream (
    .clk(clk),
    .rst_n(rst_n),
    .host_abort(host_abort),
    .rd_start(rd_start),
    .start_line(rd_addr[25:6]),
    .start_word(rd_addr[5:2]),
    .rd_linear(rd_linear),
    .rd_burst_len(rd_burst_len),
    .rd_tag(rd_tag),
    .rd_stop(rd_stop),
    .rd_busy(rd_busy),
    .lookup_hit(lookup_hit),
    .lookup_index(lookup_index),
    .victim_index(victim_index),
    .crossing(crossing),
    .next_line(next_line),
    .stream_active(stream_active),
    .stream_index(stream_index),
    .stream_sector(stream_sector),
    .sector_valid(sector_valid),
    .read_request(read_request),
    .read_word(read_word),
    .read_tag(read_tag),
    .read_grant(read_grant),
    .read_in_flight(read_in_flight)
  );

  phb_pb_fill u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .prefetch_enable(prefetch_enable),
    .demand_miss(demand_miss),
    .prefetch_miss(prefetch_miss),
    .miss_line(allocate_line),
    .miss_index(allocate_index),
    .demand_sector(miss_sector),
    .demand_prefetch(miss_prefetch),
    .miss_pending(miss_pending),
    .prefetch_request(prefetch_request),
    .prefetch_line(prefetch_line),
    .prefetch_grant(prefetch_grant),
    .inv_pending(inv_pending),
    .inv_pending_line(inv_pending_line),
    .fill_busy(fill_busy),
    .fill_index(fill_index),
    .queued_valid(queued_valid),
    .queued_index(queued_index),
    .release_valid(release_valid),
    .flush_req(flush_req),
    .flush_line(flush_line),
    .flush_done(flush_done),
    .fill_req_valid(fill_req_valid),
    .fill_req_line(fill_req_line),
    .fill_req_sector(fill_req_sector),
    .fill_req_ready(fill_req_ready),
    .fill_wvalid(fill_wvalid),
    .fill_wlast(fill_wlast),
    .fill_accept(fill_accept),
    .write_valid(write_valid),
    .write_word(write_word),
    .fill_path_empty(fill_path_empty),
    .sector_set(sector_set),
    .fill_pending(fill_pending)
  );

  phb_pb_data u_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .host_abort(host_abort),
    .read_request(read_request),
    .read_index(stream_index),
    .read_word(read_word),
    .read_tag(read_tag),
    .read_grant(read_grant),
    .read_cancel(rd_start),
    .read_in_flight(read_in_flight),
    .fill_valid(fill_accept),
    .fill_word(fill_wword),
    .fill_data(fill_wdata),
    .fill_index(fill_index),
    .write_valid(write_valid),
    .write_word(write_word),
    .fill_path_empty(fill_path_empty),
    .rret_count(rret_count),
    .rret_push(rret_push),
    .rret_data(rret_data)
  );

  // Busy is registered and covers one cycle past the last change, so every output is
  // already at its quiet value when the branch clock stops.
  assign work = stream_active || read_in_flight || fill_pending || !fill_path_empty || inv_pending || miss_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_busy <= 1'b0;
    end else begin
      pb_busy <= work || rd_start || inv_valid || fill_wvalid;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(rret_push && rret_full));

endmodule
