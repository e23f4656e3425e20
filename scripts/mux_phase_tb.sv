// Core clock mux phases while the rate is switched both ways under host traffic
`timescale 1ns/1ps
module phb_mux_phase_tb;

  localparam logic [31:0] CR1 = 32'h0000_0801;
  localparam realtime RATE_CHANGE_LIMIT_NS = 80000.0;

  // clocks
  logic hb_ck = 1'b0;
  logic dfi_fast = 1'b0;
  logic dfi_slow = 1'b0;
  logic ring_ck = 1'b0;
  realtime hb_half_ns = 5.0;
  realtime slow_offset_ns = 0.0;

  always #(hb_half_ns) hb_ck = !hb_ck;
  always #6.0 dfi_fast = !dfi_fast;
  always #25.0 ring_ck = !ring_ck;

  // dfi_slow rises slow_offset_ns after a rising edge of dfi_fast
  // +offsets_ns=A,B,... runs the switches once for each offset in one simulation. The next offset
  // is taken by stretching one low phase of dfi_slow, so that dfi_slow never shows a short phase.
  real offsets [$];
  realtime slow_stretch_ns = 0.0;

  initial begin
    string list;
    string item;
    realtime stretch;
    int start;
    if ($value$plusargs("offsets_ns=%s", list)) begin
      start = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          item = list.substr(start, i - 1);
          offsets.push_back(item.atoreal());
          start = i + 1;
        end
    end else if ($value$plusargs("offset_ns=%f", slow_offset_ns)) begin
      offsets.push_back(slow_offset_ns);
    end else begin
      offsets.push_back(0.0);
    end
    slow_offset_ns = offsets[0];
    #(6.0 + slow_offset_ns);
    forever begin
      dfi_slow = 1'b1;
      #12.0;
      dfi_slow = 1'b0;
      stretch = slow_stretch_ns;
      slow_stretch_ns = 0.0;
      #(12.0 + stretch);
    end
  end

  // ports
  logic        hb_rst_n;
  logic        dfi_rst_n;
  logic        ring_rst_n;
  logic        hb_cs_n;
  logic [15:0] hb_dq_in;
  logic [1:0]  hb_rwds_in;
  logic [15:0] hb_dq_out;
  logic        hb_dq_oe;
  logic [1:0]  hb_rwds_out;
  logic        hb_rwds_oe;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic        dfi_rddata_en_p0;
  logic [31:0] dfi_rddata_p0 = '0;
  logic [31:0] dfi_rddata_p1 = '0;
  logic        dfi_rddata_valid = 1'b0;
  logic        dfi_init_start;
  logic        dfi_init_complete = 1'b0;
  logic [4:0]  dfi_frequency;
  logic [7:0]  scan_out;

  pollucite_hbb dut (
    .hb_ck(hb_ck),
    .hb_rst_n(hb_rst_n),
    .hb_cs_n(hb_cs_n),
    .hb_dq_in(hb_dq_in),
    .hb_rwds_in(hb_rwds_in),
    .hb_dq_out(hb_dq_out),
    .hb_dq_oe(hb_dq_oe),
    .hb_rwds_out(hb_rwds_out),
    .hb_rwds_oe(hb_rwds_oe),
    .dfi_fast(dfi_fast),
    .dfi_slow(dfi_slow),
    .dfi_rst_n(dfi_rst_n),
    .dfi_address_p0(),
    .dfi_address_p1(),
    .dfi_bank_p0(),
    .dfi_bank_p1(),
    .dfi_ras_n_p0(),
    .dfi_ras_n_p1(),
    .dfi_cas_n_p0(),
    .dfi_cas_n_p1(),
    .dfi_we_n_p0(),
    .dfi_we_n_p1(),
    .dfi_cs_n_p0(),
    .dfi_cs_n_p1(),
    .dfi_cke_p0(),
    .dfi_cke_p1(),
    .dfi_odt_p0(),
    .dfi_odt_p1(),
    .dfi_reset_n_p0(),
    .dfi_reset_n_p1(),
    .dfi_wrdata_en_p0(),
    .dfi_wrdata_en_p1(),
    .dfi_wrdata_p0(),
    .dfi_wrdata_p1(),
    .dfi_wrdata_mask_p0(),
    .dfi_wrdata_mask_p1(),
    .dfi_rddata_en_p0(dfi_rddata_en_p0),
    .dfi_rddata_en_p1(),
    .dfi_rddata_p0(dfi_rddata_p0),
    .dfi_rddata_p1(dfi_rddata_p1),
    .dfi_rddata_valid_p0(dfi_rddata_valid),
    .dfi_rddata_valid_p1(dfi_rddata_valid),
    .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete),
    .dfi_frequency(dfi_frequency),
    .ring_ck(ring_ck),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_ck(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  phb_sim_host host (
    .hb_ck(hb_ck),
    .hb_cs_n(hb_cs_n),
    .hb_dq_in(hb_dq_in),
    .hb_rwds_in(hb_rwds_in),
    .hb_dq_out(hb_dq_out),
    .hb_rwds_out(hb_rwds_out)
  );

  // mux output
  // The netlist run names the NAND3 output pin, because synthesis flattens the hierarchy.
`ifdef MUX_PHASE_OUTPUT
  wire core_clk = `MUX_PHASE_OUTPUT;
`else
  wire core_clk = dut.u_clocks.core_clk;
