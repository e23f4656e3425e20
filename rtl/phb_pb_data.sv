// Prefetch data macros, their clock gates, the fill skid registers and the read pipeline.
// Bank 0 holds even core words (P1 high half, P0 low half) and bank 1 odd ones (P3, P2).
// A read is clocked into its bank at one edge, the bank's clock is held off at the next,
// and the read-return FIFO captures dout at the one after. Fill words win every bank they
// need, except the hold cycle of a read, when the word waits one cycle in its bank's skid.
// A new read cancels the old stream's read in its hold cycle, which frees the bank at once.
module phb_pb_data
  import phb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              host_abort,
  input  logic              read_request,
  input  logic [5:0]        read_index,
  input  logic [3:0]        read_word,
  input  logic [TAG_W-1:0]  read_tag,
  output logic              read_grant,
  input  logic              read_cancel,
  output logic              read_in_flight,
  input  logic              fill_valid,
  input  logic [3:0]        fill_word,
  input  logic [63:0]       fill_data,
  input  logic [5:0]        fill_index,
  output logic [1:0]        write_valid,
  output logic [1:0][3:0]   write_word,
  output logic              fill_path_empty,
  input  logic [3:0]        rret_count,
  output logic              rret_push,
  output logic [RRET_W-1:0] rret_data
);

  logic             incoming_valid;
  logic [3:0]       incoming_word;
  logic [63:0]      incoming_data;
  logic [1:0]       skid_valid;
  logic [1:0][3:0]  skid_word;
  logic [1:0][63:0] skid_data;

  logic             hold_valid;
  logic             hold_bank;
  logic [TAG_W-1:0] hold_tag;
  logic             hold_kept;
  logic             push_valid;
  logic             push_bank;
  logic [TAG_W-1:0] push_tag;

  logic [1:0]       bank_held;
  logic [1:0]       fill_for_bank;
  logic [1:0]       direct_write;
  logic [1:0]       to_skid;
  logic [1:0]       bank_free;
  logic [1:0]       bank_read;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_clock;
  logic [1:0]       bank_cs_n;
  logic [1:0]       bank_we_n;
  logic [1:0][8:0]  bank_address;
  logic [1:0][63:0] bank_din;
  logic [4:0]       occupancy;
  logic             room;

  logic [31:0]      dout_p0;
  logic [31:0]      dout_p1;
  logic [31:0]      dout_p2;
  logic [31:0]      dout_p3;

  // Entries pushed in this and the next cycle are not in rret_count yet, so a new read
  // needs room for itself and both.
  assign occupancy = 5'(rret_count) + 5'(hold_valid) + 5'(push_valid);
  assign room = occupancy < 5'd8;

  // The old stream's word would carry the old tag and be dropped by the front end, so a
  // replacing read drops it here instead and lets a fill word take the bank without the skid.
  assign hold_kept = hold_valid && !read_cancel;

  // bank arbitration
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_held[b] = hold_kept && hold_bank == 1'(b);
      fill_for_bank[b] = incoming_valid && incoming_word[0] == 1'(b);
      direct_write[b] = fill_for_bank[b] && !bank_held[b] && !skid_valid[b];
      to_skid[b] = fill_for_bank[b] && !direct_write[b];
      bank_free[b] = !bank_held[b] && !skid_valid[b] && !fill_for_bank[b];
    end
  end

  assign read_grant = read_request && bank_free[read_word[0]] && room;

  // macro inputs
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = read_grant && read_word[0] == 1'(b);
      write_valid[b] = skid_valid[b] || direct_write[b];
      write_word[b] = skid_valid[b] ? skid_word[b] : incoming_word;
      bank_din[b] = skid_valid[b] ? skid_data[b] : incoming_data;
      bank_enable[b] = write_valid[b] || bank_read[b];
      bank_cs_n[b] = !bank_enable[b];
      bank_we_n[b] = !write_valid[b];
      if (write_valid[b]) begin
        bank_address[b] = {fill_index, 3'(write_word[b] >> 1)};
      end else begin
        bank_address[b] = {read_index, read_word[3:1]};
      end
    end
  end

  // fill input and skid registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
      skid_valid <= '0;
    end else begin
      incoming_valid <= fill_valid;
      skid_valid <= to_skid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      incoming_word <= fill_word;
      incoming_data <= fill_data;
    end
    for (int b = 0; b < 2; b++) begin
      if (to_skid[b]) begin
        skid_word[b] <= incoming_word;
        skid_data[b] <= incoming_data;
      end
    end
  end

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_bank <= 1'b0;
      hold_tag <= '0;
      push_valid <= 1'b0;
      push_bank <= 1'b0;
      push_tag <= '0;
    end else begin
      hold_valid <= read_grant;
      if (read_grant) begin
        hold_bank <= read_word[0];
        hold_tag <= read_tag;
      end
      push_valid <= hold_kept;
      if (hold_kept) begin
        push_bank <= hold_bank;
        push_tag <= hold_tag;
      end
    end
  end

  assign read_in_flight = hold_valid || push_valid;
  assign fill_path_empty = !incoming_valid && skid_valid == 2'b00;

  // The FIFO entry is the capture register, so the macro outputs go to it unregistered.
  assign rret_push = push_valid && !host_abort;
  assign rret_data = push_bank ? {push_tag, dout_p3, dout_p2} : {push_tag, dout_p1, dout_p0};

  // bank clocks
  phb_clock_gate u_gate_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .test_enable(scan_en),
    .gclk(bank_clock[0])
  );

  phb_clock_gate u_gate_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .test_enable(scan_en),
    .gclk(bank_clock[1])
  );

  // macros
  phb_sram_512x32 u_p0 (
    .clk(bank_clock[0]),
    .cs_n(bank_cs_n[0]),
    .we_n(bank_we_n[0]),
    .wmask(4'hF),
    .addr(bank_address[0]),
    .din(bank_din[0][31:0]),
    .dout(dout_p0)
  );

  phb_sram_512x32 u_p1 (
    .clk(bank_clock[0]),
    .cs_n(bank_cs_n[0]),
    .we_n(bank_we_n[0]),
    .wmask(4'hF),
    .addr(bank_address[0]),
    .din(bank_din[0][63:32]),
    .dout(dout_p1)
  );

  phb_sram_512x32 u_p2 (
    .clk(bank_clock[1]),
    .cs_n(bank_cs_n[1]),
    .we_n(bank_we_n[1]),
    .wmask(4'hF),
    .addr(bank_address[1]),
    .din(bank_din[1][31:0]),
    .dout(dout_p2)
  );

  phb_sram_512x32 u_p3 (
    .clk(bank_clock[1]),
    .cs_n(bank_cs_n[1]),
    .we_n(bank_we_n[1]),
    .wmask(4'hF),
    .addr(bank_address[1]),
    .din(bank_din[1][63:32]),
    .dout(dout_p3)
  );

  // Between a read and its capture the bank sees no clock edge. A cancelled read is never
  // captured and is not checked. Fill words alternate between the banks, so a skid register
  // is always empty again when its next word comes.
  for (genvar b = 0; b < 2; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || scan_en) !(bank_held[b] && bank_enable[b]));
    assert property (@(posedge clk) disable iff (!rst_n) !(fill_for_bank[b] && skid_valid[b]));
  end

endmodule
