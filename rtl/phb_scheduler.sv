// In-order DRAM scheduler for line fills and sector drains, with an open-page policy over eight banks.
// The head of a four-entry queue is turned into PRE, ACT and RD or WR commands, one a cycle on phase 0, and
// each command waits for its own bank and bus timers. A fill issues its eight reads back to back, critical
// sector first. Maintenance operations from the always-on control run between requests and are acknowledged
// once their last command and its own wait are over.
module phb_scheduler
  import phb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // fills from the prefetch buffer
  input  logic                     fill_req_valid,
  input  logic [LINE_W-1:0]        fill_req_line,
  input  logic [2:0]               fill_req_sector,
  output logic                     fill_req_ready,

  // drains from the write-combining buffer
  input  logic                     drain_valid,
  input  logic [SECTOR_ADDR_W-1:0] drain_addr,
  input  logic [127:0]             drain_data,
  input  logic [15:0]              drain_be,
  output logic                     drain_ready,

  // maintenance from the DRAM control
  input  logic                     maint_req,
  input  logic [2:0]               maint_op,
  output logic                     maint_ack,
  input  logic                     sched_hold,
  output logic                     sched_busy,

  // command to the DFI datapath
  output logic                     cmd_valid,
  output logic                     cmd_ras_n,
  output logic                     cmd_cas_n,
  output logic                     cmd_we_n,
  output logic [BANK_W-1:0]        cmd_bank,
  output logic [ROW_W-1:0]         cmd_address,
  output logic                     cmd_cke,
  output logic                     cmd_read,
  output logic                     cmd_write,
  output logic [2:0]               cmd_sector,
  output logic                     cmd_last,
  output logic [127:0]             cmd_wrdata,
  output logic [15:0]              cmd_wrbe,
  input  logic                     datapath_busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int BANKS = 8;

  // WR to PRE and WR to RD count from the WR command. The DRAM's burst ends CWL + 4 clocks after it,
  // and commands go on phase 0, so each spacing is rounded up to whole core cycles.
  localparam int WRITE_TO_PRECHARGE = (DRAM_CWL + DRAM_BURST + DRAM_T_WR + 1) / 2;
  localparam int WRITE_TO_READ = (DRAM_CWL + DRAM_BURST + DRAM_T_WTR + 1) / 2;

  // Bus turnaround for DDR3 with CL = CWL (RL + tCCD + 2 - WL clocks), one core cycle more than tCCD
  localparam int READ_TO_WRITE = T_CCD + 1;

  // Four activates at tRRD spacing already span more than tFAW, so no activate window is kept

  function automatic int maximum(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  localparam int BANK_TIMER_MAX = maximum(maximum(maximum(T_RC, T_RAS), maximum(WRITE_TO_PRECHARGE, T_RCD)), maximum(T_RTP, T_RP)) - 1;
  localparam int BANK_TIMER_W = $clog2(BANK_TIMER_MAX + 1);
  localparam int BUS_TIMER_MAX = maximum(maximum(WRITE_TO_READ, READ_TO_WRITE), maximum(T_CCD, T_RRD)) - 1;
  localparam int BUS_TIMER_W = $clog2(BUS_TIMER_MAX + 1);
  localparam int WAIT_TIMER_MAX = maximum(maximum(T_XS, T_RFC), maximum(T_XP, T_CKE)) - 1;
  localparam int WAIT_TIMER_W = $clog2(WAIT_TIMER_MAX + 1);

  typedef logic [BANK_TIMER_W-1:0] bank_timer_t;
  typedef logic [BUS_TIMER_W-1:0] bus_timer_t;
  typedef logic [WAIT_TIMER_W-1:0] wait_timer_t;

  // Timers count down to zero, and a start keeps the later of the running and the new deadline
  function automatic bank_timer_t bank_timer_next(input bank_timer_t count, input logic start, input int cycles);
    bank_timer_t next;
    next = (count == 0) ? '0 : count - 1'b1;
    if (start && (next < bank_timer_t'(cycles - 1))) begin
      next = bank_timer_t'(cycles - 1);
    end
    return next;
  endfunction

  function automatic bus_timer_t bus_timer_next(input bus_timer_t count, input logic start, input int cycles);
    bus_timer_t next;
    next = (count == 0) ? '0 : count - 1'b1;
    if (start && (next < bus_timer_t'(cycles - 1))) begin
      next = bus_timer_t'(cycles - 1);
    end
    return next;
  endfunction

  // request queue
  logic                 queue_fill [QUEUE_DEPTH];
  logic [ROW_W-1:0]     queue_row [QUEUE_DEPTH];
  logic [BANK_W-1:0]    queue_bank [QUEUE_DEPTH];
  logic [6:0]           queue_column [QUEUE_DEPTH];
  logic [127:0]         queue_data [QUEUE_DEPTH];
  logic [15:0]          queue_be [QUEUE_DEPTH];
  logic [1:0]           queue_head;
  logic [1:0]           queue_tail;
  logic [2:0]           queue_count;

  logic                 queue_full;
  logic                 accept_fill;
  logic                 accept_drain;
  logic                 queue_push;
  logic                 queue_pop;

  // bank and bus state
  logic [BANKS-1:0]     bank_open;
  logic [ROW_W-1:0]     bank_row [BANKS];
  bank_timer_t          precharge_wait [BANKS];
  bank_timer_t          activate_wait [BANKS];
  bank_timer_t          access_wait [BANKS];
  bus_timer_t           activate_spacing;
  bus_timer_t           read_wait;
  bus_timer_t           write_wait;
  wait_timer_t          command_wait;
  logic                 cke;

  // fill burst and maintenance state
  logic [2:0]           burst_count;
  logic                 maint_active;
  logic [2:0]           maint_kind;
  logic                 maint_issued;
  logic                 busy;

  // head of the queue
  logic                 head_valid;
  logic                 head_fill;
  logic [ROW_W-1:0]     head_row;
  logic [BANK_W-1:0]    head_bank;
  logic [6:0]           head_column;
  logic [2:0]           head_sector;
  logic                 head_open;
  logic                 head_hit;

  logic                 precharge_all_ready;
  logic                 activate_all_ready;

  // decisions of this cycle
  logic                 issue_activate;
  logic                 issue_precharge;
  logic                 issue_precharge_all;
  logic                 issue_read;
  logic                 issue_write;
  logic                 issue_refresh;
  logic                 cke_next;
  logic                 maint_take;
  logic                 maint_issue;
  logic                 maint_done;
  wait_timer_t          maint_wait;

  // queue handshakes
  assign queue_full = (queue_count == 3'(QUEUE_DEPTH));
  assign fill_req_ready = !queue_full && !sched_hold && cke;
  assign drain_ready = fill_req_ready && !fill_req_valid;
  assign accept_fill = fill_req_valid && fill_req_ready;
  assign accept_drain = drain_valid && drain_ready;
  assign queue_push = accept_fill || accept_drain;
  assign queue_pop = issue_write || (issue_read && (burst_count == 3'd7));

  // Entry fields need no reset, because only entries below queue_count are read
  always_ff @(posedge clk) begin
    if (accept_fill) begin
      queue_fill[queue_tail] <= 1'b1;
      queue_row[queue_tail] <= fill_req_line[19:7];
      queue_bank[queue_tail] <= fill_req_line[6:4];
      queue_column[queue_tail] <= {fill_req_line[3:0], fill_req_sector};
    end else if (accept_drain) begin
      queue_fill[queue_tail] <= 1'b0;
      queue_row[queue_tail] <= drain_addr[22:10];
      queue_bank[queue_tail] <= drain_addr[9:7];
      queue_column[queue_tail] <= drain_addr[6:0];
      queue_data[queue_tail] <= drain_data;
      queue_be[queue_tail] <= drain_be;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // head decode
  assign head_valid = (queue_count != 0);
  assign head_fill = queue_fill[queue_head];
  assign head_row = queue_row[queue_head];
  assign head_bank = queue_bank[queue_head];
  assign head_column = queue_column[queue_head];
  assign head_sector = head_column[2:0] + burst_count;
  assign head_open = bank_open[head_bank];
  assign head_hit = head_open && (bank_row[head_bank] == head_row);

  always_comb begin
    precharge_all_ready = 1'b1;
    activate_all_ready = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (precharge_wait[b] != 0) begin
        precharge_all_ready = 1'b0;
      end
      if (activate_wait[b] != 0) begin
        activate_all_ready = 1'b0;
      end
    end
  end

  // command selection
  always_comb begin
    issue_activate = 1'b0;
    issue_precharge = 1'b0;
    issue_precharge_all = 1'b0;
    issue_read = 1'b0;
    issue_write = 1'b0;
    issue_refresh = 1'b0;
    cke_next = cke;
    maint_take = 1'b0;
    maint_issue = 1'b0;
    maint_done = 1'b0;

    if (maint_active) begin
      if (maint_issued) begin
        maint_done = (command_wait == 0);
      end else if ((maint_kind == MAINT_PD_EXIT) || (maint_kind == MAINT_SR_EXIT)) begin
        cke_next = 1'b1;
        maint_issue = 1'b1;
      end else if (command_wait == 0) begin
        if (bank_open != '0) begin
          issue_precharge_all = precharge_all_ready;
        end else if (activate_all_ready && (read_wait == 0) && (write_wait == 0)) begin
          maint_issue = 1'b1;
          issue_refresh = (maint_kind != MAINT_PD_ENTER);
          cke_next = (maint_kind == MAINT_REFRESH);
        end
      end
    end else if (maint_req && !maint_ack && (burst_count == 0)) begin
      maint_take = 1'b1;
    end else if (head_valid && cke && (command_wait == 0)) begin
      if (head_hit) begin
        if (head_fill) begin
          issue_read = (access_wait[head_bank] == 0) && (read_wait == 0);
        end else begin
          issue_write = (access_wait[head_bank] == 0) && (write_wait == 0);
        end
      end else if (head_open) begin
        issue_precharge = (precharge_wait[head_bank] == 0);
      end else begin
        issue_activate = (activate_wait[head_bank] == 0) && (activate_spacing == 0);
      end
    end
  end

  always_comb begin
    case (maint_kind)
      MAINT_REFRESH: maint_wait = wait_timer_t'(T_RFC - 1);
      MAINT_PD_EXIT: maint_wait = wait_timer_t'(T_XP - 1);
      MAINT_SR_EXIT: maint_wait = wait_timer_t'(T_XS - 1);
      default: maint_wait = wait_timer_t'(T_CKE - 1);
    endcase
  end

  // command to the datapath
  assign cmd_valid = issue_activate || issue_precharge || issue_precharge_all || issue_read || issue_write || issue_refresh;
  assign cmd_ras_n = !(issue_activate || issue_precharge || issue_precharge_all || issue_refresh);
  assign cmd_cas_n = !(issue_read || issue_write || issue_refresh);
  assign cmd_we_n = !(issue_precharge || issue_precharge_all || issue_write);
  assign cmd_bank = head_bank;
  assign cmd_cke = cke_next;
  assign cmd_read = issue_read;
  assign cmd_write = issue_write;
  assign cmd_sector = head_sector;
  assign cmd_last = (burst_count == 3'd7);
  assign cmd_wrdata = queue_data[queue_head];
  assign cmd_wrbe = queue_be[queue_head];

  always_comb begin
    if (issue_activate) begin
      cmd_address = head_row;
    end else if (issue_precharge_all) begin
      cmd_address = ROW_W'(1 << 10);
    end else if (issue_read || issue_write) begin
      cmd_address = ROW_W'({head_column[6:3], head_sector, 3'b000});
    end else begin
      cmd_address = '0;
    end
  end

  // open rows
  always_ff @(posedge clk) begin
    if (issue_activate) begin
      bank_row[head_bank] <= head_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open <= '0;
    end else if (issue_precharge_all) begin
      bank_open <= '0;
    end else if (issue_activate) begin
      bank_open[head_bank] <= 1'b1;
    end else if (issue_precharge) begin
      bank_open[head_bank] <= 1'b0;
    end
  end

  // bank timers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        precharge_wait[b] <= '0;
        activate_wait[b] <= '0;
        access_wait[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (head_bank == BANK_W'(b) && issue_activate) begin
          precharge_wait[b] <= bank_timer_next(precharge_wait[b], 1'b1, T_RAS);
          activate_wait[b] <= bank_timer_next(activate_wait[b], 1'b1, T_RC);
          access_wait[b] <= bank_timer_next(access_wait[b], 1'b1, T_RCD);
        end else if (head_bank == BANK_W'(b) && issue_read) begin
          precharge_wait[b] <= bank_timer_next(precharge_wait[b], 1'b1, T_RTP);
          activate_wait[b] <= bank_timer_next(activate_wait[b], 1'b0, 1);
          access_wait[b] <= bank_timer_next(access_wait[b], 1'b0, 1);
        end else if (head_bank == BANK_W'(b) && issue_write) begin
          precharge_wait[b] <= bank_timer_next(precharge_wait[b], 1'b1, WRITE_TO_PRECHARGE);
          activate_wait[b] <= bank_timer_next(activate_wait[b], 1'b0, 1);
          access_wait[b] <= bank_timer_next(access_wait[b], 1'b0, 1);
        end else begin
          precharge_wait[b] <= bank_timer_next(precharge_wait[b], 1'b0, 1);
          activate_wait[b] <= bank_timer_next(activate_wait[b], issue_precharge_all || (issue_precharge && head_bank == BANK_W'(b)), T_RP);
          access_wait[b] <= bank_timer_next(access_wait[b], 1'b0, 1);
        end
      end
    end
  end

  // bus timers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activate_spacing <= '0;
      read_wait <= '0;
      write_wait <= '0;
      command_wait <= '0;
    end else begin
      activate_spacing <= bus_timer_next(activate_spacing, issue_activate, T_RRD);
      if (issue_write) begin
        read_wait <= bus_timer_next(read_wait, 1'b1, WRITE_TO_READ);
        write_wait <= bus_timer_next(write_wait, 1'b1, T_CCD);
      end else begin
        read_wait <= bus_timer_next(read_wait, issue_read, T_CCD);
        write_wait <= bus_timer_next(write_wait, issue_read, READ_TO_WRITE);
      end
      if (maint_issue) begin
        command_wait <= maint_wait;
      end else if (command_wait != 0) begin
        command_wait <= command_wait - 1'b1;
      end
    end
  end

  // fill burst, maintenance and busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count <= '0;
      cke <= 1'b0;
      maint_active <= 1'b0;
      maint_kind <= MAINT_REFRESH;
      maint_issued <= 1'b0;
      maint_ack <= 1'b0;
      busy <= 1'b1;
    end else begin
      if (issue_read) begin
        burst_count <= burst_count + 1'b1;
      end
      cke <= cke_next;
      if (maint_take) begin
        maint_active <= 1'b1;
        maint_kind <= maint_op;
      end else if (maint_done) begin
        maint_active <= 1'b0;
      end
      if (maint_issue) begin
        maint_issued <= 1'b1;
      end else if (maint_done) begin
        maint_issued <= 1'b0;
      end
      maint_ack <= maint_done;
      busy <= (queue_count != 0) || queue_push || maint_take || maint_active || maint_done || cmd_valid || datapath_busy;
    end
  end

  assign sched_busy = busy;

  // Refresh and power-down entry need CKE high. The control never asks for them in power-down or self-refresh.
  assert property (@(posedge clk) disable iff (!rst_n) !maint_take || cke || (maint_op == MAINT_PD_EXIT) || (maint_op == MAINT_SR_EXIT));

endmodule