`endif

  // delays of the routed netlist
`ifdef MUX_PHASE_SDF
  initial begin
    string sdf_file;
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("mux_phase: error the netlist run needs +sdf=FILE");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end
`endif

  // PHY: read data three core cycles after rddata_en, both phases together
  logic [1:0] read_due = '0;
  logic [31:0] read_pattern = 32'h1357_9bdf;

  always @(posedge core_clk) begin
    read_due <= {read_due[0], dfi_rddata_en_p0 === 1'b1};
    dfi_rddata_valid <= read_due[1];
    if (read_due[1]) begin
      dfi_rddata_p0 <= read_pattern;
      dfi_rddata_p1 <= ~read_pattern;
      read_pattern <= {read_pattern[30:0], read_pattern[31] ^ read_pattern[21]};
    end
  end

  // PHY initialization handshake, moved on falling core clock edges to keep clear of the sampling edge
  // The PHY acknowledges a change as a host transaction starts. The shortest transaction lasts
  // over 300 ns, so the mux swaps while it is open.
  initial begin
    @(posedge dfi_rst_n);
    #400.0;
    @(negedge core_clk);
    dfi_init_complete = 1'b1;
    forever begin
      @(posedge dfi_init_start);
      #50.0;
      @(negedge hb_cs_n);
      @(negedge core_clk);
      dfi_init_complete = 1'b0;
      @(negedge dfi_init_start);
      #200.0;
      @(negedge core_clk);
      dfi_init_complete = 1'b1;
    end
  end

  // ring: eight shifts, LSB first, then one update; config [0] rate_slow, [1] clear_overflow,
  // [2] pd_enable, [3] prefetch_enable
  task automatic ring_write(logic [3:0] config_bits);
    logic [7:0] word;
    word = {4'b0000, config_bits};
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_ck);
      ring_shift = 1'b1;
      ring_in = word[i];
    end
    @(negedge ring_ck);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_ck);
    ring_update = 1'b0;
  endtask

  // phase monitor
  // Phases are filed by the switch in progress when they end: 0 steady, 1 to slow, 2 to fast.
  int window = 0;
  realtime high_min [3] = '{1.0e9, 1.0e9, 1.0e9};
  realtime low_min [3] = '{1.0e9, 1.0e9, 1.0e9};
  realtime low_max [3] = '{0.0, 0.0, 0.0};
  int phases [3] = '{0, 0, 0};
  int window_transactions [3] = '{0, 0, 0};
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  int period_kind = 0;
  int swaps [3] = '{0, 0, 0};
  int swaps_under_traffic [3] = '{0, 0, 0};
  bit host_open = 0;
  int switches_to_slow = 0;
  int switches_to_fast = 0;
  int unknown_edges = 0;
  int words_read_before = 0;
  int words_written_before = 0;

  // delay from a rising edge of dfi_fast to the mux output, zero in the RTL run
  realtime fast_rise = -1.0;
  realtime fast_delay = -1.0;

  always @(posedge dfi_fast)
    fast_rise = $realtime;

  always @(core_clk) begin
    if (core_clk === 1'b1) begin
      if (period_kind == 1 && fast_rise >= 0.0 && $realtime - fast_rise < 6.0)
        fast_delay = $realtime - fast_rise;
      if (last_fall >= 0.0) begin
        if ($realtime - last_fall < low_min[window])
          low_min[window] = $realtime - last_fall;
        if ($realtime - last_fall > low_max[window])
          low_max[window] = $realtime - last_fall;
        phases[window]++;
        note_phase($realtime - last_fall, 1'b0);
        if ($realtime - last_fall > 13.0) begin
          swaps[window]++;
          if (host_open)
            swaps_under_traffic[window]++;
        end
      end
      if (last_rise >= 0.0)
        classify_period($realtime - last_rise);
      else
        open_switch_window("start");
      last_rise = $realtime;
    end else if (core_clk === 1'b0) begin
      if (last_rise >= 0.0) begin
        if ($realtime - last_rise < high_min[window])
          high_min[window] = $realtime - last_rise;
        phases[window]++;
        note_phase($realtime - last_rise, 1'b1);
        last_fall = $realtime;
        host_open = hb_cs_n === 1'b0;
      end
    end else if (last_rise >= 0.0) begin
      unknown_edges++;
    end
  end

  // Every low phase over a slow half period and 1 ns is a swap, because cell delays move the edges of
  // the netlist by tens of picoseconds. It counts as under traffic when a host transaction was open
  // at some time during it.
  always @(negedge hb_cs_n)
    if (core_clk === 1'b0)
      host_open = 1;

  // A switch is counted when the period at the mux output moves from one PHY clock's to the other's.
  function automatic void classify_period(realtime period);
    int kind;
    kind = 0;
    if (period > 11.9 && period < 12.1)
      kind = 1;
    if (period > 23.9 && period < 24.1)
      kind = 2;
    if (kind == 2 && period_kind == 1) begin
      switches_to_slow++;
      open_switch_window("to_slow");
    end
    if (kind == 1 && period_kind == 2) begin
      switches_to_fast++;
      open_switch_window("to_fast");
    end
    if (kind != 0)
      period_kind = kind;
  endfunction

  // phases around each switch
  // The switch is seen at the end of the first whole period of the new clock. Its window takes the
  // SWITCH_BEFORE phases up to there, which reach several cycles of the old clock back past the
  // select change (two enable flops on the old clock's falling edge), and SWITCH_AFTER phases after.
  // The first edges after reset get a window of their own. A phase that leaves the history outside
  // every window counts as steady.
  localparam int SWITCH_BEFORE = 16;
  localparam int SWITCH_AFTER = 16;
  realtime history_length [SWITCH_BEFORE];
  bit history_high [SWITCH_BEFORE];
  bit history_claimed [SWITCH_BEFORE];
  int history_count = 0;
  string switch_name;
  realtime switch_at;
  realtime switch_high_min;
  realtime switch_low_min;
  int switch_phases = 0;
  int switch_after = 0;
  realtime steady_high_min = 1.0e9;
  realtime steady_low_min = 1.0e9;
  int steady_phases = 0;

  function automatic void file_switch_phase(realtime length, bit high);
    if (high && length < switch_high_min)
      switch_high_min = length;
    if (!high && length < switch_low_min)
      switch_low_min = length;
    switch_phases++;
  endfunction

  function automatic void file_steady_phase(realtime length, bit high);
    if (high && length < steady_high_min)
      steady_high_min = length;
    if (!high && length < steady_low_min)
      steady_low_min = length;
    steady_phases++;
  endfunction

  function automatic void note_phase(realtime length, bit high);
    if (history_count == SWITCH_BEFORE && !history_claimed[SWITCH_BEFORE - 1])
      file_steady_phase(history_length[SWITCH_BEFORE - 1], history_high[SWITCH_BEFORE - 1]);
    for (int i = SWITCH_BEFORE - 1; i > 0; i--) begin
      history_length[i] = history_length[i - 1];
      history_high[i] = history_high[i - 1];
      history_claimed[i] = history_claimed[i - 1];
    end
    history_length[0] = length;
    history_high[0] = high;
    history_claimed[0] = switch_after > 0;
    if (history_count < SWITCH_BEFORE)
      history_count++;
    if (switch_after > 0) begin
      file_switch_phase(length, high);
      switch_after--;
      if (switch_after == 0)
        $display("mux_switch: %0s offset_ns %0.3f at_ns %0.3f phases %0d high_min_ns %0.3f low_min_ns %0.3f",
                 switch_name, slow_offset_ns, switch_at, switch_phases, switch_high_min, switch_low_min);
    end
  endfunction

  function automatic void open_switch_window(string name);
    switch_name = name;
    switch_at = $realtime;
    switch_high_min = 1.0e9;
    switch_low_min = 1.0e9;
    switch_phases = 0;
    for (int i = 0; i < history_count; i++) begin
      file_switch_phase(history_length[i], history_high[i]);
      history_claimed[i] = 1'b1;
    end
    switch_after = SWITCH_AFTER;
  endfunction

  function automatic void report_steady();
    for (int i = 0; i < history_count; i++)
      if (!history_claimed[i])
        file_steady_phase(history_length[i], history_high[i]);
    $display("mux_switch: steady phases %0d high_min_ns %0.3f low_min_ns %0.3f", steady_phases, steady_high_min,
             steady_low_min);
  endfunction

  // host traffic
  logic [25:0] lines [8];

  task automatic traffic_step();
    int seen;
    logic [15:0] first;
    logic [25:0] address;
    address = lines[$urandom_range(7)] + 26'($urandom_range(63));
    if ($urandom_range(1))
      host.write($urandom_range(1), address, $urandom_range(16, 1));
    else
      host.read(1'b0, $urandom_range(1), {6'd0, address}, $urandom_range(32, 1), 120, seen, first);
    window_transactions[window]++;
  endtask

  task automatic read_cr1(output logic [15:0] value);
    bit answered;
    host.read_register(CR1, value, answered);
    if (!answered || $isunknown(value)) begin
      $display("mux_phase: error CR1 read gave no word at %0.1f ns", $realtime);
      $finish;
    end
  endtask

  // Traffic until CR1 reports the rate (bit 0) with no change in progress (bit 1), or the limit passes
  task automatic traffic_until_rate(bit slow, string what);
    logic [15:0] cr1;
    realtime start;
    start = $realtime;
    read_cr1(cr1);
    while (!(cr1[0] == slow && !cr1[1])) begin
      if ($realtime - start > RATE_CHANGE_LIMIT_NS) begin
        $display("mux_phase: error %s not reported within %0.0f ns (CR1 %04h)", what, RATE_CHANGE_LIMIT_NS, cr1);
        $finish;
      end
      traffic_step();
      read_cr1(cr1);
    end
    $display("mux_phase: %s reported at %0.1f ns", what, $realtime);
  endtask

  // run
  initial begin
    logic [15:0] cr1;
    for (int i = 0; i < 8; i++)
      lines[i] = 26'((i * 37 + 5) << 6);

    // power-up, fast rate from the ring's reset value
    // The resets leave X after a nanosecond, so that every asynchronous reset sees a falling edge.
    #1.0;
    hb_rst_n = 1'b0;
    dfi_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #99.0;
    ring_rst_n = 1'b1;
    #100.0;
    hb_rst_n = 1'b1;
    #100.0;
    dfi_rst_n = 1'b1;
    repeat (4) @(negedge hb_ck);
    cr1 = '0;
    while (!cr1[3]) begin
      read_cr1(cr1);
      if ($realtime > 20000.0) begin
        $display("mux_phase: error DRAM not ready (CR1 %04h)", cr1);
        $finish;
      end
    end

    foreach (offsets[k]) begin
      // next offset, with the core on dfi_fast
      if (k > 0) begin
        slow_stretch_ns = offsets[k] - slow_offset_ns;
        while (slow_stretch_ns < 0.0)
          slow_stretch_ns += 24.0;
        repeat (2) @(posedge dfi_slow);
        slow_offset_ns = offsets[k];
        clear_statistics();
      end
      repeat (12)
        traffic_step();

      // to slow: hb_ck goes to 50 MHz first
      hb_half_ns = 10.0;
      repeat (4) @(negedge hb_ck);
      window = 1;
      ring_write(4'b1101);
      traffic_until_rate(1'b1, "switch to slow");
      window = 0;
      repeat (12)
        traffic_step();

      // to fast: hb_ck returns to 100 MHz once the block reports fast
      window = 2;
      ring_write(4'b1100);
      traffic_until_rate(1'b0, "switch to fast");
      window = 0;
      hb_half_ns = 5.0;
      repeat (12)
        traffic_step();

      report();
    end
    report_steady();
    $finish;
  end

  function automatic void clear_statistics();
    for (int w = 0; w < 3; w++) begin
      high_min[w] = 1.0e9;
      low_min[w] = 1.0e9;
      low_max[w] = 0.0;
      phases[w] = 0;
      window_transactions[w] = 0;
      swaps[w] = 0;
      swaps_under_traffic[w] = 0;
    end
    switches_to_slow = 0;
    switches_to_fast = 0;
    unknown_edges = 0;
    words_read_before = host.words_read;
    words_written_before = host.words_written;
  endfunction

  function automatic void report();
    realtime high_all;
    realtime low_all;
    high_all = high_min[0];
    low_all = low_min[0];
    for (int w = 0; w < 3; w++) begin
      $display("mux_phase: window %0s phases %0d high_min_ns %0.3f low_min_ns %0.3f low_max_ns %0.3f transactions %0d swaps %0d swaps_under_traffic %0d",
               w == 0 ? "steady" : w == 1 ? "to_slow" : "to_fast", phases[w], high_min[w], low_min[w], low_max[w],
               window_transactions[w], swaps[w], swaps_under_traffic[w]);
      if (high_min[w] < high_all)
        high_all = high_min[w];
      if (low_min[w] < low_all)
        low_all = low_min[w];
    end
    $display("mux_phase: result offset_ns %0.3f high_min_ns %0.3f low_min_ns %0.3f switches_to_slow %0d switches_to_fast %0d unknown_edges %0d words_read %0d words_written %0d fast_delay_ns %0.3f",
             slow_offset_ns, high_all, low_all, switches_to_slow, switches_to_fast, unknown_edges,
             host.words_read - words_read_before, host.words_written - words_written_before, fast_delay);
  endfunction

endmodule
