// Pollucite-HBB top-level testbench
`timescale 1ns/1ps
module pollucite_hbb_tb;
  import phb_ref_model::*;

  // clocks
  logic hb_ck;
  logic dfi_fast;
  logic dfi_slow;
  logic ring_ck;
  logic scan_ck;
  real hb_half = 5.0;
  real fast_period = 10.0;

  initial begin
    hb_ck = 1'b0;
    #0.5;
    forever begin
      hb_ck = 1'b1;
      #(hb_half);
      hb_ck = 1'b0;
      #(hb_half);
    end
  end

  // The PHY clocks are phased so that no falling edge of one, where the PHY model samples, meets a rising edge of the other
  initial begin
    dfi_fast = 1'b0;
    #1.0;
    forever begin
      dfi_fast = 1'b1;
      #6.0;
      dfi_fast = 1'b0;
      #6.0;
    end
  end

  initial begin
    dfi_slow = 1'b0;
    #4.0;
    forever begin
      dfi_slow = 1'b1;
      #12.0;
      dfi_slow = 1'b0;
      #12.0;
    end
  end

  initial begin
    ring_ck = 1'b0;
    #2.5;
    forever begin
      ring_ck = 1'b1;
      #25.0;
      ring_ck = 1'b0;
      #25.0;
    end
  end

  // resets and test pins
  logic hb_rst_n;
  logic dfi_rst_n;
  logic ring_rst_n;
  logic boot_slow;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;

  // Resets start high and fall at the start of the boot, so that every asynchronous reset sees an edge
  initial begin
    hb_rst_n = 1'b1;
    dfi_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    boot_slow = 1'b0;
    scan_ck = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
  end

  // design
  logic        hb_cs_n;
  logic [15:0] hb_dq_in;
  logic [1:0]  hb_rwds_in;
  logic [15:0] hb_dq_out;
  logic        hb_dq_oe;
  logic [1:0]  hb_rwds_out;
  logic        hb_rwds_oe;
  logic [12:0] dfi_address_p0;
  logic [12:0] dfi_address_p1;
  logic [2:0]  dfi_bank_p0;
  logic [2:0]  dfi_bank_p1;
  logic        dfi_ras_n_p0;
  logic        dfi_ras_n_p1;
  logic        dfi_cas_n_p0;
  logic        dfi_cas_n_p1;
  logic        dfi_we_n_p0;
  logic        dfi_we_n_p1;
  logic        dfi_cs_n_p0;
  logic        dfi_cs_n_p1;
  logic        dfi_cke_p0;
  logic        dfi_cke_p1;
  logic        dfi_odt_p0;
  logic        dfi_odt_p1;
  logic        dfi_reset_n_p0;
  logic        dfi_reset_n_p1;
  logic        dfi_wrdata_en_p0;
  logic        dfi_wrdata_en_p1;
  logic [31:0] dfi_wrdata_p0;
  logic [31:0] dfi_wrdata_p1;
  logic [3:0]  dfi_wrdata_mask_p0;
  logic [3:0]  dfi_wrdata_mask_p1;
  logic        dfi_rddata_en_p0;
  logic        dfi_rddata_en_p1;
  logic [31:0] dfi_rddata_p0;
  logic [31:0] dfi_rddata_p1;
  logic        dfi_rddata_valid_p0;
  logic        dfi_rddata_valid_p1;
  logic        dfi_init_start;
  logic        dfi_init_complete;
  logic [4:0]  dfi_frequency;
  logic        ring_in;
  logic        ring_shift;
  logic        ring_update;
  logic        ring_out;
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
    .dfi_address_p0(dfi_address_p0),
    .dfi_address_p1(dfi_address_p1),
    .dfi_bank_p0(dfi_bank_p0),
    .dfi_bank_p1(dfi_bank_p1),
    .dfi_ras_n_p0(dfi_ras_n_p0),
    .dfi_ras_n_p1(dfi_ras_n_p1),
    .dfi_cas_n_p0(dfi_cas_n_p0),
    .dfi_cas_n_p1(dfi_cas_n_p1),
    .dfi_we_n_p0(dfi_we_n_p0),
    .dfi_we_n_p1(dfi_we_n_p1),
    .dfi_cs_n_p0(dfi_cs_n_p0),
    .dfi_cs_n_p1(dfi_cs_n_p1),
    .dfi_cke_p0(dfi_cke_p0),
    .dfi_cke_p1(dfi_cke_p1),
    .dfi_odt_p0(dfi_odt_p0),
    .dfi_odt_p1(dfi_odt_p1),
    .dfi_reset_n_p0(dfi_reset_n_p0),
    .dfi_reset_n_p1(dfi_reset_n_p1),
    .dfi_wrdata_en_p0(dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1(dfi_wrdata_en_p1),
    .dfi_wrdata_p0(dfi_wrdata_p0),
    .dfi_wrdata_p1(dfi_wrdata_p1),
    .dfi_wrdata_mask_p0(dfi_wrdata_mask_p0),
    .dfi_wrdata_mask_p1(dfi_wrdata_mask_p1),
    .dfi_rddata_en_p0(dfi_rddata_en_p0),
    .dfi_rddata_en_p1(dfi_rddata_en_p1),
    .dfi_rddata_p0(dfi_rddata_p0),
    .dfi_rddata_p1(dfi_rddata_p1),
    .dfi_rddata_valid_p0(dfi_rddata_valid_p0),
    .dfi_rddata_valid_p1(dfi_rddata_valid_p1),
    .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete),
    .dfi_frequency(dfi_frequency),
    .ring_ck(ring_ck),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_ck(scan_ck),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench units
  phb_tb_host u_host (
    .hb_ck(hb_ck),
    .hb_rst_n(hb_rst_n),
    .dfi_rst_n(dfi_rst_n),
    .hb_cs_n(hb_cs_n),
    .hb_dq_in(hb_dq_in),
    .hb_rwds_in(hb_rwds_in),
    .hb_dq_out(hb_dq_out),
    .hb_dq_oe(hb_dq_oe),
    .hb_rwds_out(hb_rwds_out),
    .hb_rwds_oe(hb_rwds_oe)
  );

  phb_tb_phy u_phy (
    .dfi_fast(dfi_fast),
    .dfi_slow(dfi_slow),
    .dfi_rst_n(dfi_rst_n),
    .boot_slow(boot_slow),
    .dfi_address_p0(dfi_address_p0),
    .dfi_address_p1(dfi_address_p1),
    .dfi_bank_p0(dfi_bank_p0),
    .dfi_bank_p1(dfi_bank_p1),
    .dfi_ras_n_p0(dfi_ras_n_p0),
    .dfi_ras_n_p1(dfi_ras_n_p1),
    .dfi_cas_n_p0(dfi_cas_n_p0),
    .dfi_cas_n_p1(dfi_cas_n_p1),
    .dfi_we_n_p0(dfi_we_n_p0),
    .dfi_we_n_p1(dfi_we_n_p1),
    .dfi_cs_n_p0(dfi_cs_n_p0),
    .dfi_cs_n_p1(dfi_cs_n_p1),
    .dfi_cke_p0(dfi_cke_p0),
    .dfi_cke_p1(dfi_cke_p1),
    .dfi_odt_p0(dfi_odt_p0),
    .dfi_odt_p1(dfi_odt_p1),
    .dfi_reset_n_p0(dfi_reset_n_p0),
    .dfi_reset_n_p1(dfi_reset_n_p1),
    .dfi_wrdata_en_p0(dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1(dfi_wrdata_en_p1),
    .dfi_wrdata_p0(dfi_wrdata_p0),
    .dfi_wrdata_p1(dfi_wrdata_p1),
    .dfi_wrdata_mask_p0(dfi_wrdata_mask_p0),
    .dfi_wrdata_mask_p1(dfi_wrdata_mask_p1),
    .dfi_rddata_en_p0(dfi_rddata_en_p0),
    .dfi_rddata_en_p1(dfi_rddata_en_p1),
    .dfi_rddata_p0(dfi_rddata_p0),
    .dfi_rddata_p1(dfi_rddata_p1),
    .dfi_rddata_valid_p0(dfi_rddata_valid_p0),
    .dfi_rddata_valid_p1(dfi_rddata_valid_p1),
    .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete),
    .dfi_frequency(dfi_frequency)
  );

  phb_tb_ring u_ring (
    .ring_ck(ring_ck),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out)
  );

  // scan_out is tied low in the RTL but follows the chains' last flops after scan insertion,
  // so outside scan mode it need only be known
  always @(negedge hb_ck)
    if (u_host.checking && $isunknown(scan_out))
      fail($sformatf("scan_out = %02h outside scan mode", scan_out));

  // configuration bits of the ring: [0] rate slow, [1] clear overflow, [2] power-down enable, [3] prefetch enable
  localparam logic [3:0] CONFIG_DEFAULT = 4'b1100;
  localparam logic [3:0] CONFIG_SLOW = 4'b1101;

  // A refresh in idle may wait for power-down exit and the precharge, a few core cycles
  localparam realtime REFRESH_SLACK_NS = 120.0;

  // run settings
  string test_name = "workload";
  int seed = 1;
  int transactions = 600;
  int read_timeout = 3000;
  int high_edges = 1;
  bit random_gaps = 0;
  int hits_checked = 0;
  int hit_latency_worst = 0;
  int burst_worst = 0;

  // Lines the host has read since they were last written. Lines are replaced in allocation order and the
  // prefetch buffer holds at least 48, so a line counts as resident for 24 fills after its own.
  bit resident [int];

  function automatic logic [25:0] line_address(int line, int word);
    return {20'(line), 6'(word)};
  endfunction

  // line number from row, bank and line within the row
  function automatic int line_at(int row, int bank, int index);
    return (row << 7) | (bank << 4) | index;
  endfunction

  function automatic bit hit_expected(int line);
    if (!resident.exists(line) || !u_phy.fill_number.exists(line) || u_phy.fills_started - u_phy.fill_number[line] > 24)
      return 0;
    if (!u_phy.fill_end_ns.exists(line) || u_phy.fill_start_ns[line] > u_phy.fill_end_ns[line])
      return 0;
    return $realtime - u_phy.fill_end_ns[line] > 300.0;
  endfunction

  function automatic bit near_rate_change();
    return u_phy.changing || $realtime - u_phy.change_end < 400.0;
  endfunction

  function automatic int gap_edges();
    return random_gaps ? $urandom_range(3, 1) : high_edges;
  endfunction

  // host access helpers
  task automatic read_memory(logic [25:0] ha, int count, bit linear = 0, bit must_hit = 0, int timeout = 0);
    int seen;
    int first;
    bit gapped;
    bit interrupted;
    bit hit;
    int changes;
    bit changing;
    hit = hit_expected(int'(ha[25:6]));
    changes = u_phy.changes_done;
    changing = near_rate_change();
    if (must_hit && !hit)
      fail($sformatf("bench: line %05h should be resident before this read", ha[25:6]));
    u_host.read(1'b0, linear, {6'd0, ha}, count, timeout > 0 ? timeout : read_timeout, gap_edges(), seen, first,
                gapped, interrupted);
    if (interrupted)
      return;
    if (seen < count)
      fail($sformatf("read of %0d words at HA %07h got %0d before the time-out", count, ha, seen));
    if (hit && !changing && !near_rate_change() && changes == u_phy.changes_done && seen > 0) begin
      hits_checked++;
      if (first != 14)
        fail($sformatf("read hit at HA %07h: first word in cycle %0d, expected 14", ha, first));
      if (gapped)
        fail($sformatf("read hit at HA %07h: strobe held between words", ha));
      if (first > hit_latency_worst)
        hit_latency_worst = first;
      if (count == 64 && !linear && u_host.last_cycle - first + 1 > burst_worst)
        burst_worst = u_host.last_cycle - first + 1;
    end
    if (seen > 0)
      resident[int'(ha[25:6])] = 1;
  endtask

  task automatic write_memory(logic [25:0] ha, int count, bit linear = 0, bit random_masks = 0,
                              int edges = -1);
    logic [15:0] data [$];
    logic [1:0] mask [$];
    for (int i = 0; i < count; i++) begin
      data.push_back(16'($urandom));
      mask.push_back(random_masks && $urandom_range(3) == 0 ? 2'($urandom) : 2'b00);
      resident.delete(int'(burst_address(ha, i, linear, burst_code) >> 6));
    end
    u_host.write(linear, ha, data, mask, edges >= 0 ? edges : gap_edges());
  endtask

  task automatic write_line(int line);
    write_memory(line_address(line, 0), 64, 1'b1);
  endtask

  // A read whose first sector is known to be in the buffer while the rest of its line may still be filling
  task automatic read_on_time(logic [25:0] ha, int count, bit linear = 0);
    int seen;
    int first;
    bit gapped;
    bit interrupted;
    u_host.read(1'b0, linear, {6'd0, ha}, count, read_timeout, gap_edges(), seen, first, gapped, interrupted);
    if (interrupted)
      return;
    if (seen < count)
      fail($sformatf("read of %0d words at HA %07h got %0d before the time-out", count, ha, seen));
    else if (first != 14)
      fail($sformatf("read at HA %07h with its sector in the buffer: first word in cycle %0d, expected 14", ha,
                     first));
    hits_checked++;
  endtask

  // A read that must stream from cycle 14 without a gap, across a line boundary too
  task automatic read_unbroken(logic [25:0] ha, int count, bit linear, string what);
    int seen;
    int first;
    bit gapped;
    bit interrupted;
    u_host.read(1'b0, linear, {6'd0, ha}, count, read_timeout, gap_edges(), seen, first, gapped, interrupted);
    if (interrupted)
      return;
    if (seen < count)
      fail($sformatf("%s: read at HA %07h got %0d of %0d words", what, ha, seen, count));
    else if (first != 14)
      fail($sformatf("%s: read at HA %07h gave its first word in cycle %0d, expected 14", what, ha, first));
    else if (u_host.gap_any)
      fail($sformatf("%s: read at HA %07h held the strobe between words", what, ha));
    hits_checked++;
  endtask

  // A read that must miss, which shows that its line was not prefetched
  task automatic read_missing(logic [25:0] ha, int count, string what);
    int seen;
    int first;
    bit gapped;
    bit interrupted;
    u_host.read(1'b0, 1'b0, {6'd0, ha}, count, read_timeout, gap_edges(), seen, first, gapped, interrupted);
    if (interrupted)
      return;
    if (seen < count)
      fail($sformatf("%s: read at HA %07h got %0d of %0d words", what, ha, seen, count));
    else if (first == 14)
      fail($sformatf("%s: read at HA %07h hit, so its line was fetched ahead", what, ha));
  endtask

  // DRAM fills of one line logged since a given fill
  function automatic int fills_of(int line, int from);
    int count;
    count = 0;
    for (int i = from; i < u_phy.fill_log_line.size(); i++)
      if (u_phy.fill_log_line[i] == line)
        count++;
    return count;
  endfunction

  function automatic bit refresh_between(realtime from, realtime to);
    foreach (u_phy.refresh_times[i])
      if (u_phy.refresh_times[i] >= from && u_phy.refresh_times[i] <= to)
        return 1;
    return 0;
  endfunction

  // wait until lead ns before a refresh falls due
  task automatic wait_refresh_lead(realtime lead);
    int refreshes;
    realtime next_refresh;
    refreshes = u_phy.refreshes;
    while (u_phy.refreshes == refreshes)
      u_host.cycles(1);
    next_refresh = u_phy.refresh_times[$] + 7800.0;
    while ($realtime < next_refresh - lead)
      u_host.cycles(1);
  endtask

  // wait until no refresh falls due within the window
  task automatic wait_clear_of_refresh(realtime window);
    int refreshes;
    refreshes = u_phy.refreshes;
    if (u_phy.refresh_times.size() > 0 && $realtime > u_phy.refresh_times[$] + 7800.0 - window)
      while (u_phy.refreshes == refreshes)
        u_host.cycles(1);
  endtask

  // Wait for the hb_ck cycle at the given phase of dfi_fast. At 10 ns and 12 ns the two clocks line up
  // every 60 ns, so a transaction started there meets the core clock the same way each time.
  task automatic align_to_core(int phase);
    if (hb_half != 5.0 || u_phy.slow)
      return;
    while ($realtime - 60.0 * $floor($realtime / 60.0) != 5.5 + 10.0 * phase)
      u_host.cycles(1);
  endtask

  task automatic read_register(logic [31:0] ra, int count, output logic [15:0] data);
    int seen;
    int first;
    bit gapped;
    bit interrupted;
    u_host.read(1'b1, 1'b0, ra, count, 100, gap_edges(), seen, first, gapped, interrupted);
    data = u_host.last_data;
    if (interrupted)
      return;
    if (seen < count || first != 14 || gapped)
      fail($sformatf("register %08h read: %0d of %0d words, first in cycle %0d, gap %0d", ra, seen, count, first,
                     gapped));
  endtask

  task automatic check_register(logic [31:0] ra, int count = 2);
    logic [15:0] data;
    read_register(ra, count, data);
  endtask

  task automatic set_burst(logic [1:0] code);
    u_host.write_register(RA_CR0, {14'($urandom), code}, gap_edges());
  endtask

  task automatic set_hb_period(real period);
    u_host.cycles(2);
    hb_half = period / 2.0;
    u_host.cycles(2);
  endtask

  task automatic idle(real ns);
    #(ns);
    u_host.cycles(1);
  endtask

  // status as CR1 shows it, once the synchronisers have settled
  task automatic settle_status(bit slow, bit overflow);
    idle(800.0);
    expect_status({1'b1, overflow, 1'b0, slow}, 4'b1111);
    check_register(RA_CR1, 2);
    u_ring.check_status({1'b1, overflow, 1'b0, slow}, 4'b1111);
  endtask

  // power-up, with the ring's rate as the clock mux's boot rate
  task automatic boot(bit slow = 0, logic [3:0] config_bits = CONFIG_DEFAULT, bit ring_last = 0);
    #1;
    hb_rst_n = 1'b0;
    dfi_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    boot_slow = slow;
    hb_half = (slow ? 20.0 : fast_period) / 2.0;
    #200;
    if (!ring_last) begin
      release_ring_reset();
      u_ring.checking = 1;
      if (config_bits != CONFIG_DEFAULT)
        u_ring.write_config(config_bits);
    end
    @(posedge hb_ck);
    #1;
    hb_rst_n = 1'b1;
    dfi_rst_n = 1'b1;
    u_host.cycles(3);
    u_host.checking = 1;

    // The core comes out of reset while the ring is still in reset, so its first configuration
    // fetch must wait for the ring and take the ring's reset values.
    if (ring_last) begin
      idle(600.0);
      release_ring_reset();
      u_ring.checking = 1;
    end
    wait_ready();
  endtask

  task automatic wait_ready();
    realtime deadline;
    deadline = $realtime + 20000.0;
    while (!u_phy.ready && $realtime < deadline)
      u_host.cycles(1);
    if (!u_phy.ready)
      fail("DRAM not initialized 20 us after reset");
    u_host.cycles(1);
  endtask

  // Resets are released just after a rising edge, so that the third rising edge after release is
  // the first one at which the host may start a transaction (or the ring may shift).
  task automatic release_hb_reset();
    @(posedge hb_ck);
    #1;
    hb_rst_n = 1'b1;
    u_host.cycles(3);
  endtask

  task automatic release_dfi_reset();
    @(posedge hb_ck);
    #1;
    dfi_rst_n = 1'b1;
    u_host.cycles(3);
  endtask

  // dfi_rst_n rises late in the low phase of dfi_slow, so that a mux still passing dfi_slow
  // would take the core out of reset on dfi_slow edges before it switches to dfi_fast
  task automatic release_dfi_reset_low_slow();
    @(negedge dfi_slow);
    #9.5;
    dfi_rst_n = 1'b1;
  endtask

  task automatic release_ring_reset();
    @(posedge ring_ck);
    #1;
    ring_rst_n = 1'b1;
    u_ring.cycles(3);
  endtask

  task automatic dram_reset_begin();
    dfi_rst_n = 1'b0;
    resident.delete();
  endtask

  // mixed traffic over a pool of lines
  int pool [$];

  task automatic make_pool();
    pool.delete();
    for (int n = 0; n < 96; n++)
      pool.push_back(line_at(n < 32 ? 1 : n < 64 ? 2 : 9, n % 32 < 16 ? 0 : 5, n % 16));
  endtask

  task automatic random_transaction(bit register_writes = 1);
    int pick;
    int line;
    logic [25:0] ha;
    logic [15:0] data;
    pick = $urandom_range(99);
    line = pool[$urandom_range(pool.size() - 1)];
    ha = line_address(line, $urandom_range(63));
    if (pick < 45)
      read_memory(ha, pick < 10 ? 64 : $urandom_range(70, 1), $urandom_range(1));
    else if (pick < 85)
      write_memory(ha, pick < 50 ? 64 : $urandom_range(40, 1), $urandom_range(1), 1'b1);
    else if (pick < 87)
      u_host.abandon(1'($urandom), $urandom_range(3, 1), gap_edges());
    else if (pick < 95)
      case ($urandom_range(5))
        0: check_register(RA_ID0, $urandom_range(4, 1));
        1: check_register(RA_ID1, $urandom_range(4, 1));
        2: check_register(RA_CR0, $urandom_range(4, 1));
        3: check_register(RA_CR1, $urandom_range(4, 1));
        4: check_register(32'h0000_0802, 1);
        default: check_register(32'h1000_0800, 1);
      endcase
    else if (register_writes)
      set_burst(2'($urandom));
    else
      read_register(RA_ID0, 1, data);
  endtask

  // workload: sustained 128-byte read hits, the activity for power
  task automatic test_workload();
    int lines [$];
    boot();
    for (int i = 0; i < 16; i++)
      lines.push_back(line_at(3, i % 4, i / 4));
    foreach (lines[i])
      read_memory(line_address(lines[i], 0), 64);
    idle(500.0);
    for (int n = 0; n < 40; n++)
      read_memory(line_address(lines[n % 16], (n * 13) % 64), 64, 1'b0, 1'b1);
    $display("FIGURE hit_latency_hb_clocks %0d", hit_latency_worst);
    $display("FIGURE burst_hb_clocks %0d", burst_worst);
    $display("FIGURE fill_core_cycles %0d", u_phy.fill_span_max);
    if (hit_latency_worst != 14 || burst_worst != 64 || u_phy.fill_span_max != 16)
      fail("workload figures differ from 14, 64 and 16");
  endtask

  // R1: a read hit and a write as the first transactions after a long idle, with refresh and power-down
  task automatic test_idle();
    int line_a;
    int line_b;
    int refreshes;
    int power_downs;
    realtime read_end;
    line_a = line_at(5, 2, 3);
    line_b = line_at(5, 6, 9);
    boot();
    write_line(line_a);
    read_memory(line_address(line_a, 0), 64);
    idle(400.0);
    read_memory(line_address(line_a, 7), 16, 1'b0, 1'b1);

    refreshes = u_phy.refreshes;
    power_downs = u_phy.power_downs;
    idle(20000.0);
    if (u_phy.refreshes - refreshes < 2)
      fail($sformatf("%0d refreshes in 20 us of idle", u_phy.refreshes - refreshes));
    if (u_phy.power_downs == power_downs || !u_phy.in_power_down)
      fail("DRAM not in power-down after a long idle");
    read_memory(line_address(line_a, 40), 24, 1'b0, 1'b1);

    idle(5000.0);
    if (!u_phy.in_power_down)
      fail("DRAM not in power-down before the write");
    write_memory(line_address(line_b, 12), 5, 1'b0);
    idle(5000.0);
    read_memory(line_address(line_b, 0), 64);
    idle(5000.0);
    write_memory(line_address(line_a, 62), 4, 1'b1);
    read_memory(line_address(line_a, 60), 8, 1'b1);

    // A wrapped burst stopped after two words would stream for ever if the host going idle did not stop it.
    // Power-down then shows that every busy flag has fallen, and refresh must keep its interval without host work.
    idle(400.0);
    read_memory(line_address(line_a, 21), 2, 1'b0, 1'b1);
    read_end = $realtime;
    power_downs = u_phy.power_downs;
    while (u_phy.power_downs == power_downs && $realtime - read_end < 2000.0)
      u_host.cycles(1);
    if (u_phy.power_downs == power_downs)
      fail("DRAM not in power-down 2 us after a stopped read burst");
    else
      note($sformatf("idle: power-down %0.0f ns after the stopped read", u_phy.power_down_ns - read_end));
    refreshes = u_phy.refreshes;
    idle(4 * 7800.0);
    if (u_phy.refreshes - refreshes < 3)
      fail($sformatf("%0d refreshes in four intervals of idle", u_phy.refreshes - refreshes));
    for (int i = u_phy.refresh_times.size() - (u_phy.refreshes - refreshes) + 1; i < u_phy.refresh_times.size(); i++)
      if (u_phy.refresh_times[i] - u_phy.refresh_times[i - 1] > 7800.0 + REFRESH_SLACK_NS)
        fail($sformatf("idle refresh interval %0.1f ns, tREFI is 7800 ns",
                       u_phy.refresh_times[i] - u_phy.refresh_times[i - 1]));
    if (!u_phy.in_power_down)
      fail("DRAM not back in power-down after the idle refreshes");
    settle_status(0, 0);
  endtask

  // R6, R7: short reads back to back with one clock of chip select high, then reads and writes mixed
  task automatic test_short_reads();
    int lines [$];
    int counts [$];
    logic [15:0] data;
    counts = {1, 1, 2, 3, 5, 1, 4};
    lines.push_back(line_at(7, 1, 2));
    lines.push_back(line_at(7, 1, 3));
    lines.push_back(line_at(8, 4, 0));
    boot();
    foreach (lines[i]) begin
      write_line(lines[i]);
      read_memory(line_address(lines[i], 0), 64);
    end
    idle(600.0);

    for (int i = 0; i < 28; i++)
      read_memory(line_address(lines[i % 3], $urandom_range(63)), counts[i % 7], i[1], 1'b1);

    read_memory(line_address(lines[0], 5), 3);
    write_memory(line_address(lines[1], 9), 1);
    read_memory(line_address(lines[1], 8), 4);
    write_memory(line_address(lines[2], 30), 2);
    write_memory(line_address(lines[2], 31), 1);
    read_memory(line_address(lines[2], 28), 6);
    read_memory(line_address(lines[0], 63), 1);
    write_memory(line_address(lines[0], 0), 1);
    write_memory(line_address(lines[0], 1), 0);
    read_memory(line_address(lines[0], 0), 3);

    u_host.abandon(1'b1, 2, 1);
    read_memory(line_address(lines[2], 2), 3);
    u_host.abandon(1'b0, 3, 1);
    read_memory(line_address(lines[1], 62), 3, 1'b1);
    u_host.write_register(RA_ID0, 16'h5A5A, 1);
    u_host.write_register(32'h0000_0803, 16'hFFFF, 1);
    read_register(RA_ID0, 1, data);
    read_register(RA_CR0, 2, data);
    read_memory(line_address(lines[1], 20), 2);
    check_register(RA_ID1, 1);
    check_register(32'h0000_0002, 1);
    check_register(32'h0000_0802, 1);

    for (int code = 1; code < 4; code++) begin
      set_burst(2'(code));
      read_memory(line_address(lines[1], 27), 40);
      write_memory(line_address(lines[2], 45), 20);
      read_memory(line_address(lines[2], 40), 37);
      check_register(RA_CR0, 1);
    end
    set_burst(2'b00);
    read_memory(line_address(lines[2], 33), 70);

    // One-word reads leave the read-return FIFO full of words with the old tag, and the next hit still
    // takes its first word in cycle 14
    idle(600.0);
    for (int i = 0; i < 8; i++) begin
      read_memory(line_address(lines[i % 3], 8 * i + 3), 1, 1'b0, 1'b1);
      read_memory(line_address(lines[(i + 1) % 3], 61 - 4 * i), 16, i[0], 1'b1);
    end

    // A miss on word 0 stopped once the critical sector is in, then a re-read of word 0 while the other
    // sectors still arrive. The re-read meets fill words in both banks.
    for (int i = 0; i < 4; i++) begin
      int line;
      line = line_at(12, 2, i);
      read_memory(line_address(line, 0), 1 + 2 * i);
      read_on_time(line_address(line, 0), 8);
      read_memory(line_address(line, 0), 64);
    end

    // A miss abandoned at once, then a linear read of the same line that follows its fill through the skid
    // registers and crosses into the next line, a new miss, as the last fill words arrive
    for (int i = 0; i < 12; i++) begin
      int line;
      line = line_at(16 + i, 5, 4);
      read_memory(line_address(line, 8), 0);
      read_memory(line_address(line, 8 + 4 * i), 64 - 4 * i, 1'b1);
      read_memory(line_address(line, 0), 64);
      read_memory(line_address(line + 1, 0), 64);
    end

    // Two misses abandoned behind a running fill. The second replaces the first before it starts, so the
    // first line must be released and miss again.
    for (int i = 0; i < 4; i++) begin
      int line;
      line = line_at(30 + i, 1, 4);
      read_memory(line_address(line, 0), 0);
      read_memory(line_address(line + 1, 8 * i), 0);
      read_memory(line_address(line + 2, 5 + i), 0);
      read_memory(line_address(line + 1, 0), 64);
      read_memory(line_address(line + 2, 0), 64);
    end

    // A linear miss of X abandoned at once, then a linear read of a resident line L that waits at its last
    // word with the read-return FIFO full as the prefetch of X+1 falls due. The crossing into L+1 owns the
    // lookup, so the prefetch must wait.
    for (int i = 0; i < 16; i++) begin
      int line;
      int other;
      line = line_at(34 + i, 2, 8);
      other = line_at(50 + i, 3, 8);
      read_memory(line_address(other, 0), 64);
      idle(400.0);
      read_memory(line_address(line, 0), 0, 1'b1);
      u_host.cycles(6 + i);
      read_memory(line_address(other, 28), 64, 1'b1);
      read_memory(line_address(line + 1, 0), 64);
      read_memory(line_address(other + 1, 0), 64);
    end

    // Next-line prefetch. A linear read that misses L fetches L+1 behind it, so a later linear read
    // of L runs into L+1 without a gap. The first read stops early in L, so that its own stream
    // never reaches L+1.
    for (int i = 0; i < 4; i++) begin
      int line;
      line = line_at(66 + i, 6, 2 * i);
      read_memory(line_address(line, i), 4, 1'b1);
      idle(1500.0);
      read_unbroken(line_address(line, 48), 32, 1'b1, "prefetch");
    end

    // The same while a linear read of a resident line L waits at its last word as the prefetch of X+1
    // falls due. L+1 is resident, so the crossing hits and the prefetch of X+1 must still follow it.
    // hb_ck runs at 50 MHz here, so that the stream waits at word 15 for most of the latency.
    set_hb_period(20.0);
    for (int i = 0; i < 12; i++) begin
      int line;
      int other;
      line = line_at(70 + i, 2, 8);
      other = line_at(70 + i, 3, 8);
      read_memory(line_address(other, 0), 64);
      read_memory(line_address(other + 1, 0), 64);
      idle(400.0);
      read_memory(line_address(line, 0), 0, 1'b1);
      u_host.cycles(i);
      read_memory(line_address(other, 28), 40, 1'b1);
      idle(1500.0);
      read_unbroken(line_address(line + 1, 8 * (i % 8)), 8, 1'b0, "prefetch behind a crossing");
    end
    set_hb_period(fast_period);

    // L6: a one-word read of a new line streams behind its own fill, and a hit replaces it in a cycle
    // in which the stream's last macro read holds a bank that the next fill word needs. The hit starts
    // at each of the six phases of hb_ck against the core clock, with its first word in an even and in
    // an odd core word, and must still give that word in cycle 14.
    begin
      int hit_line;
      for (int i = 0; i < 24; i++) begin
        if (i % 8 == 0) begin
          hit_line = line_at(102, 6, i / 8);
          read_memory(line_address(hit_line, 0), 64);
          idle(400.0);
        end
        idle(300.0);
        align_to_core(i % 6);
        read_memory(line_address(line_at(100 + i / 16, 6, i % 16), 0), 1);
        read_memory(line_address(hit_line, 32 + 4 * ((i / 6) % 2)), 4, 1'b0, 1'b1);
      end
    end

    // A linear read across two line boundaries, into a line with address bit 4 set
    read_memory(line_address(line_at(104, 5, 3), 56), 80, 1'b1);

    // With prefetch_enable at 0 the next line is not fetched
    u_ring.write_config(4'b0100);
    idle(1000.0);
    for (int i = 0; i < 2; i++) begin
      int line;
      line = line_at(96 + i, 4, 5);
      read_memory(line_address(line, 2), 4, 1'b1);
      idle(1500.0);
      read_missing(line_address(line + 1, 0), 8, "prefetch disabled");
    end
    u_ring.write_config(CONFIG_DEFAULT);
  endtask

  // R2: one-word writes with a stride of one line at the full host rate, read back, no overflow
  task automatic test_stride_writes();
    int first_line;
    int offsets [$];
    first_line = line_at(11, 0, 0);
    boot();
    for (int i = 0; i < 128; i++) begin
      offsets.push_back($urandom_range(63));
      write_memory(line_address(first_line + i, offsets[i]), 1, 1'b0, i % 5 == 4);
    end
    for (int i = 0; i < 128; i += 4)
      read_memory(line_address(first_line + i, offsets[i]), 1);
    for (int i = 2; i < 128; i += 16)
      read_memory(line_address(first_line + i, 0), 64);
    settle_status(0, 0);
  endtask

  // R5: hb_rst_n alone in mid-read and mid-write, then an access at the first edge allowed
  task automatic test_reset_hb();
    int lines [$];
    bit done;
    lines.push_back(line_at(20, 0, 1));
    lines.push_back(line_at(20, 0, 2));
    lines.push_back(line_at(21, 3, 5));
    lines.push_back(line_at(22, 7, 15));
    boot();
    write_line(lines[0]);
    write_line(lines[1]);
    read_memory(line_address(lines[0], 0), 64);
    read_memory(line_address(lines[1], 0), 64);
    set_burst(2'b11);
    idle(500.0);

    done = 0;
    fork
      begin
        read_memory(line_address(lines[0], 3), 64, 1'b1);
        done = 1;
      end
    join_none
    repeat (30) @(posedge hb_ck);
    #2.3;
    hb_rst_n = 1'b0;
    wait (done);
    #57;
    release_hb_reset();
    read_memory(line_address(lines[1], 10), 32, 1'b0, 1'b1);
    check_register(RA_CR0, 2);

    set_burst(2'b01);
    done = 0;
    fork
      begin
        write_memory(line_address(lines[2], 0), 64, 1'b1);
        done = 1;
      end
    join_none
    repeat (36) @(posedge hb_ck);
    #7.1;
    hb_rst_n = 1'b0;
    wait (done);
    #33;
    release_hb_reset();
    write_memory(line_address(lines[3], 4), 8);
    read_memory(line_address(lines[3], 0), 16);
    read_memory(line_address(lines[2], 0), 64);
    check_register(RA_CR0, 1);

    done = 0;
    fork
      begin
        read_memory(line_address(lines[3] + 1, 0), 8, 1'b1);
        done = 1;
      end
    join_none
    repeat (22) @(posedge hb_ck);
    #4.4;
    hb_rst_n = 1'b0;
    wait (done);
    #120;
    release_hb_reset();
    read_memory(line_address(lines[3] + 1, 0), 8, 1'b1);
    read_memory(line_address(lines[0], 0), 64, 1'b0, 1'b1);

    // hb_rst_n while idle: the core branches are gated and the DRAM is in power-down, so
    // the core side of each FIFO must be cleared with no clock. The next transactions are
    // one new write and one read, and nothing of the old pointers may come back.
    idle(3000.0);
    if (!u_phy.in_power_down) begin
      fail("reset_hb: DRAM not in power-down before the idle reset");
    end
    #3.1;
    hb_rst_n = 1'b0;
    #41;
    release_hb_reset();
    write_memory(line_address(lines[2], 6), 2);
    read_memory(line_address(lines[2], 0), 16);
    read_memory(line_address(lines[1], 0), 64, 1'b0, 1'b1);
    settle_status(0, 0);
  endtask

  // R5: dfi_rst_n alone in mid-read and mid-write; the host ends its transaction while the link is in reset
  task automatic test_reset_dfi();
    int lines [$];
    bit done;
    logic [15:0] data;
    lines.push_back(line_at(30, 1, 0));
    lines.push_back(line_at(30, 1, 1));
    lines.push_back(line_at(31, 2, 7));
    lines.push_back(line_at(32, 5, 3));
    lines.push_back(line_at(33, 0, 12));
    boot();
    write_line(lines[0]);
    read_memory(line_address(lines[0], 0), 64);
    set_burst(2'b01);

    done = 0;
    fork
      begin
        read_memory(line_address(lines[2], 9), 64, 1'b0, 1'b0, 60);
        done = 1;
      end
    join_none
    repeat (20) @(posedge hb_ck);
    #3.7;
    dram_reset_begin();
    wait (done);
    expect_status(4'b0000, 4'b1100);
    check_register(RA_CR1, 2);
    check_register(RA_CR0, 2);
    release_dfi_reset();
    read_memory(line_address(lines[0], 5), 8, 1'b0, 1'b0, 5000);
    read_memory(line_address(lines[2], 9), 64);

    write_memory(line_address(lines[3], 0), 64, 1'b1);
    write_memory(line_address(lines[4], 17), 9);
    done = 0;
    fork
      begin
        write_memory(line_address(lines[1], 0), 64, 1'b1);
        done = 1;
      end
    join_none
    repeat (40) @(posedge hb_ck);
    #1.9;
    dram_reset_begin();
    wait (done);
    #150;
    release_dfi_reset();
    write_memory(line_address(lines[4], 3), 4);
    read_memory(line_address(lines[4], 0), 32, 1'b0, 1'b0, 5000);
    read_memory(line_address(lines[1], 0), 64);
    read_memory(line_address(lines[3], 0), 64);
    read_register(RA_CR0, 1, data);
    settle_status(0, 0);
  endtask

  // R5: ring_rst_n alone under host traffic and in mid-shift, then a ring access at the first edge allowed
  task automatic test_reset_ring();
    int lines [$];
    bit done;
    lines.push_back(line_at(40, 4, 4));
    lines.push_back(line_at(40, 4, 5));
    lines.push_back(line_at(41, 6, 0));
    boot(0, CONFIG_DEFAULT, 1);
    write_line(lines[0]);
    read_memory(line_address(lines[0], 0), 64);
    read_memory(line_address(lines[1], 0), 64);
    idle(500.0);

    done = 0;
    fork
      begin
        read_memory(line_address(lines[0], 0), 64, 1'b0, 1'b1);
        read_memory(line_address(lines[1], 5), 64, 1'b0, 1'b1);
        done = 1;
      end
    join_none
    #300.7;
    ring_rst_n = 1'b0;
    #170;
    release_ring_reset();
    u_ring.write_config(CONFIG_DEFAULT);
    wait (done);
    settle_status(0, 0);

    done = 0;
    fork
      begin
        write_memory(line_address(lines[2], 0), 64, 1'b1);
        read_memory(line_address(lines[2], 0), 64);
        done = 1;
      end
    join_none
    #211.3;
    ring_rst_n = 1'b0;
    #120;
    release_ring_reset();
    u_ring.check_status(4'b1000, 4'b1111);
    wait (done);

    done = 0;
    fork
      begin
        u_ring.write_config(CONFIG_DEFAULT);
        done = 1;
      end
    join_none
    #230.1;
    ring_rst_n = 1'b0;
    wait (done);
    release_ring_reset();
    u_ring.check_status(4'b1000, 4'b1111);
    read_memory(line_address(lines[1], 0), 64, 1'b0, 1'b1);
    if (u_phy.changes_done != 0 || u_phy.slow)
      fail("rate changed although the ring asked for fast throughout");

    // A ring reset during the handover of an update that disables power-down, two and three ring clocks
    // after the update edge. The core's request and the ring's answer each pass a two-flop synchronizer,
    // so the core cannot have seen the answer 0.25 ns after the third edge. It must take the ring's
    // reset values, so the DRAM enters power-down again once the host is idle.
    for (int edges = 2; edges <= 3; edges++) begin
      int power_downs;
      fork
        u_ring.write_config(4'b1000);
        begin
          @(posedge ring_ck iff ring_update && !ring_shift);
          repeat (edges)
            @(posedge ring_ck);
          #0.25;
          ring_rst_n = 1'b0;
        end
      join
      #100;
      release_ring_reset();
      idle(1000.0);
      read_memory(line_address(lines[1], 8), 8);
      power_downs = u_phy.power_downs;
      idle(2000.0);
      if (u_phy.power_downs == power_downs)
        fail($sformatf("reset_ring: no power-down after a ring reset %0d ring clocks into a handover", edges));
      u_ring.check_status(4'b1000, 4'b1111);
    end
  endtask

  // traffic during a rate change: resident reads, writes to a few lines, reads that miss
  int rate_lines [$];

  task automatic rate_traffic();
    int pick;
    pick = $urandom_range(9);
    if (pick < 5)
      read_memory(line_address(rate_lines[$urandom_range(3)], $urandom_range(63)), $urandom_range(40, 1));
    else if (pick < 8)
      write_memory(line_address(rate_lines[4 + $urandom_range(3)], $urandom_range(63)), $urandom_range(8, 1));
    else
      read_memory(line_address(rate_lines[8 + $urandom_range(7)], $urandom_range(63)), $urandom_range(8, 1));
  endtask

  task automatic wait_rate(bit slow, bit traffic, realtime limit);
    logic [15:0] cr1;
    realtime deadline;
    deadline = $realtime + limit;
    cr1 = {15'd0, !slow};
    while ((cr1[0] != slow || cr1[1] || !cr1[3]) && $realtime < deadline) begin
      if (traffic)
        rate_traffic();
      else
        idle(200.0);
      read_register(RA_CR1, 1, cr1);
    end
    if (cr1[0] != slow || cr1[1])
      fail($sformatf("rate change to %s not reported within %0.0f ns", slow ? "slow" : "fast", limit));
  endtask

  task automatic wait_parked(int changes);
    realtime deadline;
    deadline = $realtime + 20000.0;
    while (!u_phy.in_self_refresh && u_phy.changes_done == changes && $realtime < deadline)
      u_host.cycles(1);
    if (!u_phy.in_self_refresh)
      fail("DRAM not parked in self-refresh for the rate change");
  endtask

  // R3: rate changes both ways under traffic, then one that exceeds the write allowance
  task automatic test_rate();
    int changes;
    int clean_line;
    realtime access_ns;
    realtime deadline;
    realtime clean_read_ns;
    realtime request_ns;
    realtime park_ns;
    int self_refreshes;
    clean_line = line_at(62, 1, 0);
    for (int i = 0; i < 18; i++)
      rate_lines.push_back(line_at(50 + i / 8, i % 8, i % 16));
    boot();
    for (int i = 0; i < 4; i++)
      read_memory(line_address(rate_lines[i], 0), 64);
    idle(500.0);

    // The change is requested while whole lines are still being written, so the drain before self-refresh
    // has dirty lines to cover. While the DRAM is parked, sectors stay dirty and later writes merge masks.
    set_hb_period(20.0);
    expect_status(4'b0000, 4'b0100);
    changes = u_phy.changes_done;
    u_phy.relock_cycles = 1000;
    fork
      u_ring.write_config(CONFIG_SLOW);
      for (int i = 4; i < 6; i++)
        write_line(rate_lines[i]);
    join
    wait_parked(changes);

    // More than half of the write-combining lines hold the same dirty sector at once, each with other
    // bytes, so that a mask word kept for one line cannot stand in for another
    for (int i = 0; i < 22; i++)
      write_memory(line_address(line_at(56 + i / 8, i % 8, 3), (5 * i) % 8), 1, 1'b0, 1'b1);
    write_memory(line_address(rate_lines[4], 1), 1);
    write_memory(line_address(rate_lines[5], 2), 1);
    write_memory(line_address(rate_lines[4], 3), 1, 1'b0, 1'b1);
    write_memory(line_address(rate_lines[5], 0), 2, 1'b0, 1'b1);
    write_memory(line_address(rate_lines[4], 2), 1);

    // While the DRAM is parked a miss of a dirty line waits for its flush, and a miss of a clean line waits
    // with its fill request raised. A write to each line then invalidates the waiting fill.
    write_memory(line_address(rate_lines[17], 20), 1);
    read_memory(line_address(rate_lines[17], 16), 0);
    write_memory(line_address(rate_lines[17], 21), 1);
    read_memory(line_address(rate_lines[16], 9), 0);
    write_memory(line_address(rate_lines[16], 9), 2);
    u_phy.relock_cycles = 40;

    // Once the DRAM is back the backlog drains one sector every 6 cycles. Writes into the same sector
    // of those lines, in the reverse of their order, then meet drains in progress while the mask
    // register holds that sector of another line.
    access_ns = u_phy.last_access_ns;
    deadline = $realtime + 60000.0;
    while ((u_phy.in_self_refresh || u_phy.last_access_ns == access_ns) && $realtime < deadline)
      u_host.cycles(1);
    for (int i = 21; i >= 10; i--)
      write_memory(line_address(line_at(56 + i / 8, i % 8, 3), (5 * i + 1) % 8), 1, 1'b0, 1'b0, 1 + i % 4);
    wait_rate(1, 1, 60000.0);
    read_memory(line_address(rate_lines[16], 0), 64);
    read_memory(line_address(rate_lines[17], 0), 64);
    if (u_phy.changes_done != changes + 1 || !u_phy.slow)
      fail("PHY did not see one change to the slow rate");
    settle_status(1, 0);
    repeat (12)
      rate_traffic();

    // The change back to fast is asked for in the middle of long linear writes. The drain before
    // self-refresh covers the lines that are dirty at the request, and must not wait for the lines
    // written after it.
    expect_status(4'b0000, 4'b0100);
    self_refreshes = u_phy.self_refreshes;
    park_ns = -1.0;
    fork
      begin
        u_host.cycles(100);
        u_ring.write_config(CONFIG_DEFAULT);
        request_ns = $realtime;
      end
      for (int i = 0; i < 3; i++)
        write_memory(line_address(line_at(63, 2 * i, 0), 0), 256, 1'b1);
      begin
        wait (u_phy.self_refreshes != self_refreshes);
        park_ns = $realtime;
      end
    join
    if (park_ns < 0.0 || park_ns - request_ns > 5000.0)
      fail($sformatf("rate: self-refresh %0.0f ns after the request to fast, while the host kept writing",
                     park_ns - request_ns));
    wait_rate(0, 1, 60000.0);
    if (u_phy.changes_done != changes + 2 || u_phy.slow)
      fail("PHY did not see one change back to the fast rate");
    set_hb_period(fast_period);
    settle_status(0, 0);
    repeat (12)
      rate_traffic();

    // The rate is set to slow and straight back to fast while dirty lines still drain. The block may make
    // both changes or none, but it never asks the PHY for the rate it already runs at.
    set_hb_period(20.0);
    expect_status(4'b0000, 4'b0000);
    changes = u_phy.changes_done;
    fork
      begin
        u_ring.write_config(CONFIG_SLOW);
        u_ring.write_config(CONFIG_DEFAULT);
      end
      for (int i = 6; i < 8; i++)
        write_line(rate_lines[i]);
    join
    wait_rate(0, 0, 60000.0);
    if (u_phy.slow || (u_phy.changes_done - changes) % 2 != 0)
      fail($sformatf("rate set to slow and back: PHY made %0d changes and is %s", u_phy.changes_done - changes,
                     u_phy.slow ? "slow" : "fast"));
    else
      note($sformatf("rate: slow and back while draining gave %0d PHY changes", u_phy.changes_done - changes));
    set_hb_period(fast_period);
    settle_status(0, 0);

    // The PHY holds the swap long enough for the host to write more new lines than the block can take
    set_hb_period(20.0);
    u_phy.relock_cycles = 1500;
    expect_status(4'b0000, 4'b0000);
    changes = u_phy.changes_done;
    u_ring.write_config(CONFIG_SLOW);
    wait_parked(changes);
    phb_ref_model::lossy = 1;
    for (int i = 0; i < 72; i++) begin
      // A read miss of a clean line once all but one buffer line are dirty
      if (i == 31) begin
        clean_read_ns = $realtime;
        read_memory(line_address(clean_line, 20), 0);
      end

      // A long linear write once the buffer is full, behind three one-word writes to new lines. Its
      // entries back up, the write data FIFO fills and its last entry waits in the packer until the
      // DRAM is back. The last word is in lane 3, so the packer's next address is already in another
      // core word while the entry waits. When lines free up, each one-word write takes a new line
      // in the cycle in which the entry of the next one, for another new line, is looked up.
      if (i == 35)
        write_memory(line_address(line_at(61, 0, 0), 5), 6 * 64 - 1, 1'b1);
      else
        write_memory(line_address(line_at(60, i % 8, i / 8), i % 64), 1);
    end
    phb_ref_model::lossy = 0;
    wait_rate(1, 0, 60000.0);
    u_phy.relock_cycles = 40;

    // The miss of a line that the buffer does not hold needs no flush. Its fill request is already
    // waiting when the DRAM comes back, so it goes ahead of every drain that piled up meanwhile.
    if (!u_phy.fill_start_ns.exists(clean_line)) begin
      fail("rate: no fill of the clean line read while the DRAM was parked");
    end else begin
      int ahead;
      ahead = 0;
      foreach (u_phy.sector_write_ns[sector])
        if (u_phy.sector_write_ns[sector] > clean_read_ns &&
            u_phy.sector_write_ns[sector] < u_phy.fill_start_ns[clean_line])
          ahead++;
      if (ahead > 0)
        fail($sformatf("rate: %0d sectors of other lines drained ahead of the fill of a clean line", ahead));
    end
    settle_status(1, 1);
    for (int i = 0; i < 72; i += 9)
      read_memory(line_address(line_at(60, i % 8, i / 8), i % 64), 1);

    u_ring.write_config(CONFIG_SLOW | 4'b0010);
    idle(1000.0);
    u_ring.write_config(CONFIG_SLOW);
    settle_status(1, 0);
    for (int i = 0; i < 4; i++)
      read_memory(line_address(rate_lines[i], 0), 64);

    // While the DRAM is parked for a change to fast, the host fills all 32 buffer lines and one more write
    // then waits in the entry register for a free line. The change back to slow is asked for meanwhile, so
    // its drain starts as the DRAM returns, with that write still waiting. Every byte written before the
    // request must be in the DRAM at self-refresh entry, the waiting write included. That write is one
    // line beyond the allowance, but no FIFO fills, so it may not be dropped.
    changes = u_phy.changes_done;
    u_phy.relock_cycles = 1200;
    expect_status(4'b0000, 4'b0000);
    u_ring.write_config(CONFIG_DEFAULT);
    wait_parked(changes);
    for (int i = 0; i < 33; i++)
      write_memory(line_address(line_at(64 + i / 8, i % 8, 7), 9), 1);
    self_refreshes = u_phy.self_refreshes;
    u_ring.write_config(CONFIG_SLOW);
    if (u_phy.changes_done != changes)
      fail("bench: the PHY relocked before the 33 writes and the change back to slow were in");
    deadline = $realtime + 60000.0;
    while (u_phy.self_refreshes == self_refreshes && $realtime < deadline)
      u_host.cycles(1);
    if (u_phy.self_refreshes == self_refreshes) begin
      fail("rate: no self-refresh for the change back to slow");
    end else begin
      int left;
      left = 0;
      for (int i = 0; i < 33; i++) begin
        int unsigned address;
        logic [7:0] data;
        logic [7:0] other;
        logic [1:0] kind;
        address = {line_address(line_at(64 + i / 8, i % 8, 7), 9), 1'b0};
        for (int b = 0; b < 2; b++) begin
          peek(address + b, data, other, kind);
          if (u_phy.dram_byte(address + b) != data) begin
            left++;
            if (left == 1)
              fail($sformatf("rate: self-refresh entered with byte %07h of write %0d of 33 not in the DRAM",
                             address + b, i + 1));
          end
        end
      end
      if (left > 1)
        fail($sformatf("rate: %0d bytes written before the request were not in the DRAM at self-refresh", left));
    end
    wait_rate(1, 0, 60000.0);
    u_phy.relock_cycles = 40;
    settle_status(1, 0);

    // One linear write of 16 lines runs from before the request to fast until long after self-refresh is
    // due. The drain covers the few lines dirty at the request, so it must not wait for the end of the write.
    self_refreshes = u_phy.self_refreshes;
    park_ns = -1.0;
    expect_status(4'b0000, 4'b0000);
    fork
      begin
        u_host.cycles(50);
        u_ring.write_config(CONFIG_DEFAULT);
        request_ns = $realtime;
      end
      write_memory(line_address(line_at(69, 0, 0), 0), 1024, 1'b1);
      begin
        wait (u_phy.self_refreshes != self_refreshes);
        park_ns = $realtime;
      end
    join
    if (park_ns < 0.0 || park_ns - request_ns > 5000.0)
      fail($sformatf("rate: self-refresh %0.0f ns after the request to fast, during one long write",
                     park_ns - request_ns));
    wait_rate(0, 0, 60000.0);
    set_hb_period(fast_period);
    settle_status(0, 0);

    // A wrapped write that starts after the request keeps one line dirty, and the drain must not wait for
    // it. Two lines are written while the DRAM is parked for a change to slow, and the change back is asked
    // for meanwhile, so the drain has both lines to cover when the DRAM returns. The wrapped write starts at
    // the first DRAM access after that. Each round takes three new lines, so over 32 rounds the wrapped
    // line lands in every buffer line. The wrapped write repeats one line of data, so that any drain of it
    // carries a value that the host wrote lately.
    set_hb_period(20.0);
    for (int round = 0; round < 32; round++) begin
      int line;
      realtime end_ns;
      logic [15:0] pattern [64];
      logic [15:0] data [$];
      logic [1:0] mask [$];
      line = line_at(72 + round, 0, 0);
      foreach (pattern[i])
        pattern[i] = 16'($urandom);
      for (int i = 0; i < 768; i++) begin
        data.push_back(pattern[i % 64]);
        mask.push_back(2'b00);
      end
      changes = u_phy.changes_done;
      expect_status(4'b0000, 4'b0000);
      u_ring.write_config(CONFIG_SLOW);
      wait_parked(changes);
      write_line(line);
      write_line(line + 1);
      u_ring.write_config(CONFIG_DEFAULT);
      access_ns = u_phy.last_access_ns;
      deadline = $realtime + 60000.0;
      while ((u_phy.in_self_refresh || u_phy.last_access_ns == access_ns) && $realtime < deadline)
        u_host.cycles(1);
      self_refreshes = u_phy.self_refreshes;
      park_ns = -1.0;
      end_ns = 0.0;
      fork
        begin
          u_host.write(1'b0, line_address(line + 2, 0), data, mask, gap_edges());
          end_ns = $realtime;
        end
        begin
          while (u_phy.self_refreshes == self_refreshes && $realtime < deadline)
            #10;
          if (u_phy.self_refreshes != self_refreshes)
            park_ns = $realtime;
        end
      join
      if (park_ns < 0.0 || park_ns > end_ns)
        fail($sformatf("rate: self-refresh in round %0d waited for a wrapped write that began after the request",
                       round));
      wait_rate(0, 0, 60000.0);
    end
    set_hb_period(fast_period);
    settle_status(0, 0);
  endtask

  // R4: power-up in the slow rate from the ring, then dfi_rst_n alone with the configuration kept
  task automatic test_slow_boot();
    int lines [$];
    int power_downs;
    lines.push_back(line_at(70, 3, 3));
    lines.push_back(line_at(70, 3, 4));
    lines.push_back(line_at(71, 0, 8));
    boot(1, 4'b1001);
    if (!u_phy.slow)
      fail("PHY not in the slow rate after a slow power-up");
    settle_status(1, 0);
    write_line(lines[0]);
    read_memory(line_address(lines[0], 0), 64);
    read_memory(line_address(lines[1], 0), 64, 1'b1);
    idle(400.0);
    read_memory(line_address(lines[0], 9), 64, 1'b0, 1'b1);
    set_burst(2'b10);
    power_downs = u_phy.power_downs;
    idle(3000.0);
    if (u_phy.power_downs != power_downs)
      fail("power-down entered with pd_enable = 0");

    #13.3;
    dram_reset_begin();
    #400;
    release_dfi_reset();
    read_memory(line_address(lines[2], 6), 8, 1'b0, 1'b0, 5000);
    if (!u_phy.slow)
      fail("PHY not in the slow rate after dfi_rst_n");
    settle_status(1, 0);
    check_register(RA_CR0, 1);
    write_memory(line_address(lines[1], 2), 12);
    read_memory(line_address(lines[1], 0), 8);
    read_memory(line_address(lines[0], 0), 64);
    idle(400.0);
    read_memory(line_address(lines[0], 4), 8, 1'b0, 1'b1);
    power_downs = u_phy.power_downs;
    idle(3000.0);
    if (u_phy.power_downs != power_downs)
      fail("power-down entered after dfi_rst_n, so pd_enable = 0 was lost");
    u_ring.check_status(4'b1001, 4'b1111);

    // A ring reset alone leaves the core slow. The dfi_rst_n after it starts the mux on the ring's
    // rate, which is now fast, while the mux had been passing dfi_slow. The reset waits for the
    // core to finish fetching the last update, which it would otherwise take as the reset values.
    idle(1000.0);
    ring_rst_n = 1'b0;
    #140;
    release_ring_reset();
    idle(1000.0);
    if (u_phy.slow != 1'b1 || u_phy.changes_done != 0)
      fail($sformatf("rate changed after a ring reset alone: PHY made %0d changes and is %s", u_phy.changes_done,
                     u_phy.slow ? "slow" : "fast"));
    dram_reset_begin();
    boot_slow = 1'b0;
    #300;
    release_dfi_reset_low_slow();
    u_host.cycles(4);
    wait_ready();
    set_hb_period(fast_period);
    settle_status(0, 0);
    read_memory(line_address(lines[2], 40), 16, 1'b0, 1'b0, 5000);
    idle(400.0);
    read_memory(line_address(lines[2], 44), 8, 1'b0, 1'b1);
  endtask

  // A drain's WR closely followed by the fill's first RD of the same sector, and by the PRE that opens the
  // next row of its bank for a fill. The PHY model holds both to the DDR3 spacing, and the cases must bring
  // the two commands within two core cycles of the shortest legal spacing.
  task automatic write_spacing_cases(int row, string rate);
    int reached;
    for (int i = 0; i < 4; i++) begin
      int line;
      logic [25:0] ha;
      line = line_at(row, i, 2 * i + 1);
      ha = line_address(line, 9 + 13 * i);
      u_phy.write_read_closest = 1000;
      write_memory(ha, 1);
      read_memory(ha, 8);
      note($sformatf("write_spacing %s: fill's RD %0d core cycles after the drain's WR", rate,
                     u_phy.write_read_closest));
      if (u_phy.write_read_closest > 9)
        fail($sformatf("write_spacing %s: the fill's RD came %0d core cycles after the drain's WR, more than 9", rate,
                       u_phy.write_read_closest));
    end

    // The fill of row r + 1 must come right behind the drain of row r in the same bank. A fill request
    // goes ahead of a drain that is not yet queued, and the drain waits a few cycles after the write, so the
    // chip-select high time before the read steps the fill request along the drain. In the second half
    // row r + 1 is written first, and is open when row r is drained.
    reached = 0;
    for (int i = 0; i < 16; i++) begin
      int line;
      line = line_at(row + 2 * (i / 8), i % 8, 8 + i % 8);
      u_phy.write_precharge_closest = 1000;
      if (i >= 8)
        write_memory(line_address(line + 128, 33), 1);
      write_memory(line_address(line, 20), 1, 1'b0, 1'b0, 4 + 2 * (i % 8) + i / 8);
      read_memory(line_address(line + 128, 32), 8);
      if (u_phy.write_precharge_closest <= 9)
        reached++;
    end
    note($sformatf("write_spacing %s: PRE within 9 core cycles of a WR to its bank in %0d of 16 attempts", rate,
                   reached));
    if (reached == 0)
      fail($sformatf("write_spacing %s: no fill's PRE came right behind a drain to the same bank", rate));
  endtask

  // WR to RD and WR to PRE at both rates, with power-down enabled and no prefetch
  task automatic test_write_spacing();
    boot();
    write_spacing_cases(180, "fast");
    set_hb_period(20.0);
    u_ring.write_config(CONFIG_SLOW);
    wait_rate(1, 0, 30000.0);
    settle_status(1, 0);
    write_spacing_cases(190, "slow");
    for (int i = 0; i < 4; i++)
      read_memory(line_address(line_at(180, i, 2 * i + 1), 0), 64);
  endtask

  // Poll CR1 with no pause until it shows the rate and no change in progress
  task automatic wait_reported(bit slow, realtime limit);
    logic [15:0] cr1;
    realtime deadline;
    deadline = $realtime + limit;
    cr1 = {15'd0, !slow};
    while ((cr1[0] != slow || cr1[1]) && $realtime < deadline)
      read_register(RA_CR1, 1, cr1);
    if (cr1[0] != slow || cr1[1])
      fail($sformatf("rate change to %s not reported within %0.0f ns", slow ? "slow" : "fast", limit));
  endtask

  // Each change of rate is asked for as soon as CR1 reports the one before, so the DRAM has had no
  // periodic refresh since it left self-refresh when it is parked again
  task automatic test_rate_return();
    int line;
    int changes;
    realtime reported_ns;
    bit targets [4];
    line = line_at(140, 3, 5);
    targets = '{1, 0, 1, 0};
    boot();
    write_line(line);
    idle(600.0);
    read_memory(line_address(line, 0), 64);
    set_hb_period(20.0);
    expect_status(4'b0000, 4'b0000);
    changes = u_phy.changes_done;
    reported_ns = -1.0;
    foreach (targets[i]) begin
      u_ring.write_config(targets[i] ? CONFIG_SLOW : CONFIG_DEFAULT);
      wait_reported(targets[i], 60000.0);
      if (u_phy.changes_done != changes + i + 1 || u_phy.slow != targets[i])
        fail($sformatf("rate_return: PHY made %0d changes and is %s after request %0d", u_phy.changes_done - changes,
                       u_phy.slow ? "slow" : "fast", i + 1));
      if (reported_ns >= 0.0) begin
        note($sformatf("rate_return: self-refresh entry %0.0f ns after the previous change was reported",
                       u_phy.self_refresh_entry_ns - reported_ns));
        if (u_phy.self_refresh_entry_ns - reported_ns > 7800.0)
          fail("rate_return: a whole refresh interval passed between the report and the next self-refresh entry");
      end
      reported_ns = $realtime;
    end
    set_hb_period(fast_period);
    settle_status(0, 0);
    read_memory(line_address(line, 17), 64);
    write_memory(line_address(line + 1, 40), 6);
    idle(600.0);
    read_memory(line_address(line + 1, 38), 10);
  endtask

  // The ring holds slow across a dfi_rst_n of 700 ns, and either an update to fast or a ring reset lands at
  // the given offset after the release. The ring's slow update lands inside the reset.
  int boots_fast = 0;
  int boots_slow = 0;
  realtime ring_update_ns = 0.0;

  always @(posedge ring_ck)
    if (ring_update && !ring_shift)
      ring_update_ns = $realtime;

  task automatic boot_rate_case(bit ring_reset, int offset);
    realtime release_ns;
    realtime update_ns;
    int line;
    line = line_at(160 + offset % 32, offset % 8, offset % 16);
    u_ring.cycles(1);
    fork
      begin
        u_ring.write_config(CONFIG_SLOW);
        if (!ring_reset)
          u_ring.write_config(CONFIG_DEFAULT);
      end
      begin
        #(ring_reset ? 225.3 : 225.0 - offset);
        dram_reset_begin();
        #700;
        dfi_rst_n = 1'b1;
        release_ns = $realtime;
        if (ring_reset) begin
          #(offset);
          ring_rst_n = 1'b0;
        end
      end
    join
    update_ns = ring_update_ns - release_ns;
    if (ring_reset ? (update_ns > -1.0 || update_ns < -699.0) : (update_ns > offset + 0.01 || update_ns < offset - 0.01))
      fail($sformatf("bench: last ring update %0.1f ns after the release", update_ns));

    // A ring reset alone leaves the core on its last configuration, so the ring is updated to fast after it
    if (ring_reset) begin
      #60;
      release_ring_reset();
      u_ring.write_config(CONFIG_DEFAULT);
    end
    u_host.cycles(3);
    wait_ready();
    if (u_phy.slow)
      boots_slow++;
    else
      boots_fast++;
    wait_rate(0, 0, 40000.0);
    if (u_phy.slow || u_phy.changing || dfi_frequency != 5'd0)
      fail($sformatf("%s: offset %0d ns: PHY on %s, dfi_frequency = %0d after the change to fast", test_name, offset,
                     u_phy.slow ? "dfi_slow" : "dfi_fast", dfi_frequency));
    u_ring.check_status(4'b1000, 4'b1111);

    // The read waits until the write has drained, to keep clear of the WR to RD spacing
    write_memory(line_address(line, 21), 3);
    idle(600.0);
    read_memory(line_address(line, 20), 5);
  endtask

  task automatic test_boot_rate(bit ring_reset);
    boots_fast = 0;
    boots_slow = 0;
    boot();
    set_hb_period(20.0);
    expect_status(4'b0000, 4'b0000);
    u_phy.boot_rate_free = 1;
    u_phy.boot_cycles = 8;
    u_phy.relock_cycles = 8;
    for (int offset = 0; offset <= 200; offset++)
      boot_rate_case(ring_reset, offset);
    note($sformatf("%s: the DRAM came up %0d times on dfi_fast and %0d times on dfi_slow", test_name, boots_fast,
                   boots_slow));
    if (boots_fast == 0 || boots_slow == 0)
      fail($sformatf("%s: every case came up on one clock, so the offsets did not cross the boot-rate sampling",
                     test_name));
  endtask

  // Did the refresh come after the fill of L, before the write to L+1, and ahead of any fill of L+1?
  function automatic bit prefetch_behind_refresh(int from, int line, realtime write_done);
    realtime line_end;
    realtime next_start;
    line_end = -1.0;
    next_start = 1.0e12;
    for (int i = from; i < u_phy.fill_log_line.size(); i++) begin
      if (u_phy.fill_log_line[i] == line && line_end < 0.0)
        line_end = u_phy.fill_log_end[i];
      else if (u_phy.fill_log_line[i] == line + 1 && line_end >= 0.0 && next_start > 1.0e11)
        next_start = u_phy.fill_log_start[i];
    end
    if (line_end < 0.0)
      return 0;
    foreach (u_phy.refresh_times[i])
      if (u_phy.refresh_times[i] >= line_end - 100.0 && u_phy.refresh_times[i] <= write_done &&
          u_phy.refresh_times[i] <= next_start)
        return 1;
    return 0;
  endfunction

  // Read of a line whose newer data sits in the write-combining buffer, and a write to a line whose
  // next-line prefetch waits behind a refresh
  task automatic test_coherence();
    int line_a;
    int line_b;
    int reached;
    realtime write_done;
    realtime next_refresh;
    int refreshes;
    int cancelled;
    int behind;
    line_a = line_at(80, 2, 0);
    line_b = line_at(80, 2, 1);
    boot();
    write_line(line_a);
    read_memory(line_address(line_a, 0), 64);
    read_memory(line_address(line_a, 0), 64);
    write_memory(line_address(line_a, 17), 3);
    read_memory(line_address(line_a, 16), 64);
    write_memory(line_address(line_b, 50), 20, 1'b0, 1'b1);
    read_memory(line_address(line_b, 0), 64);
    write_memory(line_address(line_b, 3), 1);
    write_memory(line_address(line_b, 3), 1);
    read_memory(line_address(line_b, 2), 4);
    write_memory(line_address(line_a, 60), 8, 1'b1);
    read_memory(line_address(line_a, 63), 3, 1'b1);

    // The linear read of L starts at a different lead before the expected refresh each time, so that one
    // of them finds the prefetch of L+1 queued behind it when the host writes two bytes there.
    reached = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      int line;
      int first_fill;
      line = line_at(90 + attempt, 1, 4);
      refreshes = u_phy.refreshes;
      while (u_phy.refreshes == refreshes)
        u_host.cycles(1);
      next_refresh = u_phy.refresh_times[$] + 7800.0;
      while ($realtime < next_refresh - 150.0 - 90.0 * attempt)
        u_host.cycles(1);
      first_fill = u_phy.fill_log_line.size();
      read_memory(line_address(line, 60), 1, 1'b1);
      write_memory(line_address(line + 1, 21), 1);
      write_done = $realtime;
      read_memory(line_address(line + 1, 0), 64, 1'b1);
      reached += int'(prefetch_behind_refresh(first_fill, line, write_done));
    end

    // Without a refresh the write to L+1 lands while its prefetch is requested or streaming; the read of L
    // is lengthened each time to move the write along the prefetch.
    for (int attempt = 0; attempt < 8; attempt++) begin
      int line;
      line = line_at(100 + attempt, 3, 8);
      read_memory(line_address(line, 0), 1 + 3 * attempt, 1'b1);
      write_memory(line_address(line + 1, 40), 1);
      read_memory(line_address(line + 1, 32), 16, 1'b1);
    end

    // L+1 is written just before the read of L, so its sectors may still be dirty when the prefetch asks for the flush
    for (int attempt = 0; attempt < 4; attempt++) begin
      int line;
      line = line_at(110 + attempt, 4, 2);
      write_memory(line_address(line + 1, 0), 8 + 16 * attempt, 1'b1);
      read_memory(line_address(line, 62), 1, 1'b1);
      write_memory(line_address(line + 1, 63), 1);
      read_memory(line_address(line + 1, 0), 64);
    end

    note($sformatf("coherence: the refresh fell between the fill of L and the write to L+1 in %0d of 6 attempts",
                   reached));
    if (reached == 0)
      fail("coherence: no attempt placed the refresh between the fill of L and the write to L+1");

    // A read of L abandoned before it is dispatched, then a write to L while its fill is requested or in
    // flight. The fill must set no valid bit, so the next read of L returns the new words.
    for (int attempt = 0; attempt < 6; attempt++) begin
      int line;
      line = line_at(120 + attempt, 6, 3);
      read_memory(line_address(line, 40), 0);
      write_memory(line_address(line, 36 + 4 * attempt), 3);
      read_memory(line_address(line, 32), 64);
    end

    // A write, then at once a read miss of the same sector. The fill must read the sector after its drain.
    for (int attempt = 0; attempt < 4; attempt++) begin
      int line;
      int sector;
      line = line_at(126, 7, attempt);
      sector = int'(line_address(line, 13 + 16 * attempt) >> 3);
      write_memory(line_address(line, 13 + 16 * attempt), 1 + attempt);
      read_memory(line_address(line, 12 + 16 * attempt), 8);
      if (!u_phy.sector_write_ns.exists(sector) || !u_phy.sector_read_ns.exists(sector))
        fail($sformatf("coherence: sector %06h was not both drained and filled", sector));
      else if (u_phy.sector_read_ns[sector] < u_phy.sector_write_ns[sector])
        fail($sformatf("coherence: fill read sector %06h at %0.1f ns, before its drain at %0.1f ns", sector,
                       u_phy.sector_read_ns[sector], u_phy.sector_write_ns[sector]));
    end

    // A linear read of L abandoned at once, then a whole-line write of L+1. The next-line prefetch of L+1
    // starts while the write is under way, so its flush waits for dirty sectors and a later word of the same
    // write cancels it. Either way the read of L+1 must return the written line.
    cancelled = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      int line;
      int first_fill;
      line = line_at(130 + attempt, 2, 6);
      first_fill = u_phy.fill_log_line.size();
      read_memory(line_address(line, 56 + attempt), 0, 1'b1);
      write_memory(line_address(line + 1, 0), 64 - 8 * attempt, 1'b1);
      if (fills_of(line + 1, first_fill) == 0)
        cancelled++;
      read_memory(line_address(line + 1, 0), 64);
    end
    note($sformatf("coherence: the write cancelled the prefetch of L+1 before its request in %0d of 6 attempts",
                   cancelled));
    if (cancelled == 0)
      fail("coherence: no write cancelled the prefetch of L+1 before its request");

    // A read miss held behind a refresh and abandoned, then three writes and a read of a resident line.
    // The fourth transaction reuses the read's tag, so no word of the abandoned read may reach it.
    behind = 0;
    read_memory(line_address(line_b, 0), 64);
    for (int attempt = 0; attempt < 6; attempt++) begin
      int line;
      int first_fill;
      realtime start;
      line = line_at(140 + attempt, 3, 9);
      wait_refresh_lead(60.0 + 30.0 * attempt);
      first_fill = u_phy.fill_log_line.size();
      start = $realtime;
      read_memory(line_address(line, 17), 0);
      for (int i = 0; i < 3; i++)
        write_memory(line_address(line + 1 + i, 5 * i), 1);
      read_memory(line_address(line_b, 8 * attempt), 16, 1'b0, 1'b1);
      if (first_fill < u_phy.fill_log_line.size() && refresh_between(start, u_phy.fill_log_start[first_fill]))
        behind++;
      read_memory(line_address(line, 0), 64);
    end
    note($sformatf("coherence: the abandoned miss waited behind a refresh in %0d of 6 attempts", behind));
    if (behind == 0)
      fail("coherence: no abandoned miss waited behind a refresh");

    // A one-word write to X+1 accepted around the cycle in which the prefetch of X+1 looks up its line.
    // The gap steps the write along the lookup one hb_ck clock at a time. When the write meets the
    // miss, the line must be freed, or the next read of X+1 waits for a fill that never comes.
    for (int attempt = 0; attempt < 16; attempt++) begin
      int line;
      int gap;
      line = line_at(150 + attempt / 8, 5, 2 * (attempt % 8));
      gap = 12 + attempt;
      read_memory(line_address(line, 52), 0, 1'b1);
      u_host.cycles(gap);
      write_memory(line_address(line + 1, 9 + attempt), 1);
      read_memory(line_address(line + 1, 8), 8);
    end

    // The same write, now landing in the very cycle of the missed lookup, with every prefetch line as
    // the victim in turn. Each attempt starts with the DRAM in power-down, clear of refreshes and at
    // one phase of hb_ck against the core clock, so a gap of 21 clocks (found by stepping the gap)
    // puts the write on the lookup each time. A step allocates seven lines and meets the miss twice,
    // so over 48 steps the pending miss falls on every line of a buffer of 48 to 64 lines.
    for (int step = 0; step < 48; step++) begin
      int row;
      row = 160 + step;
      wait_clear_of_refresh(3500.0);
      read_memory(line_address(line_at(row, 5, 0), 0), 8);
      for (int k = 0; k < 2; k++) begin
        int line;
        line = line_at(row, 5, 2 + 2 * k);
        idle(400.0);
        align_to_core(0);
        read_memory(line_address(line, 52), 0, 1'b1);
        u_host.cycles(21);
        write_memory(line_address(line + 1, 9 + k), 1);
        read_memory(line_address(line + 1, 8), 8);
      end
    end
  endtask

  // mixed seeded traffic over more lines than the prefetch buffer holds
  task automatic test_random();
    make_pool();
    random_gaps = 1;
    boot();
    for (int n = 0; n < transactions; n++) begin
      random_transaction();
      if (n % 60 == 59) begin
        u_ring.write_config({1'($urandom), 1'($urandom), 2'b00});
        idle(2000.0);
      end
    end
    u_ring.write_config(CONFIG_DEFAULT);
    settle_status(0, 0);
  endtask

  // end of a run: let the write-combining buffer drain, then compare the DRAM with the host's writes
  task automatic finish_run();
    realtime deadline;
    deadline = $realtime + 40000.0;
    while ($realtime - u_phy.last_access_ns < 2000.0 && $realtime < deadline)
      idle(200.0);
    u_phy.final_checks();
    $display("%s: %0d host transactions, %0d checked hits, %0d fills, %0d refreshes, %0d power-downs, %0d self-refreshes",
             test_name, u_host.transactions, hits_checked, u_phy.fills, u_phy.refreshes, u_phy.power_downs,
             u_phy.self_refreshes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Mutants that no run can catch, because the design's other logic already gives the same outputs:
  // - rdvalid_p0_q in datapath_busy (phb_dfi_datapath). The PHY returns data only for reads that were
  //   issued, so reads_pending is 1 in every cycle in which rdvalid_p0_q is, up to the pop at the end
  //   of the second phase. The datapath's own assertion states the same.
  // - The later deadline kept by a precharge_wait start (phb_scheduler). No start finds a running
  //   deadline later than its own: ACT comes only to a closed bank, whose PRE waited for zero, RD comes
  //   at least tRCD after ACT or five cycles after WR, and WR sets the longest deadline of all.
  // - state == STATE_SR_EXIT in the reported rate (phb_dram_control). The rate and the reported rate
  //   differ only from STATE_INIT_START to the acknowledge of the self-refresh exit, and no other
  //   maintenance request is raised in between, so no other acknowledge can load it.
  // - The tail count's decrement (phb_hyperbus_fe). Stuck, it keeps the front end's root gate open
  //   while the bus is idle. The front end then drops old-tag read-return entries at once instead of
  //   from the next transaction's first edge, which the hit latency allows either way, so only the
  //   idle power changes.
  // - dispatch_busy (phb_dispatch). The host activity flag stays up for 8 hb_ck clocks and its
  //   synchronizer after chip select rises, while every command and entry of the transaction reaches
  //   the dispatcher within one hb_ck clock and three core cycles of that edge. A read is popped at once
  //   and raises pb_busy, an entry with bytes raises wcb_busy through wr_valid, an empty one is popped
  //   at once, and a write waiting for rd_busy or wr_ready is held by pb_busy or wcb_busy. The core
  //   branches therefore never close on dispatch_busy alone with a host that keeps the interface rules.
  initial begin
    realtime limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("transactions=%d", transactions));
    void'($value$plusargs("period_ns=%f", fast_period));
    void'($urandom(seed));
    limit = 5.0e5;
    if (!$value$plusargs("watchdog_us=%f", limit))
      limit = test_name == "rate" ? 4.0e6 : test_name == "slow_boot" ? 1.0e7 : test_name == "stride_writes" ? 2.0e6 : 5.0e5;
    else
      limit = limit * 1000.0;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "short_reads": test_short_reads();
      "stride_writes": begin
        test_write_spacing();
        test_stride_writes();
      end
      "reset_hb": test_reset_hb();
      "reset_dfi": test_reset_dfi();
      "reset_ring": test_reset_ring();
      "rate": begin
        test_rate();
        test_rate_return();
      end
      "slow_boot": begin
        test_slow_boot();
        test_boot_rate(1'b0);
        test_boot_rate(1'b1);
      end
      "coherence": test_coherence();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
