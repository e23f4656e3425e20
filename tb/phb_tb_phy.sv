// DDR PHY and x16 DDR3 model at the DFI, with command, timing and data checks in core cycles
`timescale 1ns/1ps
module phb_tb_phy (
  input  logic        dfi_fast,
  input  logic        dfi_slow,
  input  logic        dfi_rst_n,
  input  logic        boot_slow,
  input  logic [12:0] dfi_address_p0,
  input  logic [12:0] dfi_address_p1,
  input  logic [2:0]  dfi_bank_p0,
  input  logic [2:0]  dfi_bank_p1,
  input  logic        dfi_ras_n_p0,
  input  logic        dfi_ras_n_p1,
  input  logic        dfi_cas_n_p0,
  input  logic        dfi_cas_n_p1,
  input  logic        dfi_we_n_p0,
  input  logic        dfi_we_n_p1,
  input  logic        dfi_cs_n_p0,
  input  logic        dfi_cs_n_p1,
  input  logic        dfi_cke_p0,
  input  logic        dfi_cke_p1,
  input  logic        dfi_odt_p0,
  input  logic        dfi_odt_p1,
  input  logic        dfi_reset_n_p0,
  input  logic        dfi_reset_n_p1,
  input  logic        dfi_wrdata_en_p0,
  input  logic        dfi_wrdata_en_p1,
  input  logic [31:0] dfi_wrdata_p0,
  input  logic [31:0] dfi_wrdata_p1,
  input  logic [3:0]  dfi_wrdata_mask_p0,
  input  logic [3:0]  dfi_wrdata_mask_p1,
  input  logic        dfi_rddata_en_p0,
  input  logic        dfi_rddata_en_p1,
  output logic [31:0] dfi_rddata_p0,
  output logic [31:0] dfi_rddata_p1,
  output logic        dfi_rddata_valid_p0,
  output logic        dfi_rddata_valid_p1,
  input  logic        dfi_init_start,
  output logic        dfi_init_complete,
  input  logic [4:0]  dfi_frequency
);
  import phb_ref_model::*;
  import phb_pkg::*;

  // settings the tests may change
  int boot_cycles = 40;
  int acknowledge_cycles = 4;
  int relock_cycles = 40;

  // With boot_rate_free set, the boot rate is not given by the bench but taken from the clock on which
  // dfi_reset_n rises, and dfi_frequency must agree with it
  bit boot_rate_free = 0;

  localparam realtime REFRESH_LIMIT_NS = 2 * 7800.0;

  // DDR3 write recovery and turnaround in DLL-off mode with CL = CWL = 6 and BL8, in DRAM clocks or ns.
  // A DFI command on phase 0 of core cycle c is at DRAM clock 2c.
  localparam int DRAM_CWL = 6;
  localparam int DRAM_BURST = 4;
  localparam realtime DRAM_T_WR_NS = 15.0;
  localparam realtime DRAM_T_WTR_NS = 7.5;
  localparam int DRAM_T_WTR_MIN = 4;

  // PHY state
  typedef enum logic [2:0] {IN_RESET, BOOTING, READY, CHANGE_REQUESTED, CHANGE_LOW, RELOCKING} phy_state_t;
  phy_state_t phy_state = IN_RESET;
  bit slow = 0;
  bit rate_known = 1;
  bit frequency_wrong = 0;
  realtime reset_n_rise = -1.0;
  realtime fast_rise = 0;
  realtime slow_rise = 0;
  realtime reset_fall = 0;
  bit new_slow = 0;
  bit window = 0;
  bit changing = 0;
  realtime change_end = -1.0e9;
  int changes_done = 0;
  int count = 0;
  longint cycle = 0;

  // DRAM state
  logic [7:0] dram [int];
  bit ready = 0;
  bit powered = 0;
  bit cke_last = 0;
  longint cke_changed = -100;
  bit in_power_down = 0;
  bit in_self_refresh = 0;
  longint power_down_exit = -1000;
  longint self_refresh_exit = -1000;
  bit refresh_owed = 0;
  bit row_open [8];
  logic [12:0] open_row [8];
  longint activated [8];
  longint precharged [8];
  longint read_at [8];
  longint written [8];
  longint activates [4];
  longint last_column = -100;
  longint last_write = -100;
  longint refreshed = -100;
  realtime last_refresh_ns = 0;
  bit refresh_overdue = 0;

  // statistics for the tests
  int refreshes = 0;
  int power_downs = 0;
  int self_refreshes = 0;
  int fills = 0;
  int fills_started = 0;
  int fill_number [int];
  int fill_span_first = 0;
  int fill_span_max = 0;
  realtime last_access_ns = 0;
  realtime fill_end_ns [int];
  realtime fill_start_ns [int];
  realtime refresh_times [$];
  realtime power_down_ns = 0;
  realtime self_refresh_entry_ns = 0;
  int write_read_closest = 1000;
  int write_precharge_closest = 1000;
  realtime sector_write_ns [int];
  realtime sector_read_ns [int];
  int fill_log_line [$];
  realtime fill_log_start [$];
  realtime fill_log_end [$];

  // data schedule, indexed by cycle modulo 16
  bit odt_due [16];
  bit write_due [16];
  bit read_due [16];
  logic [25:0] beat_address [16];
  logic [25:0] read_address [16];
  bit return_due [16];
  logic [63:0] return_data [16];

  // fill grouping
  logic [19:0] fill_line = '0;
  int fill_reads = 0;
  logic [7:0] fill_sectors = '0;
  longint fill_first_read = 0;
  longint fill_last_read = 0;
  logic [2:0] fill_first_sector = '0;

  initial begin
    dfi_rddata_p0 = '0;
    dfi_rddata_p1 = '0;
    dfi_rddata_valid_p0 = 1'b0;
    dfi_rddata_valid_p1 = 1'b0;
    dfi_init_complete = 1'b0;
    clear_state();
  end

  function automatic void clear_state();
    for (int b = 0; b < 8; b++) begin
      row_open[b] = 0;
      open_row[b] = '0;
      activated[b] = -100;
      precharged[b] = -100;
      read_at[b] = -100;
      written[b] = -100;
    end
    last_write = -100;
    for (int i = 0; i < 4; i++)
      activates[i] = -100;
    clear_schedule();
    ready = 0;
    cke_last = 0;
    in_power_down = 0;
    in_self_refresh = 0;
    fill_reads = 0;
    window = 0;
    changing = 0;
    refresh_owed = 0;
    frequency_wrong = 0;
  endfunction

  function automatic void clear_schedule();
    for (int i = 0; i < 16; i++) begin
      odt_due[i] = 0;
      write_due[i] = 0;
      read_due[i] = 0;
      return_due[i] = 0;
      beat_address[i] = '0;
      read_address[i] = '0;
      return_data[i] = '0;
    end
  endfunction

  function automatic logic [7:0] dram_byte(int unsigned address);
    return dram.exists(address) ? dram[address] : background(generation, address);
  endfunction

  // DRAM contents are undefined after a reset, so the model starts a new background
  always @(negedge dfi_rst_n) begin
    clear_state();
    dram.delete();
    memory_reset(generation + 1);
    phy_state = IN_RESET;
    dfi_init_complete = 1'b0;
    dfi_rddata_valid_p0 = 1'b0;
    dfi_rddata_valid_p1 = 1'b0;
  end

  always @(posedge dfi_rst_n) begin
    slow = boot_slow;
    rate_known = !boot_rate_free;
    phy_state = BOOTING;
    count = 0;
  end

  always @(posedge dfi_reset_n_p0) reset_n_rise = $realtime;

  always @(negedge dfi_fast)
    if (dfi_rst_n && phy_state != IN_RESET && !rate_known)
      find_boot_rate();
    else if (dfi_rst_n && phy_state != IN_RESET && (!slow || window))
      step(1'b0);

  always @(negedge dfi_slow)
    if (dfi_rst_n && phy_state != IN_RESET && !rate_known)
      find_boot_rate();
    else if (dfi_rst_n && phy_state != IN_RESET && (slow || window))
      step(1'b1);

  // The core leaves reset on the clock that the mux started with, and dfi_reset_n rises on that clock's edge.
  // The two PHY clocks never rise together, so the first falling edge after it tells which one it was.
  function automatic void find_boot_rate();
    if (!dfi_reset_n_p0)
      return;
    if (reset_n_rise == fast_rise) begin
      slow = 0;
    end else if (reset_n_rise == slow_rise) begin
      slow = 1;
    end else begin
      fail("dfi_reset_n rose away from a rising edge of either PHY clock");
      slow = dfi_frequency[0];
    end
    rate_known = 1;
    if (dfi_frequency[0] != slow) begin
      fail($sformatf("dfi_reset_n rose on %s with dfi_frequency = %0d", slow ? "dfi_slow" : "dfi_fast", dfi_frequency));
      frequency_wrong = 1;
    end
  endfunction

  // one core cycle, sampled in its middle; inputs for this cycle are driven here too
  function automatic void step(bit from_slow);
    if (window) begin
      quiet_during_change(from_slow);
      return;
    end
    cycle++;
    drive_return();

    // In a two-state simulation the core reset may find its flops already low at power-up and act only
    // once the core clock starts, so the first cycles after the first reset are not judged.
    if (phy_state == BOOTING && !powered && count < 8) begin
      count++;
      clear_schedule();
      return;
    end
    check_phases();
    check_frequency();

    case (phy_state)
      BOOTING: begin
        if (dfi_cke_p0 || !dfi_cs_n_p0)
          fail("DFI command or cke before dfi_init_complete");
        count++;
        if (count >= boot_cycles) begin
          dfi_init_complete = 1'b1;
          phy_state = READY;
        end
      end
      READY: begin
        if (dfi_init_start) begin
          if (!in_self_refresh)
            fail("dfi_init_start raised while the DRAM is not in self-refresh");
          if (dfi_frequency > 5'd1 || dfi_frequency[0] == slow)
            fail($sformatf("dfi_frequency = %0d at dfi_init_start, current rate %s", dfi_frequency,
                           slow ? "slow" : "fast"));
          new_slow = dfi_frequency[0];
          phy_state = CHANGE_REQUESTED;
          changing = 1;
          count = 0;
        end
        command();
      end
      CHANGE_REQUESTED: begin
        if (!dfi_init_start)
          fail("dfi_init_start fell before dfi_init_complete fell");
        count++;
        if (count >= acknowledge_cycles) begin
          dfi_init_complete = 1'b0;
          phy_state = CHANGE_LOW;
          window = 1;
        end
        command();
      end
      default: ;
    endcase
    data_phases();
    if (ready && !in_self_refresh && !refresh_overdue && $realtime - last_refresh_ns > REFRESH_LIMIT_NS + period()) begin
      refresh_overdue = 1;
      fail($sformatf("no refresh for %0.1f ns", $realtime - last_refresh_ns));
    end
  endfunction

  function automatic realtime period();
    return slow ? 24.0 : 12.0;
  endfunction

  // Between the PHY's acknowledge and dfi_init_complete rising the clock may be swapped, so nothing may move
  function automatic void quiet_during_change(bit from_slow);
    if (!dfi_cs_n_p0 || !dfi_cs_n_p1)
      fail("DFI command during the frequency change");
    if (dfi_cke_p0 || dfi_cke_p1)
      fail("dfi_cke high during the frequency change");
    if (dfi_wrdata_en_p0 || dfi_rddata_en_p0)
      fail("DFI data enable during the frequency change");
    if (dfi_frequency[0] != new_slow && dfi_init_start)
      fail("dfi_frequency changed while dfi_init_start is high");
    if (phy_state == CHANGE_LOW && !dfi_init_start) begin
      slow = new_slow;
      phy_state = RELOCKING;
      count = 0;
    end else if (phy_state == RELOCKING && from_slow == slow) begin
      if (dfi_init_start)
        fail("dfi_init_start raised again before dfi_init_complete");
      count++;
      if (count >= relock_cycles) begin
        dfi_init_complete = 1'b1;
        window = 0;
        phy_state = READY;
        changes_done++;
        change_end = $realtime;
        changing = 0;
      end
    end
  endfunction

  function automatic void check_phases();
    if (!dfi_cs_n_p1)
      fail("DFI command on phase 1");
    if (dfi_cke_p0 != dfi_cke_p1 || dfi_odt_p0 != dfi_odt_p1 || dfi_reset_n_p0 != dfi_reset_n_p1)
      fail("DFI phases disagree on cke, odt or reset_n");
    if (dfi_wrdata_en_p0 != dfi_wrdata_en_p1 || dfi_rddata_en_p0 != dfi_rddata_en_p1)
      fail("DFI phases disagree on a data enable");
    if (ready && !dfi_reset_n_p0)
      fail("dfi_reset_n low after initialization");
    if ($isunknown({dfi_address_p0, dfi_bank_p0, dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0, dfi_cs_n_p0, dfi_cke_p0,
                    dfi_odt_p0, dfi_wrdata_en_p0, dfi_rddata_en_p0, dfi_init_start, dfi_frequency, dfi_cs_n_p1,
                    dfi_wrdata_p0, dfi_wrdata_p1, dfi_wrdata_mask_p0, dfi_wrdata_mask_p1}))
      fail("DFI output unknown after reset");
  endfunction

  // Out of a frequency change, dfi_frequency names the clock that the DFI runs on
  function automatic void check_frequency();
    bit wrong;
    wrong = dfi_reset_n_p0 && !dfi_init_start && (phy_state == BOOTING || phy_state == READY) &&
            dfi_frequency != 5'(slow);
    if (wrong && !frequency_wrong)
      fail($sformatf("dfi_frequency = %0d while the DFI runs on %s", dfi_frequency, slow ? "dfi_slow" : "dfi_fast"));
    frequency_wrong = wrong;
  endfunction

  // DDR3 write recovery and write-to-read turnaround, counted in DRAM clocks from the WR command
  function automatic int dram_clock_ns();
    return slow ? 12 : 6;
  endfunction

  function automatic int write_recovery_clocks();
    return DRAM_CWL + DRAM_BURST + int'($ceil(DRAM_T_WR_NS / dram_clock_ns()));
  endfunction

  function automatic int write_to_read_clocks();
    int turnaround;
    turnaround = int'($ceil(DRAM_T_WTR_NS / dram_clock_ns()));
    return DRAM_CWL + DRAM_BURST + (turnaround > DRAM_T_WTR_MIN ? turnaround : DRAM_T_WTR_MIN);
  endfunction

  function automatic void drive_return();
    int slot;
    slot = int'(cycle % 16);
    dfi_rddata_valid_p0 = return_due[slot];
    dfi_rddata_valid_p1 = return_due[slot];
    if (return_due[slot]) begin
      dfi_rddata_p0 = return_data[slot][31:0];
      dfi_rddata_p1 = return_data[slot][63:32];
    end else begin
      dfi_rddata_p0 = $urandom;
      dfi_rddata_p1 = $urandom;
    end
    return_due[slot] = 0;
  endfunction

  function automatic logic [25:0] host_address(logic [2:0] bank, logic [9:0] column);
    return {open_row[bank], bank, column};
  endfunction

  // DDR3 command decode and timing
  function automatic void command();
    logic [2:0] code;
    logic [2:0] bank;
    bit cke;
    string name;
    cke = dfi_cke_p0;
    code = {dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0};
    bank = dfi_bank_p0;
    name = dfi_cs_n_p0 ? "NOP" : command_name(code);

    if (cke != cke_last) begin
      if (cycle - cke_changed < T_CKE)
        fail($sformatf("cke held %0d cycles, tCKE is %0d", cycle - cke_changed, T_CKE));
      cke_changed = cycle;
      cke_last = cke;
      if (!cke) begin
        if (name == "REF") begin
          if (refresh_owed)
            fail("self-refresh entered with no REF since the last self-refresh exit");
          refresh_checks();
          in_self_refresh = 1;
          self_refreshes++;
          self_refresh_entry_ns = $realtime;
          return;
        end
        if (name != "NOP")
          fail($sformatf("%s with cke falling", name));
        in_power_down = 1;
        power_downs++;
        power_down_ns = $realtime;
        return;
      end
      if (!dfi_init_complete)
        fail("cke raised while dfi_init_complete is low");
      if (!ready) begin
        ready = 1;
        powered = 1;
        last_refresh_ns = $realtime;
        refresh_overdue = 0;
      end else if (in_self_refresh) begin
        in_self_refresh = 0;
        self_refresh_exit = cycle;
        refresh_owed = 1;
        last_refresh_ns = $realtime;
        refresh_overdue = 0;
      end else begin
        in_power_down = 0;
        power_down_exit = cycle;
      end
      if (name != "NOP")
        fail($sformatf("%s in the cycle cke rises", name));
      return;
    end

    if (name == "NOP")
      return;
    if (!cke) begin
      fail($sformatf("%s while cke is low", name));
      return;
    end
    if (cycle - self_refresh_exit < T_XS)
      fail($sformatf("%s %0d cycles after self-refresh exit, tXS is %0d", name, cycle - self_refresh_exit, T_XS));
    if (cycle - power_down_exit < T_XP)
      fail($sformatf("%s %0d cycles after power-down exit, tXP is %0d", name, cycle - power_down_exit, T_XP));
    if (cycle - refreshed < T_RFC)
      fail($sformatf("%s %0d cycles after REF, tRFC is %0d", name, cycle - refreshed, T_RFC));

    case (name)
      "ACT": begin
        if (row_open[bank])
          fail($sformatf("ACT to bank %0d with row %0d open", bank, open_row[bank]));
        if (cycle - precharged[bank] < T_RP)
          fail($sformatf("ACT bank %0d %0d cycles after PRE, tRP is %0d", bank, cycle - precharged[bank], T_RP));
        if (cycle - activated[bank] < T_RC)
          fail($sformatf("ACT bank %0d %0d cycles after ACT, tRC is %0d", bank, cycle - activated[bank], T_RC));
        if (cycle - activates[0] < T_RRD)
          fail($sformatf("ACT %0d cycles after ACT, tRRD is %0d", cycle - activates[0], T_RRD));
        if (cycle - activates[3] < T_FAW)
          fail("fifth ACT inside tFAW");
        for (int i = 3; i > 0; i--)
          activates[i] = activates[i - 1];
        activates[0] = cycle;
        row_open[bank] = 1;
        open_row[bank] = dfi_address_p0;
        activated[bank] = cycle;
      end
      "RD", "WR": begin
        if (!row_open[bank])
          fail($sformatf("%s to bank %0d with no open row", name, bank));
        if (cycle - activated[bank] < T_RCD)
          fail($sformatf("%s bank %0d %0d cycles after ACT, tRCD is %0d", name, bank, cycle - activated[bank], T_RCD));
        if (cycle - last_column < T_CCD)
          fail($sformatf("%s %0d cycles after RD or WR, tCCD is %0d", name, cycle - last_column, T_CCD));
        if (dfi_address_p0[10] || dfi_address_p0[2:0] != 3'd0)
          fail($sformatf("%s address %04h: auto-precharge set or column not on a burst boundary", name, dfi_address_p0));
        last_column = cycle;
        last_access_ns = $realtime;
        if (name == "RD") begin
          if (2 * (cycle - last_write) < write_to_read_clocks())
            fail($sformatf("RD %0d DRAM clocks after WR, CWL + 4 + tWTR is %0d", 2 * (cycle - last_write),
                           write_to_read_clocks()));
          if (cycle - last_write < write_read_closest)
            write_read_closest = int'(cycle - last_write);
          read_at[bank] = cycle;
          sector_read_ns[int'(host_address(bank, dfi_address_p0[9:0]) >> 3)] = $realtime;
          schedule_read(host_address(bank, dfi_address_p0[9:0]));
        end else begin
          written[bank] = cycle;
          last_write = cycle;
          sector_write_ns[int'(host_address(bank, dfi_address_p0[9:0]) >> 3)] = $realtime;
          schedule_write(host_address(bank, dfi_address_p0[9:0]));
        end
      end
      "PRE": begin
        for (int b = 0; b < 8; b++)
          if (row_open[b] && (dfi_address_p0[10] || b == bank))
            precharge(b);
      end
      "REF": refresh_checks();
      default: fail($sformatf("unexpected DRAM command %s", name));
    endcase
  endfunction

  function automatic string command_name(logic [2:0] code);
    case (code)
      3'b011: return "ACT";
      3'b101: return "RD";
      3'b100: return "WR";
      3'b010: return "PRE";
      3'b001: return "REF";
      3'b000: return "MRS";
      3'b110: return "ZQ";
      default: return "NOP";
    endcase
  endfunction

  function automatic void precharge(int b);
    if (cycle - activated[b] < T_RAS)
      fail($sformatf("PRE bank %0d %0d cycles after ACT, tRAS is %0d", b, cycle - activated[b], T_RAS));
    if (cycle - read_at[b] < T_RTP)
      fail($sformatf("PRE bank %0d %0d cycles after RD, tRTP is %0d", b, cycle - read_at[b], T_RTP));
    if (2 * (cycle - written[b]) < write_recovery_clocks())
      fail($sformatf("PRE bank %0d %0d DRAM clocks after WR, CWL + 4 + tWR is %0d", b, 2 * (cycle - written[b]),
                     write_recovery_clocks()));
    if (cycle - written[b] < write_precharge_closest)
      write_precharge_closest = int'(cycle - written[b]);
    row_open[b] = 0;
    precharged[b] = cycle;
  endfunction

  function automatic void refresh_checks();
    for (int b = 0; b < 8; b++) begin
      if (row_open[b])
        fail($sformatf("REF with bank %0d open", b));
      if (cycle - precharged[b] < T_RP)
        fail($sformatf("REF %0d cycles after PRE, tRP is %0d", cycle - precharged[b], T_RP));
    end
    if (cycle - refreshed < T_RFC)
      fail($sformatf("REF %0d cycles after REF, tRFC is %0d", cycle - refreshed, T_RFC));
    if (!in_self_refresh && $realtime - last_refresh_ns > REFRESH_LIMIT_NS + period() && !refresh_overdue)
      fail($sformatf("refresh interval %0.1f ns, limit is two tREFI", $realtime - last_refresh_ns));
    refreshed = cycle;
    last_refresh_ns = $realtime;
    refresh_overdue = 0;
    refresh_owed = 0;
    refreshes++;
    refresh_times.push_back($realtime);
  endfunction

  function automatic void schedule_write(logic [25:0] ha);
    for (int k = 0; k < 4; k++)
      odt_due[int'((cycle + k) % 16)] = 1;
    write_due[int'((cycle + 2) % 16)] = 1;
    beat_address[int'((cycle + 2) % 16)] = ha;
    write_due[int'((cycle + 3) % 16)] = 1;
    beat_address[int'((cycle + 3) % 16)] = ha + 26'd4;
  endfunction

  function automatic void schedule_read(logic [25:0] ha);
    read_due[int'((cycle + 2) % 16)] = 1;
    read_address[int'((cycle + 2) % 16)] = ha;
    read_due[int'((cycle + 3) % 16)] = 1;
    read_address[int'((cycle + 3) % 16)] = ha + 26'd4;
    group_fill(ha);
  endfunction

  // A fill is eight BL8 reads of one line, back to back, critical sector first
  function automatic void group_fill(logic [25:0] ha);
    logic [19:0] line;
    logic [2:0] sector;
    line = ha[25:6];
    sector = ha[5:3];
    if (fill_reads > 0 && line == fill_line && fill_reads < 8) begin
      if (cycle != fill_last_read + T_CCD)
        fail($sformatf("fill of line %05h: read %0d came %0d cycles after the one before", line, fill_reads,
                       cycle - fill_last_read));
      if (fill_sectors[sector] || sector != fill_first_sector + 3'(fill_reads))
        fail($sformatf("fill of line %05h: sector %0d out of order", line, sector));
    end else begin
      if (fill_reads > 0 && fill_reads < 8)
        fail($sformatf("fill of line %05h ended after %0d reads", fill_line, fill_reads));
      fill_line = line;
      fill_reads = 0;
      fill_sectors = '0;
      fill_first_read = cycle;
      fill_first_sector = sector;
      fill_start_ns[int'(line)] = $realtime;
      fill_number[int'(line)] = fills_started;
      fills_started++;
      fill_log_line.push_back(int'(line));
      fill_log_start.push_back($realtime);
      fill_log_end.push_back(0.0);
    end
    fill_sectors[sector] = 1;
    fill_reads++;
    fill_last_read = cycle;
    if (fill_reads == 8) begin
      int span;
      span = int'((fill_last_read + 3 + 3) - (fill_first_read + 2 + 3) + 1);
      fills++;
      if (fills == 1)
        fill_span_first = span;
      if (span > fill_span_max)
        fill_span_max = span;
      fill_end_ns[int'(line)] = $realtime + 6 * period();
      fill_log_end[fill_log_end.size() - 1] = $realtime + 6 * period();
    end
  endfunction

  // write data, read enables and ODT, one cycle at a time
  function automatic void data_phases();
    int slot;
    slot = int'(cycle % 16);
    if (dfi_odt_p0 != odt_due[slot])
      fail($sformatf("dfi_odt = %b, expected %b", dfi_odt_p0, odt_due[slot]));
    if (dfi_wrdata_en_p0 != write_due[slot])
      fail($sformatf("dfi_wrdata_en = %b, expected %b", dfi_wrdata_en_p0, write_due[slot]));
    if (dfi_rddata_en_p0 != read_due[slot])
      fail($sformatf("dfi_rddata_en = %b, expected %b", dfi_rddata_en_p0, read_due[slot]));
    if (write_due[slot] && dfi_wrdata_en_p0)
      take_write(beat_address[slot], {dfi_wrdata_p1, dfi_wrdata_p0}, {dfi_wrdata_mask_p1, dfi_wrdata_mask_p0});
    if (read_due[slot] && dfi_rddata_en_p0) begin
      logic [63:0] data;
      for (int b = 0; b < 8; b++)
        data[8*b +: 8] = dram_byte({read_address[slot], 1'b0} + b);
      return_due[int'((cycle + 3) % 16)] = 1;
      return_data[int'((cycle + 3) % 16)] = data;
    end
    odt_due[slot] = 0;
    write_due[slot] = 0;
    read_due[slot] = 0;
  endfunction

  function automatic void take_write(logic [25:0] ha, logic [63:0] data, logic [7:0] mask);
    int unsigned address;
    for (int b = 0; b < 8; b++) begin
      if (mask[b])
        continue;
      address = {ha, 1'b0} + b;
      if (!dram_write_allowed(address, data[8*b +: 8]))
        fail($sformatf("DRAM write of %02h to byte %07h, which the host never wrote there lately", data[8*b +: 8],
                       address));
      dram[address] = data[8*b +: 8];
    end
  endfunction

  // DFI outputs change only at rising edges of the selected PHY clock, or when dfi_rst_n asserts.
  // The core clock stops in reset, so outputs without a reset (dfi_frequency) hold their value.
  always @(posedge dfi_fast) fast_rise = $realtime;
  always @(posedge dfi_slow) slow_rise = $realtime;
  always @(negedge dfi_rst_n) reset_fall = $realtime;
  always @(dfi_address_p0 or dfi_bank_p0 or dfi_ras_n_p0 or dfi_cas_n_p0 or dfi_we_n_p0 or dfi_cs_n_p0
           or dfi_cke_p0 or dfi_odt_p0 or dfi_reset_n_p0 or dfi_wrdata_en_p0 or dfi_wrdata_p0 or dfi_wrdata_p1
           or dfi_rddata_en_p0 or dfi_init_start or dfi_frequency)
    if (dfi_rst_n && phy_state != IN_RESET && $realtime != reset_fall && !(window || changing) &&
        !rate_known && $realtime != slow_rise && $realtime != fast_rise)
      fail("DFI output changed away from a rising edge of either PHY clock before the boot rate is known");
    else if (dfi_rst_n && phy_state != IN_RESET && $realtime != reset_fall && !(window || changing) &&
             rate_known && $realtime != (slow ? slow_rise : fast_rise))
      fail($sformatf("DFI output changed away from a rising edge of %s", slow ? "dfi_slow" : "dfi_fast"));
    else if (!dfi_rst_n && $realtime != reset_fall)
      fail("DFI output changed while dfi_rst_n is low");

  // checks at the end of a run
  function automatic void final_checks();
    int unsigned address;
    int mismatches;
    if (ready && !in_self_refresh && $realtime - last_refresh_ns > REFRESH_LIMIT_NS + period())
      fail($sformatf("no refresh in the last %0.1f ns", $realtime - last_refresh_ns));
    mismatches = 0;
    foreach (state[a]) begin
      address = a;
      if (state[a] == UNKNOWN)
        continue;
      if (dram_byte(address) != value[a] && !(state[a] == EITHER && dram_byte(address) == alternate[a])) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("DRAM byte %07h holds %02h after the run, host wrote %02h", address, dram_byte(address),
                         value[a]));
      end
    end
    if (mismatches > 4)
      fail($sformatf("%0d DRAM bytes differ from what the host wrote", mismatches));
  endfunction

endmodule
