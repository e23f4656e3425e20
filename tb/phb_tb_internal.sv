// Checks and coverage on the design's internal state, for the internal-checks runs only
`timescale 1ns/1ps
module phb_tb_internal;
  import phb_ref_model::*;
  import phb_pkg::*;

  string test_name = "workload";

  initial
    void'($value$plusargs("test=%s", test_name));

  // Push time of each command and write data entry, and for each read-return entry the time at
  // which the core started the read that produced it
  realtime command_pushed [4];
  realtime data_pushed [16];
  realtime return_started [8];
  realtime stream_started = 0.0;
  realtime hold_started = 0.0;
  realtime push_started = 0.0;

  always @(posedge pollucite_hbb_tb.dut.hb_clk_fe) begin
    if (pollucite_hbb_tb.dut.u_cmd_fifo.w_accept)
      command_pushed[pollucite_hbb_tb.dut.u_cmd_fifo.wptr_bin[1:0]] = $realtime;
    if (pollucite_hbb_tb.dut.u_wdat_fifo.w_accept)
      data_pushed[pollucite_hbb_tb.dut.u_wdat_fifo.wptr_bin[3:0]] = $realtime;
  end

  // read pipeline of the prefetch buffer, oldest stage first
  always @(posedge pollucite_hbb_tb.dut.core_clk_pb) begin
    if (pollucite_hbb_tb.dut.u_rret_fifo.w_accept)
      return_started[pollucite_hbb_tb.dut.u_rret_fifo.wptr_bin[2:0]] = push_started;
    if (pollucite_hbb_tb.dut.u_pb.u_data.hold_kept)
      push_started = hold_started;
    if (pollucite_hbb_tb.dut.u_pb.u_data.read_grant)
      hold_started = stream_started;
    if (pollucite_hbb_tb.dut.u_pb.rd_start && !pollucite_hbb_tb.dut.u_pb.host_abort)
      stream_started = $realtime;
  end

  // Transaction tags. A memory transaction takes its tag at edge 0 and takes data from edge 14. By
  // then no command, write data or read-return entry, and no read in the core, may be left from an
  // earlier transaction with the same tag.
  realtime tag_taken = 0.0;
  int tag_checks = 0;
  int old_entries = 0;

  function automatic void old_tag(string what, int tag);
    old_entries++;
    fail($sformatf("internal: %s of an earlier transaction with tag %0d is present at edge 14 of the next one", what,
                   tag));
  endfunction

  always @(posedge pollucite_hbb_tb.dut.hb_clk_fe) begin
    if (pollucite_hbb_tb.dut.u_fe.in_transaction && !pollucite_hbb_tb.hb_cs_n && !pollucite_hbb_tb.dut.u_fe.is_register)
    begin
      if (pollucite_hbb_tb.dut.u_fe.count == 5'd1)
        tag_taken = $realtime;
      if (pollucite_hbb_tb.dut.u_fe.count == 5'd15 && pollucite_hbb_tb.dut.u_fe.memory_live)
        check_tags(int'(pollucite_hbb_tb.dut.u_fe.tag));
    end
  end

  task automatic check_tags(int tag);
    logic [2:0] command_slot;
    logic [4:0] data_slot;
    logic [3:0] return_slot;
    tag_checks++;

    command_slot = pollucite_hbb_tb.dut.u_cmd_fifo.rptr_bin;
    while (command_slot != pollucite_hbb_tb.dut.u_cmd_fifo.wptr_bin) begin
      if (int'(pollucite_hbb_tb.dut.u_cmd_fifo.storage[command_slot[1:0]][CMD_W-1 -: TAG_W]) == tag &&
          command_pushed[command_slot[1:0]] < tag_taken)
        old_tag("a command", tag);
      command_slot++;
    end

    data_slot = pollucite_hbb_tb.dut.u_wdat_fifo.rptr_bin;
    while (data_slot != pollucite_hbb_tb.dut.u_wdat_fifo.wptr_bin) begin
      if (int'(pollucite_hbb_tb.dut.u_wdat_fifo.storage[data_slot[3:0]][WDAT_W-1 -: TAG_W]) == tag &&
          data_pushed[data_slot[3:0]] < tag_taken)
        old_tag("a write data entry", tag);
      data_slot++;
    end

    return_slot = pollucite_hbb_tb.dut.u_rret_fifo.rptr_bin;
    while (return_slot != pollucite_hbb_tb.dut.u_rret_fifo.wptr_bin) begin
      if (int'(pollucite_hbb_tb.dut.u_rret_fifo.storage[return_slot[2:0]][RRET_W-1 -: TAG_W]) == tag &&
          return_started[return_slot[2:0]] < tag_taken)
        old_tag("a read-return word", tag);
      return_slot++;
    end

    if (pollucite_hbb_tb.dut.u_pb.u_stream.stream_active && int'(pollucite_hbb_tb.dut.u_pb.u_stream.read_tag) == tag &&
        stream_started < tag_taken)
      old_tag("a streaming read", tag);
    if (pollucite_hbb_tb.dut.u_pb.u_data.hold_valid && int'(pollucite_hbb_tb.dut.u_pb.u_data.hold_tag) == tag &&
        hold_started < tag_taken)
      old_tag("a macro read in its hold cycle", tag);
    if (pollucite_hbb_tb.dut.u_pb.u_data.push_valid && int'(pollucite_hbb_tb.dut.u_pb.u_data.push_tag) == tag &&
        push_started < tag_taken)
      old_tag("a macro read being captured", tag);
  endtask

  // L6: a hit replaces a stream whose last macro read holds its bank while a fill word for that bank
  // arrives, its first word is in that bank, and the next fill word for the bank follows two cycles later
  int l6_alignments = 0;
  int l6_wait = 0;
  bit l6_bank = 0;

  always @(posedge pollucite_hbb_tb.dut.core_clk_pb) begin
    if (l6_wait > 0) begin
      l6_wait--;
      if (l6_wait == 0 && pollucite_hbb_tb.dut.u_pb.u_data.fill_for_bank[l6_bank])
        l6_alignments++;
    end
    if (pollucite_hbb_tb.dut.u_pb.rd_start && pollucite_hbb_tb.dut.u_pb.lookup_hit &&
        pollucite_hbb_tb.dut.u_pb.u_data.hold_valid &&
        pollucite_hbb_tb.dut.u_pb.u_data.fill_for_bank[pollucite_hbb_tb.dut.u_pb.u_data.hold_bank] &&
        pollucite_hbb_tb.dut.u_pb.rd_addr[2] == pollucite_hbb_tb.dut.u_pb.u_data.hold_bank) begin
      l6_wait = 2;
      l6_bank = pollucite_hbb_tb.dut.u_pb.u_data.hold_bank;
    end
  end

  // A pending miss meets an invalidation of its line, and a write entry is accepted while the entry
  // before it takes a new line
  int miss_cancels = 0;
  int cancelled_lines [int];
  int entries_at_allocation = 0;

  always @(posedge pollucite_hbb_tb.dut.core_clk_pb)
    if (pollucite_hbb_tb.dut.u_pb.u_tags.miss_valid && pollucite_hbb_tb.dut.u_pb.u_tags.miss_cancel) begin
      miss_cancels++;
      cancelled_lines[int'(pollucite_hbb_tb.dut.u_pb.u_tags.miss_index)] = 1;
    end

  always @(posedge pollucite_hbb_tb.dut.core_clk_wcb)
    if (pollucite_hbb_tb.dut.u_wcb.offer_accept && pollucite_hbb_tb.dut.u_wcb.u_tags.tag_load &&
        !pollucite_hbb_tb.dut.u_wcb.u_tags.load_write_same)
      entries_at_allocation++;

  // Both inputs of the core clock mux enabled at once would give short phases
  int mux_overlaps = 0;

  always @(posedge pollucite_hbb_tb.dut.u_clocks.u_core_mux.en_fast_q or
           posedge pollucite_hbb_tb.dut.u_clocks.u_core_mux.en_slow_q)
    if (pollucite_hbb_tb.dut.u_clocks.u_core_mux.en_fast_q && pollucite_hbb_tb.dut.u_clocks.u_core_mux.en_slow_q) begin
      mux_overlaps++;
      if (mux_overlaps <= 4)
        fail("internal: both enables of the core clock mux are set");
    end

  // The directed tests of short_reads, coherence and rate must reach their alignments
  final begin
    $display("internal: %0d tag checks at edge 14, %0d entries of an earlier transaction with the same tag",
             tag_checks, old_entries);
    $display("internal: %0d L6 alignments", l6_alignments);
    $display("internal: %0d misses met an invalidation, on %0d different prefetch lines", miss_cancels,
             cancelled_lines.size());
    $display("internal: %0d write entries accepted while the entry before took a new line", entries_at_allocation);
    $display("internal: %0d times both core clock mux enables were set", mux_overlaps);
    if (tag_checks == 0)
      $display("internal: FAIL no tag check was made");
    if (test_name == "short_reads" && l6_alignments == 0)
      $display("internal: FAIL short_reads did not reach the alignment of L6");
    if (test_name == "coherence" && cancelled_lines.size() < pollucite_hbb_tb.dut.PREFETCH_LINES)
      $display("internal: FAIL coherence met an invalidation on %0d of %0d prefetch lines", cancelled_lines.size(),
               pollucite_hbb_tb.dut.PREFETCH_LINES);
    if (test_name == "rate" && entries_at_allocation == 0)
      $display("internal: FAIL rate accepted no write entry while another line was allocated");
  end

endmodule

bind pollucite_hbb_tb phb_tb_internal u_internal ();
