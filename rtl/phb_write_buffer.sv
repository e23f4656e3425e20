// Write-combining buffer of 32 lines of 128 bytes. Write entries find their line by a compare over all
// tags or take a free line round robin, and set one dirty bit per 16-byte sector. Dirty sectors are read
// out one at a time (two data words and their mask word) into the drain register and offered to the
// scheduler as one masked BL8 write. One operation owns the macros at a time, so writes and drains
// never overlap in the macros and need no hazard checks between them.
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

  logic [LINE_W-1:0] entry_line;
  logic [3:0] entry_word;
  logic [SECTOR_W-1:0] entry_sector;
  logic entry_empty;
  logic [15:0] entry_mask;

  logic write_hit;
  logic [INDEX_W-1:0] write_index;
  logic [LINES-1:0] flush_match;
  logic [LINES*SECTORS-1:0] dirty;
  logic [LINE_W-1:0] drain_tag;

  logic [LINES-1:0] line_dirty;
  logic [LINES-1:0] line_draining;
  logic [LINES-1:0] line_busy;

  logic [INDEX_W-1:0] alloc_pointer_q;
  logic alloc_found;
  logic [INDEX_W-1:0] alloc_index;

  logic [INDEX_W-1:0] write_line_index;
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
  logic hold_active;
  logic [SECTORS-1:0] held_sectors;
  logic [LINES-1:0] background_lines;
  logic [LINES-1:0] flush_lines;
  logic [LINES-1:0] snapshot_lines;
  logic urgent;
  logic [LINES-1:0] candidate_lines;

  logic [INDEX_W-1:0] drain_pointer_q;
  logic drain_found;
  logic [INDEX_W-1:0] drain_index;
  logic [SECTORS-1:0] drain_line_sectors;
  logic [SECTORS-1:0] drain_sector_candidates;
  logic unused_sector_found;
  logic [SECTOR_W-1:0] drain_sector;
  logic drain_line_more;

  logic drain_busy_q;
  logic [INDEX_W-1:0] drain_line_q;
  logic [SECTOR_W-1:0] drain_sector_q;
  logic drain_register_free;
  logic drain_possible;
  logic drain_issue;
  logic write_accept;
  logic write_store;

  logic data_request;
  logic data_request_write;
  logic [8:0] data_request_address;
  logic mask_request;
  logic mask_request_write;
  logic mask_request_drain;
  logic [7:0] mask_request_address;
  logic [15:0] mask_request_din;

  logic drain_all_q;
  logic [LINES-1:0] snapshot_q;
  logic [LINES-1:0] snapshot_next;
  logic drain_all_done_next;
  logic activity;
  logic activity_q;

  // entry fields
  assign entry_line = wr_addr[WORD_ADDR_W-1:4];
  assign entry_word = wr_addr[3:0];
  assign entry_sector = wr_addr[3:1];
  assign entry_empty = (wr_be == 8'h00);
  assign entry_mask = entry_word[0] ? {wr_be, 8'h00} : {8'h00, wr_be};

  // tags and dirty bits
  phb_wcb_tags #(
    .LINES(LINES),
    .SECTORS(SECTORS)
  ) u_tags (
    .clk(clk),
    .rst_n(rst_n),
    .write_line(entry_line),
    .flush_line(flush_line),
    .tag_load(write_store && !write_hit),
    .tag_load_index(alloc_index),
    .dirty_set(write_store),
    .dirty_set_index(write_line_index),
    .dirty_set_sector(entry_sector),
    .dirty_clear(drain_issue),
    .dirty_clear_index(drain_index),
    .dirty_clear_sector(drain_sector),
    .read_index(drain_index),
    .read_tag(drain_tag),
    .write_hit(write_hit),
    .write_index(write_index),
    .flush_match(flush_match),
    .dirty(dirty)
  );

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      line_dirty[i] = |dirty[SECTORS*i +: SECTORS];
      line_draining[i] = drain_busy_q && (drain_line_q == INDEX_W'(i));
    end
  end

  assign line_busy = line_dirty | line_draining;

  // allocation
  phb_wcb_pick #(
    .WIDTH(LINES)
  ) u_alloc_pick (
    .request(~line_busy),
    .start(alloc_pointer_q),
    .found(alloc_found),
    .index(alloc_index)
  );

  // write entry
  assign write_line_index = write_hit ? write_index : alloc_index;
  assign write_sector_dirty = write_hit && dirty[{write_index, entry_sector}];
  assign mask_cached = mask_reg_valid_q && (mask_reg_line_q == write_line_index) && (mask_reg_sector_q == entry_sector);
  assign write_merge = write_sector_dirty && !mask_cached;
  assign write_mask_value = (write_sector_dirty && mask_cached) ? (mask_reg_value_q | entry_mask) : entry_mask;
  assign merged_mask = mask_read_data | mask_reg_value_q;

  // drain candidates by priority: flush line, drain-all snapshot, then any line
  assign hold_active = mask_reg_valid_q && (quiet_q != QUIET_LIMIT);
  assign held_sectors = hold_active ? (SECTORS'(1) << mask_reg_sector_q) : '0;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      if (mask_reg_line_q == INDEX_W'(i)) begin
        background_lines[i] = |(dirty[SECTORS*i +: SECTORS] & ~held_sectors);
      end else begin
        background_lines[i] = line_dirty[i];
      end
    end
  end

  assign flush_lines = flush_req ? (flush_match & line_dirty) : '0;
  assign snapshot_lines = snapshot_q & line_dirty;
  assign urgent = (|flush_lines) || (|snapshot_lines);

  always_comb begin
    if (|flush_lines) begin
      candidate_lines = flush_lines;
    end else if (|snapshot_lines) begin
      candidate_lines = snapshot_lines;
    end else begin
      candidate_lines = background_lines;
    end
  end

  phb_wcb_pick #(
    .WIDTH(LINES)
  ) u_drain_pick (
    .request(candidate_lines),
    .start(drain_pointer_q),
    .found(drain_found),
    .index(drain_index)
  );

  assign drain_line_sectors = dirty[{drain_index, 3'b000} +: SECTORS];

  always_comb begin
    drain_sector_candidates = drain_line_sectors;
    if (!urgent && (mask_reg_line_q == drain_index)) begin
      drain_sector_candidates = drain_line_sectors & ~held_sectors;
    end
  end

  phb_wcb_pick #(
    .WIDTH(SECTORS)
  ) u_sector_pick (
    .request(drain_sector_candidates),
    .start('0),
    .found(unused_sector_found),
    .index(drain_sector)
  );

  assign drain_line_more = |(drain_line_sectors & ~(SECTORS'(1) << drain_sector));

  // operation choice: urgent drains first, then writes, then background drains
  assign drain_register_free = !drain_busy_q || (drain_valid && drain_ready);
  assign drain_possible = ready_q && (state_q == IDLE) && drain_register_free && drain_found;
  assign wr_ready = ready_q && (state_q == IDLE) && (entry_empty || write_hit || alloc_found) && !(drain_possible && urgent);
  assign write_accept = wr_valid && wr_ready;
  assign write_store = write_accept && !entry_empty;
  assign drain_issue = drain_possible && !write_accept;

  // macro requests
  always_comb begin
    data_request = 1'b0;
    data_request_write = 1'b0;
    data_request_address = {write_line_index, entry_word};
    if (write_store) begin
      data_request = 1'b1;
      data_request_write = 1'b1;
    end
    if (drain_issue) begin
      data_request = 1'b1;
      data_request_address = {drain_index, drain_sector, 1'b0};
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
    mask_request_address = {write_line_index, entry_sector};
    mask_request_din = write_mask_value;
    if (write_store) begin
      mask_request = 1'b1;
      mask_request_write = !write_merge;
    end
    if (drain_issue) begin
      mask_request = 1'b1;
      mask_request_drain = 1'b1;
      mask_request_address = {drain_index, drain_sector};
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
    .data_request_wmask(wr_be),
    .data_request_din(wr_data),
    .mask_request(mask_request),
    .mask_request_write(mask_request_write),
    .mask_request_drain(mask_request_drain),
    .mask_request_address(mask_request_address),
    .mask_request_din(mask_request_din),
    .drain_load(drain_issue),
    .drain_load_address({drain_tag, drain_sector}),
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
        end else if (write_store && write_merge) begin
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

  // allocation and drain pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer_q <= '0;
      drain_pointer_q <= '0;
    end else begin
      if (write_store && !write_hit) begin
        alloc_pointer_q <= alloc_index + 1'b1;
      end
      if (drain_issue) begin
        drain_pointer_q <= drain_line_more ? drain_index : drain_index + 1'b1;
      end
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
      if (write_store) begin
        mask_reg_valid_q <= 1'b1;
        mask_reg_line_q <= write_line_index;
        mask_reg_sector_q <= entry_sector;
        mask_reg_value_q <= write_mask_value;
      end
      if (state_q == MERGE_WRITE) begin
        mask_reg_value_q <= merged_mask;
      end
      if (write_store) begin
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
        drain_line_q <= drain_index;
        drain_sector_q <= drain_sector;
      end else if (drain_valid && drain_ready) begin
        drain_busy_q <= 1'b0;
      end
    end
  end

  // flush
  assign flush_done = ready_q && flush_req && !(|(flush_match & line_busy));

  // drain all: lines busy at the request must each be seen idle once
  always_comb begin
    if (!wcb_drain_all) begin
      snapshot_next = '0;
    end else if (!drain_all_q) begin
      snapshot_next = line_busy;
    end else begin
      snapshot_next = snapshot_q & line_busy;
    end
  end

  assign drain_all_done_next = wcb_drain_all && !(|snapshot_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_all_q <= 1'b0;
      snapshot_q <= '0;
      wcb_drain_all_done <= 1'b0;
    end else begin
      drain_all_q <= wcb_drain_all;
      snapshot_q <= snapshot_next;
      wcb_drain_all_done <= drain_all_done_next;
    end
  end

  // busy, held one cycle past the last activity so that every output settles before the clock stops
  assign activity = (|line_dirty) || drain_busy_q || (state_q != IDLE) || flush_req || wr_valid || (wcb_drain_all != drain_all_q) || (|snapshot_q) || (drain_all_done_next != wcb_drain_all_done);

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
