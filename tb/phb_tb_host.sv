// HyperBus host: drives transactions and checks every output cycle
`timescale 1ns/1ps
module phb_tb_host (
  input  logic        hb_ck,
  input  logic        hb_rst_n,
  input  logic        dfi_rst_n,
  output logic        hb_cs_n,
  output logic [15:0] hb_dq_in,
  output logic [1:0]  hb_rwds_in,
  input  logic [15:0] hb_dq_out,
  input  logic        hb_dq_oe,
  input  logic [1:0]  hb_rwds_out,
  input  logic        hb_rwds_oe
);
  import phb_ref_model::*;

  // Tasks step on this event, which fires at every falling edge once the checks of that cycle are done,
  // so that a task sees the words counted in the cycle it is in.
  event cycle_end;

  bit checking = 0;

  initial begin
    hb_cs_n = 1'b1;
    hb_dq_in = 16'h0000;
    hb_rwds_in = 2'b00;
  end

  // decoded transaction
  bit active = 0;
  bit was_high = 0;
  int edge_index = 0;
  int end_edge = 0;
  bit ended = 0;
  logic [47:0] ca = '0;
  bit is_read = 0;
  bit is_register = 0;
  bit is_linear = 0;
  logic [25:0] start = '0;
  logic [31:0] ra = '0;
  logic [1:0] code = 2'b00;
  bit broken = 0;
  int link_edges = 0;
  int touched [$];
  longint transactions = 0;

  // words seen by the current read
  int words = 0;
  int first_cycle = -1;
  int last_cycle = -1;
  bit gap = 0;
  bit gap_any = 0;
  int line_words = 64;
  logic [15:0] last_data = '0;

  // expectation for the cycle after the latest edge
  bit expect_rwds_oe = 0;
  bit expect_dq_oe = 0;
  bit care_oe = 0;
  bit word_allowed = 0;
  bit word_counts = 0;
  int cycle_index = 0;

  // A reset of the front end drops the write it was in, so the bytes it took are no longer known
  always @(negedge hb_rst_n) begin
    if (active && !is_read && !is_register)
      foreach (touched[i])
        mark_unknown(touched[i]);
    active = 0;
    ended = 0;
    was_high = 0;
    link_edges = 0;
    touched.delete();
    host_reset();
  end

  always @(negedge dfi_rst_n) begin
    link_edges = 0;
    if (active && !is_register)
      broken = 1;
  end

  // decode at each rising edge, from the inputs driven at the falling edge before
  always @(posedge hb_ck) begin
    ended = 0;
    if (hb_rst_n && dfi_rst_n)
      link_edges++;
    if (!hb_rst_n) begin
      active = 0;
      was_high = 0;
    end else if (!active) begin
      if (!hb_cs_n && was_high) begin
        active = 1;
        edge_index = -2;
        ca[47:32] = hb_dq_in;
        is_read = hb_dq_in[15];
        is_register = hb_dq_in[14];
        is_linear = hb_dq_in[13];
        broken = !is_register && link_edges < 3;
        words = 0;
        first_cycle = -1;
        last_cycle = -1;
        gap = 0;
        gap_any = 0;
        touched.delete();
      end
    end else if (hb_cs_n) begin
      active = 0;
      ended = 1;
      end_edge = edge_index + 1;
      touched.delete();
    end else begin
      edge_index++;
      if (edge_index == -1)
        ca[31:16] = hb_dq_in;
      if (edge_index == 0) begin
        ca[15:0] = hb_dq_in;
        start = {ca[38:16], ca[2:0]};
        ra = {ca[44:16], ca[2:0]};
        code = burst_code;
        line_words = is_linear ? 64 - int'(start[5:0]) : 1 << 30;
        if (!is_register)
          transactions++;
      end
      if (is_register && !is_read && edge_index == 1)
        register_write(ra, hb_dq_in);
      if (!is_register && !is_read && edge_index >= 14 && !broken) begin
        logic [25:0] ha;
        ha = burst_address(start, edge_index - 14, is_linear, code);
        write_word(ha, hb_dq_in, hb_rwds_in);
        if (!hb_rwds_in[0])
          touched.push_back({ha, 1'b0});
        if (!hb_rwds_in[1])
          touched.push_back({ha, 1'b1});
      end
    end
    was_high = hb_cs_n;

    care_oe = 1;
    word_counts = 0;
    if (active) begin
      cycle_index = edge_index;
      expect_rwds_oe = is_read || edge_index <= 0;
      expect_dq_oe = is_read && edge_index >= 14;
      word_allowed = is_read && edge_index >= 14;
      word_counts = word_allowed && !broken;
      care_oe = !broken;
    end else if (ended) begin
      cycle_index = end_edge;
      expect_rwds_oe = is_read || end_edge <= 0;
      expect_dq_oe = is_read && end_edge >= 14;
      word_allowed = is_read && end_edge >= 14;
      care_oe = !broken && end_edge > 0;
    end else begin
      expect_rwds_oe = 0;
      expect_dq_oe = 0;
      word_allowed = 0;
    end
  end

  // output checks in the middle of each cycle
  realtime last_cycle_end = -1.0;

  always @(negedge hb_ck) begin
    if (checking && hb_rst_n) begin
      if ($isunknown({hb_dq_out, hb_dq_oe, hb_rwds_out, hb_rwds_oe}))
        fail("HyperBus output unknown after reset");
      if (hb_rwds_out != 2'b10 && hb_rwds_out != 2'b00)
        fail($sformatf("hb_rwds_out = %b, only 10 and 00 are allowed", hb_rwds_out));
      if (care_oe && hb_rwds_oe != expect_rwds_oe)
        fail($sformatf("hb_rwds_oe = %b in cycle %0d of a %s, expected %b", hb_rwds_oe, cycle_index,
                       kind_name(), expect_rwds_oe));
      if (care_oe && hb_dq_oe != expect_dq_oe)
        fail($sformatf("hb_dq_oe = %b in cycle %0d of a %s, expected %b", hb_dq_oe, cycle_index,
                       kind_name(), expect_dq_oe));
      if (hb_rwds_out == 2'b10) begin
        if (!word_allowed && !broken)
          fail($sformatf("read strobe in cycle %0d of a %s", cycle_index, active || ended ? kind_name() : "idle bus"));
        else if (word_counts)
          take_word();
      end
    end
    last_cycle_end = $realtime;
    -> cycle_end;
  end

  function automatic string kind_name();
    return {is_register ? "register " : "memory ", is_read ? "read" : "write"};
  endfunction

  function automatic void take_word();
    logic [15:0] expected;
    logic [15:0] care;
    logic [25:0] ha;
    if (is_register) begin
      register_read(ra, expected, care);
      if ((hb_dq_out & care) != (expected & care))
        fail($sformatf("register %08h read %04h in cycle %0d, expected %04h (care %04h)", ra, hb_dq_out,
                       cycle_index, expected, care));
    end else begin
      ha = burst_address(start, words, is_linear, code);
      if (!word_matches(ha, hb_dq_out))
        fail($sformatf("read word %0d at HA %07h is %04h in cycle %0d, expected %04h", words, ha, hb_dq_out,
                       cycle_index, expected_word(ha)));
    end
    if (first_cycle < 0)
      first_cycle = cycle_index;
    else if (cycle_index != last_cycle + 1) begin
      gap_any = 1;
      if (words < line_words)
        gap = 1;
    end
    last_cycle = cycle_index;
    last_data = hb_dq_out;
    words++;
  endfunction

  // output enables and data change only at rising edges of hb_ck, or when a reset asserts
  realtime last_rise = 0;
  realtime last_reset = 0;
  always @(posedge hb_ck) last_rise = $realtime;
  always @(negedge hb_rst_n or negedge dfi_rst_n) last_reset = $realtime;
  always @(hb_dq_out or hb_dq_oe or hb_rwds_out or hb_rwds_oe)
    if (checking && hb_rst_n && $realtime != last_rise && $realtime != last_reset)
      fail("HyperBus output changed away from a rising edge of hb_ck");

  // driving
  function automatic logic [15:0] filler();
    return 16'($urandom);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(cycle_end);
  endtask

  task automatic send_command(bit read, bit register, bit linear, logic [31:0] address);
    logic [47:0] command;
    command = command_address(read, register, linear, address, filler());
    if ($realtime != last_cycle_end)
      @(cycle_end);
    hb_cs_n = 1'b0;
    hb_rwds_in = 2'($urandom);
    hb_dq_in = command[47:32];
    @(cycle_end);
    hb_dq_in = command[31:16];
    @(cycle_end);
    hb_dq_in = command[15:0];
    @(cycle_end);
  endtask

  // chip select rises before edge 0, so the block must ignore the transaction
  task automatic abandon(bit read, int edges, int high_edges);
    logic [47:0] command;
    command = command_address(read, 1'b0, 1'b0, 32'($urandom), filler());
    if ($realtime != last_cycle_end)
      @(cycle_end);
    hb_cs_n = 1'b0;
    for (int i = 0; i < edges; i++) begin
      hb_dq_in = command[47 - 16 * i -: 16];
      @(cycle_end);
    end
    finish_transaction(high_edges);
  endtask

  task automatic finish_transaction(int high_edges);
    hb_cs_n = 1'b1;
    hb_dq_in = filler();
    repeat (high_edges) @(cycle_end);
  endtask

  // Read until count words have arrived; returns the words seen, the first data cycle and whether a gap came
  task automatic read(bit register, bit linear, logic [31:0] address, int count, int timeout, int high_edges,
                      output int seen, output int first, output bit gapped, output bit interrupted);
    int waited;
    send_command(1'b1, register, linear, address);
    waited = 0;
    while (words < count && waited < timeout && hb_rst_n) begin
      hb_dq_in = filler();
      hb_rwds_in = 2'($urandom);
      @(cycle_end);
      waited++;
    end
    seen = words;
    first = first_cycle;
    gapped = gap;
    interrupted = broken || !hb_rst_n;
    finish_transaction(hb_rst_n ? high_edges : 0);
  endtask

  task automatic write(bit linear, logic [25:0] address, logic [15:0] data [$], logic [1:0] mask [$],
                       int high_edges);
    send_command(1'b0, 1'b0, linear, address);
    for (int i = 1; i <= 13 && hb_rst_n; i++) begin
      hb_dq_in = filler();
      hb_rwds_in = 2'($urandom);
      @(cycle_end);
    end
    foreach (data[i]) begin
      if (!hb_rst_n)
        break;
      hb_dq_in = data[i];
      hb_rwds_in = mask[i];
      @(cycle_end);
    end
    finish_transaction(hb_rst_n ? high_edges : 0);
  endtask

  task automatic write_register(logic [31:0] address, logic [15:0] data, int high_edges);
    send_command(1'b0, 1'b1, 1'b0, address);
    hb_dq_in = data;
    hb_rwds_in = 2'b00;
    @(cycle_end);
    finish_transaction(high_edges);
  endtask

endmodule
