// Always-on DRAM control: refresh timing, power-down, self-refresh and the rate-change sequence.
// It asks the scheduler for one maintenance operation at a time and keeps the rate register that selects the
// clock mux input. A rate change drains the write-combining buffer, parks the DRAM in self-refresh and runs the
// DFI initialization handshake around the clock swap.
module phb_dram_control
  import phb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // configuration and activity
  input  logic        boot_rate_slow,
  input  logic        config_valid,
  input  logic        config_rate_slow,
  input  logic        config_pd_enable,
  input  logic        core_work,

  // scheduler
  input  logic        sched_busy,
  output logic        sched_hold,
  output logic        maint_req,
  output logic [2:0]  maint_op,
  input  logic        maint_ack,

  // write-combining buffer
  output logic        wcb_drain_all,
  input  logic        wcb_drain_all_done,

  // DFI initialization
  output logic        dfi_init_start,
  input  logic        dfi_init_complete,
  output logic [4:0]  dfi_frequency,

  // clock mux
  output logic        sel_slow,
  input  logic        mux_fast_active,
  input  logic        mux_slow_active,

  // status
  output logic        rate_slow,
  output logic        rate_busy,
  output logic        dram_ready
);

  localparam int IDLE_CYCLES = 16;
  localparam int SETTLE_CYCLES = 16;
  localparam int REFRESH_TIMER_W = $clog2(T_REFI_FAST);

  typedef enum logic [3:0] {
    STATE_INIT,
    STATE_RUN,
    STATE_DRAIN,
    STATE_HOLD,
    STATE_INIT_START,
    STATE_SWAP,
    STATE_SETTLE,
    STATE_INIT_END,
    STATE_SR_EXIT
  } state_t;

  state_t                     state;
  state_t                     state_next;

  logic                       init_complete;
  logic                       fast_active;
  logic                       slow_active;

  logic                       rate;
  logic                       target_rate;
  logic                       frequency_slow;
  logic                       reported_rate_slow;
  logic                       change_wanted;

  logic [REFRESH_TIMER_W-1:0] refresh_timer;
  logic                       refresh_tick;
  logic [1:0]                 refresh_pending;
  logic                       refresh_counting;
  logic                       refresh_owed;
  logic                       refresh_served;
  logic [4:0]                 idle_count;
  logic                       idle;
  logic                       powered_down;

  logic [1:0]                 drain_age;
  logic                       drain_complete;
  logic [4:0]                 settle_count;

  logic                       want_maint;
  logic [2:0]                 want_op;
  logic                       ack_seen;

  // inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_complete <= 1'b0;
    end else begin
      init_complete <= dfi_init_complete;
    end
  end

  phb_sync2 u_sync_fast_active (
    .clk(clk),
    .rst_n(rst_n),
    .d(mux_fast_active),
    .q(fast_active)
  );

  phb_sync2 u_sync_slow_active (
    .clk(clk),
    .rst_n(rst_n),
    .d(mux_slow_active),
    .q(slow_active)
  );

  // The rate, the DFI frequency and the reported rate have no reset. They follow the boot rate on every edge
  // while the core is in reset, as the mux does, so that the mux select does not move when the reset ends.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate <= boot_rate_slow;
      frequency_slow <= boot_rate_slow;
      reported_rate_slow <= boot_rate_slow;
    end else begin
      if (state == STATE_INIT_START && !init_complete) begin
        rate <= target_rate;
      end
      if (state == STATE_HOLD && state_next == STATE_INIT_START) begin
        frequency_slow <= target_rate;
      end
      if (state == STATE_SR_EXIT && maint_ack) begin
        reported_rate_slow <= rate;
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  assign change_wanted = config_valid && (config_rate_slow != rate);

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      STATE_INIT: begin
        if (ack_seen) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (change_wanted) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drain_complete && !sched_busy && !maint_req) begin
          state_next = STATE_HOLD;
        end
      end
      STATE_HOLD: begin
        if (ack_seen && maint_op == MAINT_SR_ENTER) begin
          state_next = STATE_INIT_START;
        end
      end
      STATE_INIT_START: begin
        if (!init_complete) begin
          state_next = STATE_SWAP;
        end
      end
      STATE_SWAP: begin
        if (target_rate ? (slow_active && !fast_active) : (fast_active && !slow_active)) begin
          state_next = STATE_SETTLE;
        end
      end
      STATE_SETTLE: begin
        if (settle_count == 5'(SETTLE_CYCLES - 1)) begin
          state_next = STATE_INIT_END;
        end
      end
      STATE_INIT_END: begin
        if (init_complete) begin
          state_next = STATE_SR_EXIT;
        end
      end
      STATE_SR_EXIT: begin
        if (ack_seen) begin
          state_next = STATE_RUN;
        end
      end
      default: begin
        state_next = STATE_INIT;
      end
    endcase
  end

  assign ack_seen = maint_req && maint_ack;

  // maintenance choice
  assign idle = !sched_busy && !core_work && !maint_req && !powered_down && (refresh_pending == 0);

  always_comb begin
    want_maint = 1'b0;
    want_op = MAINT_REFRESH;
    case (state)
      STATE_INIT: begin
        want_maint = init_complete;
        want_op = MAINT_PD_EXIT;
      end
      STATE_RUN, STATE_DRAIN, STATE_HOLD: begin
        if (powered_down) begin
          want_maint = core_work || (refresh_pending != 0) || (state != STATE_RUN) || change_wanted;
          want_op = MAINT_PD_EXIT;
        end else if ((refresh_pending != 0) || (refresh_owed && state != STATE_RUN)) begin
          want_maint = 1'b1;
          want_op = MAINT_REFRESH;
        end else if (state == STATE_HOLD) begin
          want_maint = !sched_busy;
          want_op = MAINT_SR_ENTER;
        end else if (state == STATE_RUN) begin
          want_maint = config_pd_enable && !change_wanted && (idle_count == 5'(IDLE_CYCLES));
          want_op = MAINT_PD_ENTER;
        end
      end
      STATE_SR_EXIT: begin
        want_maint = 1'b1;
        want_op = MAINT_SR_EXIT;
      end
      default: begin
        want_maint = 1'b0;
      end
    endcase
  end

  // A request stays up until its acknowledge, and the next one waits a cycle so that the scheduler sees the drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maint_req <= 1'b0;
      maint_op <= MAINT_REFRESH;
    end else if (maint_req) begin
      if (maint_ack) begin
        maint_req <= 1'b0;
      end
    end else if (want_maint) begin
      maint_req <= 1'b1;
      maint_op <= want_op;
    end
  end

  // refresh and power-down
  assign refresh_counting = (state == STATE_RUN) || (state == STATE_DRAIN) || (state == STATE_HOLD);

  // A REF acknowledged with none pending was the owed one
  assign refresh_served = ack_seen && (maint_op == MAINT_REFRESH) && (refresh_pending != 0);
  assign refresh_tick = refresh_counting && (refresh_timer == REFRESH_TIMER_W'((rate ? T_REFI_SLOW : T_REFI_FAST) - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_timer <= '0;
      refresh_pending <= '0;
      refresh_owed <= 1'b0;
      idle_count <= '0;
      powered_down <= 1'b1;
    end else begin
      // The DRAM needs a REF after each self-refresh exit before it enters self-refresh again.
      // It goes out with the next periodic one, or ahead of the next entry.
      if (state == STATE_SR_EXIT && ack_seen) begin
        refresh_owed <= 1'b1;
      end else if (ack_seen && maint_op == MAINT_REFRESH) begin
        refresh_owed <= 1'b0;
      end

      if (!refresh_counting || refresh_tick) begin
        refresh_timer <= '0;
      end else begin
        refresh_timer <= refresh_timer + 1'b1;
      end

      if (!refresh_counting) begin
        refresh_pending <= '0;
      end else if (refresh_tick && !refresh_served) begin
        refresh_pending <= (refresh_pending == 2'd3) ? refresh_pending : refresh_pending + 1'b1;
      end else if (!refresh_tick && refresh_served) begin
        refresh_pending <= refresh_pending - 1'b1;
      end

      if (state != STATE_RUN || !idle) begin
        idle_count <= '0;
      end else if (idle_count != 5'(IDLE_CYCLES)) begin
        idle_count <= idle_count + 1'b1;
      end

      if (ack_seen && maint_op == MAINT_PD_ENTER) begin
        powered_down <= 1'b1;
      end else if (ack_seen && maint_op == MAINT_PD_EXIT) begin
        powered_down <= 1'b0;
      end
    end
  end

  // The write-combining buffer's done flag is only trusted once it has seen the request for two cycles.
  // A cycle without core work also completes the drain, because no sector can be dirty then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_age <= '0;
      drain_complete <= 1'b0;
    end else if (state != STATE_DRAIN) begin
      drain_age <= '0;
      drain_complete <= 1'b0;
    end else begin
      if (drain_age != 2'd2) begin
        drain_age <= drain_age + 1'b1;
      end
      if (!core_work || (wcb_drain_all_done && drain_age == 2'd2)) begin
        drain_complete <= 1'b1;
      end
    end
  end

  // state and outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      target_rate <= 1'b0;
      settle_count <= '0;
      sched_hold <= 1'b0;
      wcb_drain_all <= 1'b0;
      dfi_init_start <= 1'b0;
      rate_busy <= 1'b0;
      dram_ready <= 1'b0;
    end else begin
      state <= state_next;
      if (state == STATE_RUN) begin
        target_rate <= config_rate_slow;
      end
      if (state == STATE_SETTLE) begin
        settle_count <= settle_count + 1'b1;
      end else begin
        settle_count <= '0;
      end
      sched_hold <= (state_next == STATE_HOLD) || (state_next == STATE_INIT_START) || (state_next == STATE_SWAP) || (state_next == STATE_SETTLE) || (state_next == STATE_INIT_END) || (state_next == STATE_SR_EXIT);
      wcb_drain_all <= (state_next == STATE_DRAIN);
      dfi_init_start <= (state_next == STATE_INIT_START) || (state_next == STATE_SWAP) || (state_next == STATE_SETTLE);
      rate_busy <= (state_next != STATE_INIT) && (state_next != STATE_RUN);
      dram_ready <= (state_next == STATE_RUN) || (state_next == STATE_DRAIN) || (state_next == STATE_HOLD);
    end
  end

  assign sel_slow = rate;
  assign dfi_frequency = {4'b0000, frequency_slow};
  assign rate_slow = reported_rate_slow;

endmodule
