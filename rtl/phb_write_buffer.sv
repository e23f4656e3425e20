// Write-combining buffer of 32 lines of 128 bytes. An entry is looked up against all tags when it is
// accepted and written one cycle later, into its own line or a free line picked a cycle ahead, setting
// one dirty bit per 16-byte sector. Dirty sectors are picked two cycles ahead (line, then sector), read
// out one at a time into the drain register and offered to the scheduler as one masked BL8 write.
// One operation owns the macros at a time, so writes and drains never overlap in the macros.
module phb_write_buffer
  import phb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     wr_valid,
  input  logic [WORD_ADDR_W-1:0]   wr_addr,
  input  logic [7:0]               wr_be,
  input  logic [63:0]              wr_data,
  output logic                     wr_ready,
  input  logic                     flush_req,
  input  logic [LINE_W-1:0]        flush_line,
  output logic                     flush_done,
  output logic                     drain_valid,
  output logic [SECTOR_ADDR_W-1:0] drain_addr,
  output logic [127:0]             drain_data,
  output logic [15:0]              drain_be,
  input  logic                     drain_ready,
  input  logic                     wcb_drain_all,
  output logic                     wcb_drain_all_done,
  output logic                     wcb_busy
);

  localparam int LINES = 32;
  localparam int SECTORS = 8;
  localparam int INDEX_W = 5;
  localparam int SECTOR_W = 3;

  // A sector that was written in the last QUIET_LIMIT cycles is left alone by background drains,
  // because the host usually writes its second word a few cycles later.
  localparam logic [2:0] QUIET_LIMIT = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN_GAP_EVEN,
    DRAIN_READ_ODD,
    DRAIN_GAP_ODD,
    MERGE_GAP,
    MERGE_WAIT,
    MERGE_WRITE
  } state_t;

  state_t state_q;
  state_t state_next;
  logic ready_q;
  logic idle;

  logic [LINE_W-1:0] offer_line;
  logic offer_empty;
  logic offer_accept;
  logic offer_load;
  logic lookup_hit;
  logic [INDEX_W-1:0] lookup_index;

  logic entry_valid_q;
  logic [LINE_W-1:0] entry_line_q;
  logic [3:0] entry_word_q;
  logic [7:0] entry_be_q;
  logic [63:0] entry_data_q;
  logic entry_hit_q;
  logic [INDEX_W-1:0] entry_index_q;
  logic [SECTOR_W-1:0] entry_sector;
  logic [15:0] entry_mask;

  logic [LINES-1:0] flush_match;
  logic [LINES*SECTORS-1:0] dirty;
  logic [LINE_W-1:0] drain_tag;

  logic [LINES-1:0] line_dirty;
  logic [LINES-1:0] line_draining;
  logic [LINES-1:0] line_busy;
  logic [LINES-1:0] line_free;

  logic [INDEX_W-1:0] alloc_pointer_q;
  logic alloc_found;
  logic [INDEX_W-1:0] alloc_index;
  logic alloc_valid_q;
  logic [INDEX_W-1:0] alloc_index_q;
  logic alloc_now;

  logic [INDEX_W-1:0] write_index;
  logic write_sector_dirty;
  logic mask_cached;
  logic write_merge;
  logic [15:0] write_mask_value;

  logic mask_reg_valid_q;
  logic [INDEX_W-1:0] mask_reg_line_q;
  logic [SECTOR_W-1:0] mask_reg_sector_q;
  logic [15:0] mask_reg_value_q;
  logic [15:0] mask_read_data;
  logic [15:0] merged_mask;

  logic [2:0] quiet_q;
  logic [LINES-1:0] held_line_q;
  logic [SECTORS-1:0] held_sectors_q;
  logic flush_armed_q;
  logic flush_active;
  logic entry_flush_line;
  logic [LINES-1:0] background_lines;
  logic [LINES-1:0] flush_lines;
  logic [LINES-1:0] snapshot_lines;
  logic flush_waiting_q;
  logic snapshot_waiting_q;
  logic urgent;
  logic [LINES-1:0] candidate_lines;

  logic [INDEX_W-1:0] drain_pointer_q;
  logic line_pick_found;
  logic [INDEX_W-1:0] line_pick;
  logic line_pick_valid_q;
  logic line_pick_urgent_q;
  logic [INDEX_W-1:0] line_pick_q;
  logic [SECTORS-1:0] pick_sectors;
  logic [SECTORS-1:0] pick_sector_candidates;
  logic sector_pick_found;
  logic [SECTOR_W-1:0] sector_pick;

  logic candidate_valid_q;
  logic candidate_urgent_q;
  logic candidate_more_q;
  logic [INDEX_W-1:0] candidate_line_q;
  logic [SECTOR_W-1:0] candidate_sector_q;

  logic drain_busy_q;
  logic [INDEX_W-1:0] drain_line_q;
  logic [SECTOR_W-1:0] drain_sector_q;
  logic drain_register_free;
  logic urgent_waiting;
  logic drain_issue;
  logic write_go;

  logic data_request;
  logic data_request_write;
  logic [8:0] data_request_address;
  logic mask_request;
  logic mask_request_write;
  logic mask_request_drain;
  logic [7:0] mask_request_address;
  logic [15:0] mask_request_din;

  logic drain_all_q;
  logic drain_all_start;
  logic entry_snapshot_q;
  logic entry_snapshot_next;
  logic [LINES-1:0] snapshot_add;
  logic [LINES-1:0] snapshot_q;
  logic [LINES-1:0] snapshot_next;
  logic drain_all_done_next;
  logic activity;
  logic activity_q;

  // offered entry and its lookup
  assign offer_line = wr_addr[WORD_ADDR_W-1:4];
  assign offer_empty = (wr_be == 8'h00);
  assign offer_accept = wr_valid && wr_ready;
  assign offer_load = offer_accept && !offer_empty;

  phb_wcb_tags #(
    .LINES(LINES),
    .SECTORS(SECTORS)
  ) u_tags (
    .clk(clk),
    .rst_n(rst_n),
    .write_line(offer_line),
    .flush_line(flush_line),
    .tag_load(alloc_now),
    .tag_load_index(alloc_index_q),
    .tag_load_line(entry_line_q),
    .dirty_set(write_go),
    .dirty_set_index(write_index),
    .dirty_set_sector(entry_sector),
    .dirty_clear(drain_issue),
    .dirty_clear_index(candidate_line_q),
    .dirty_clear_sector(candidate_sector_q),
    .read_index(candidate_line_q),
    .read_tag(drain_tag),
    .write_hit(lookup_hit),
    .write_index(lookup_index),
    .flush_match(flush_match),
    .dirty(dirty)
  );

  // entry register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else if (offer_load) begin
      entry_valid_q <= 1'b1;
    end else if (write_go) begin
      entry_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      entry_line_q <= offer_line;
      entry_word_q <= wr_addr[3:0];
      entry_be_q <= wr_be;
      entry_data_q <= wr_data;
      entry_hit_q <= lookup_hit;
      entry_index_q <= lookup_index;
    end
  end

  assign entry_sector = entry_word_q[3:1];
  assign entry_mask = entry_word_q[0] ? {entry_be_q, 8'h00} : {8'h00, entry_be_q};

  // line state
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      line_dirty[i] = |dirty[SECTORS*i +: SECTORS];
      line_draining[i] = drain_busy_q && (drain_line_q == INDEX_W'(i));
    end
  end

  assign line_busy = line_dirty | line_draining;

  // Allocation is picked one cycle ahead. The line the entry register is about to write is left out,
  // so that a pick made while it is written is still free when it is used.
  assign write_index = entry_hit_q ? entry_index_q : alloc_index_q;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      line_free[i] = !line_busy[i] && !(entry_valid_q && (write_index == INDEX_W'(i)));
    end
  end

  phb_wcb_pick #(
    .WIDTH(LINES)
  ) u_alloc_pick (
    .request(line_free),
    .start(alloc_pointer_q),
    .found(alloc_found),
    .index(alloc_index)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
      alloc_index_q <= '0;
      alloc_pointer_q <= '0;
    end else begin
      alloc_valid_q <= alloc_found;
      alloc_index_q <= alloc_index;
      if (alloc_now) begin
        alloc_pointer_q <= alloc_index_q + 1'b1;
      end
    end
  end

  // write mask
  assign write_sector_dirty = entry_hit_q && dirty[{entry_index_q, entry_sector}];
  assign mask_cached = mask_reg_valid_q && (mask_reg_line_q == write_index) && (mask_reg_sector_q == entry_sector);
  assign write_merge = write_sector_dirty && !mask_cached;
  assign write_mask_value = (write_sector_dirty && mask_cached) ? (mask_reg_value_q | entry_mask) : entry_mask;
  assign merged_mask = mask_read_data | mask_reg_value_q;

  // The held sector is kept decoded in flops, one bit per line and one per sector.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_line_q <= '0;
      held_sectors_q <= '0;
    end else if (write_go) begin
      held_line_q <= LINES'(1) << write_index;
      held_sectors_q <= SECTORS'(1) << entry_sector;
    end else if (quiet_q == QUIET_LIMIT - 1'b1) begin
      held_sectors_q <= '0;
    end
  end

  // drain line pick: flush line, drain-all snapshot, then any line
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      if (held_line_q[i]) begin
        background_lines[i] = |(dirty[SECTORS*i +: SECTORS] & ~held_sectors_q);
      end else begin
        background_lines[i] = line_dirty[i];
      end
    end
  end

  assign flush_active = flush_req && flush_armed_q;
  assign flush_lines = flush_active ? (flush_match & line_dirty) : '0;
  assign snapshot_lines = snapshot_q & line_dirty;

  // The class is chosen from the previous cycle's lines, which keeps the wide ORs out of the pick.
  // A class that has just emptied gives no pick for one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_waiting_q <= 1'b0;
      snapshot_waiting_q <= 1'b0;
    end else begin
      flush_waiting_q <= |flush_lines;
      snapshot_waiting_q <= |snapshot_lines;
    end
  end

  assign urgent = flush_waiting_q || snapshot_waiting_q;

  always_comb begin
    if (flush_waiting_q) begin
      candidate_lines = flush_lines;
    end else if (snapshot_waiting_q) begin
      candidate_lines = snapshot_lines;
    end else begin
      candidate_lines = background_lines;
    end
  end

  phb_wcb_pick #(
    .WIDTH(LINES)
  ) u_line_pick (
    .request(candidate_lines),
    .start(drain_pointer_q),
    .found(line_pick_found),
    .index(line_pick)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pick_valid_q <= 1'b0;
      line_pick_urgent_q <= 1'b0;
      line_pick_q <= '0;
    end else begin
      line_pick_valid_q <= line_pick_found;
      line_pick_urgent_q <= urgent;
      line_pick_q <= line_pick;
    end
  end

  // drain sector pick, lowest first, on the line picked a cycle earlier
  assign pick_sectors = dirty[{line_pick_q, 3'b000} +: SECTORS];

  always_comb begin
    pick_sector_candidates = pick_sectors;
    if (!line_pick_urgent_q && (mask_reg_line_q == line_pick_q)) begin
      pick_sector_candidates = pick_sectors & ~held_sectors_q;
    end
  end

  phb_wcb_pick #(
    .WIDTH(SECTORS)
  ) u_sector_pick (
    .request(pick_sector_candidates),
    .start('0),
    .found(sector_pick_found),
    .index(sector_pick)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_urgent_q <= 1'b0;
      candidate_more_q <= 1'b0;
      candidate_line_q <= '0;
      candidate_sector_q <= '0;
    end else begin
      candidate_valid_q <= line_pick_valid_q && sector_pick_found;
      candidate_urgent_q <= line_pick_urgent_q;
      candidate_more_q <= |(pick_sectors & ~(SECTORS'(1) << sector_pick));
      candidate_line_q <= line_pick_q;
      candidate_sector_q <= sector_pick;
    end
  end

  // operation choice: urgent drains first, then writes, then background drains
  assign idle = ready_q && (state_q == IDLE);
  assign drain_register_free = !drain_busy_q || (drain_valid && drain_ready);
  assign urgent_waiting = candidate_valid_q && candidate_urgent_q && !drain_busy_q;
  assign write_go = idle && entry_valid_q && (entry_hit_q || alloc_valid_q) && !urgent_waiting;
  assign alloc_now = write_go && !entry_hit_q;
  assign drain_issue = idle && candidate_valid_q && drain_register_free && !write_go;
  assign wr_ready = ready_q && (!entry_valid_q || write_go);

  // macro requests
  always_comb begin
    data_request = 1'b0;
    data_request_write = 1'b0;
    data_request_address = {write_index, entry_word_q};
    if (write_go) begin
      data_request = 1'b1;
      data_request_write = 1'b1;
    end
    if (drain_issue) begin
      data_request = 1'b1;
      data_request_address = {candidate_line_q, candidate_sector_q, 1'b0};
    end
    if (state_q == DRAIN_READ_ODD) begin
      data_request = 1'b1;
      data_request_address = {drain_line_q, drain_sector_q, 1'b1};
    end
  end

  always_comb begin
    mask_request = 1'b0;
    mask_request_write = 1'b0;
    mask_request_drain = 1'b0;
    mask_request_address = {write_index, entry_sector};
    mask_request_din = write_mask_value;
    if (write_go) begin
      mask_request = 1'b1;
      mask_request_write = !write_merge;
    end
    if (drain_issue) begin
      mask_request = 1'b1;
      mask_request_drain = 1'b1;
      mask_request_address = {candidate_line_q, candidate_sector_q};
    end
    if (state_q == MERGE_WRITE) begin
      mask_request = 1'b1;
      mask_request_write = 1'b1;
      mask_request_address = {mask_reg_line_q, mask_reg_sector_q};
      mask_request_din = merged_mask;
    end
  end

  phb_wcb_data u_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .data_request(data_request),
    .data_request_write(data_request_write),
    .data_request_address(data_request_address),
    .data_request_wmask(entry_be_q),
    .data_request_din(entry_data_q),
    .mask_request(mask_request),
    .mask_request_write(mask_request_write),
    .mask_request_drain(mask_request_drain),
    .mask_request_address(mask_request_address),
    .mask_request_din(mask_request_din),
    .drain_load(drain_issue),
    .drain_load_address({drain_tag, candidate_sector_q}),
    .drain_ready(drain_ready),
    .mask_read_data(mask_read_data),
    .drain_valid(drain_valid),
    .drain_addr(drain_addr),
    .drain_data(drain_data),
    .drain_be(drain_be)
  );

  // operation sequence
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (drain_issue) begin
          state_next = DRAIN_GAP_EVEN;
        end else if (write_go && write_merge) begin
          state_next = MERGE_GAP;
        end
      end
      DRAIN_GAP_EVEN: state_next = DRAIN_READ_ODD;
      DRAIN_READ_ODD: state_next = DRAIN_GAP_ODD;
      DRAIN_GAP_ODD: state_next = IDLE;
      MERGE_GAP: state_next = MERGE_WAIT;
      MERGE_WAIT: state_next = MERGE_WRITE;
      MERGE_WRITE: state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ready_q <= 1'b0;
    end else begin
      state_q <= state_next;
      ready_q <= 1'b1;
    end
  end

  // drain pointer stays on a line until it is clean
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pointer_q <= '0;
    end else if (drain_issue) begin
      drain_pointer_q <= candidate_more_q ? candidate_line_q : candidate_line_q + 1'b1;
    end
  end

  // mask register: the last mask word written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_reg_valid_q <= 1'b0;
      mask_reg_line_q <= '0;
      mask_reg_sector_q <= '0;
      mask_reg_value_q <= '0;
      quiet_q <= QUIET_LIMIT;
    end else begin
      if (write_go) begin
        mask_reg_valid_q <= 1'b1;
        mask_reg_line_q <= write_index;
        mask_reg_sector_q <= entry_sector;
        mask_reg_value_q <= write_mask_value;
      end
      if (state_q == MERGE_WRITE) begin
        mask_reg_value_q <= merged_mask;
      end
      if (write_go) begin
        quiet_q <= '0;
      end else if (quiet_q != QUIET_LIMIT) begin
        quiet_q <= quiet_q + 1'b1;
      end
    end
  end

  // drain in flight or held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy_q <= 1'b0;
      drain_line_q <= '0;
      drain_sector_q <= '0;
    end else begin
      if (drain_issue) begin
        drain_busy_q <= 1'b1;
        drain_line_q <= candidate_line_q;
        drain_sector_q <= candidate_sector_q;
      end else if (drain_valid && drain_ready) begin
        drain_busy_q <= 1'b0;
      end
    end
  end

  // The flush compare is registered, so a new flush_line is first compared in the cycle
  // flush_req is seen and counts from the next one. An entry still in the entry register
  // for the flush line holds flush_done off until it is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_armed_q <= 1'b0;
    end else begin
      flush_armed_q <= flush_req && !flush_done;
    end
  end

  assign entry_flush_line = entry_valid_q && (entry_line_q == flush_line);
  assign flush_done = ready_q && flush_active && !entry_flush_line && !(|(flush_match & line_busy));

  // Drain all: lines busy at the request must each be seen idle once. An entry already waiting in the
  // entry register at the request joins the snapshot with the line it is written to.
  assign drain_all_start = wcb_drain_all && !drain_all_q;
  assign entry_snapshot_next = wcb_drain_all && entry_valid_q && !write_go && (entry_snapshot_q || drain_all_start);

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      snapshot_add[i] = write_go && (entry_snapshot_q || drain_all_start) && (write_index == INDEX_W'(i));
    end
  end

  always_comb begin
    if (!wcb_drain_all) begin
      snapshot_next = '0;
    end else if (drain_all_start) begin
      snapshot_next = line_busy | snapshot_add;
    end else begin
      snapshot_next = (snapshot_q & line_busy) | snapshot_add;
    end
  end

  assign drain_all_done_next = wcb_drain_all && !entry_snapshot_next && !(|snapshot_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_all_q <= 1'b0;
      entry_snapshot_q <= 1'b0;
      snapshot_q <= '0;
      wcb_drain_all_done <= 1'b0;
    end else begin
      drain_all_q <= wcb_drain_all;
      entry_snapshot_q <= entry_snapshot_next;
      snapshot_q <= snapshot_next;
      wcb_drain_all_done <= drain_all_done_next;
    end
  end

  // busy, held one cycle past the last activity so that every output settles before the clock stops
  assign activity = (|line_dirty) || drain_busy_q || entry_valid_q || (state_q != IDLE) || flush_req || wr_valid || (wcb_drain_all != drain_all_q) || (|snapshot_q) || (drain_all_done_next != wcb_drain_all_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activity_q <= 1'b0;
      wcb_busy <= 1'b0;
    end else begin
      activity_q <= activity;
      wcb_busy <= activity || activity_q;
    end
  end

endmodule
