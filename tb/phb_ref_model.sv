// Reference model of what the host and the DFI see
`timescale 1ns/1ps
package phb_ref_model;

  // error reporting
  int errors = 0;
  int error_limit = 25;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // byte states
  localparam logic [1:0] KNOWN = 2'd0;
  localparam logic [1:0] EITHER = 2'd1;
  localparam logic [1:0] UNKNOWN = 2'd2;

  // Bytes written since the last DRAM reset, by byte address (2 * HA + lane byte).
  // A byte that has no entry holds the DRAM model's background for the current generation.
  logic [7:0] value [int];
  logic [7:0] alternate [int];
  logic [1:0] state [int];
  logic [31:0] history [int];
  int unsigned generation = 0;
  bit lossy = 0;

  function automatic logic [7:0] background(int unsigned gen, int unsigned address);
    logic [31:0] hash;
    hash = (address ^ (gen << 20)) * 32'h9E3779B1;
    return hash[31:24] ^ hash[15:8];
  endfunction

  // DRAM contents are undefined after dfi_rst_n; the PHY model gives them a new background
  function automatic void memory_reset(int unsigned gen);
    value.delete();
    alternate.delete();
    state.delete();
    history.delete();
    generation = gen;
  endfunction

  function automatic void peek(int unsigned address, output logic [7:0] data, output logic [7:0] other,
                               output logic [1:0] kind);
    if (state.exists(address)) begin
      data = value[address];
      other = alternate[address];
      kind = state[address];
    end else begin
      data = background(generation, address);
      other = data;
      kind = KNOWN;
    end
  endfunction

  // A lossy write may be dropped by the block, so the byte then holds either value
  function automatic void write_byte(int unsigned address, logic [7:0] data);
    logic [7:0] old_data;
    logic [7:0] old_other;
    logic [1:0] old_kind;
    peek(address, old_data, old_other, old_kind);
    if (!lossy) begin
      state[address] = KNOWN;
    end else if (old_kind == KNOWN) begin
      alternate[address] = old_data;
      state[address] = EITHER;
    end else begin
      state[address] = UNKNOWN;
    end
    value[address] = data;
    history[address] = history.exists(address) ? {history[address][23:0], data} : {4{data}};
  endfunction

  function automatic void mark_unknown(int unsigned address);
    logic [7:0] data;
    logic [7:0] other;
    logic [1:0] kind;
    peek(address, data, other, kind);
    value[address] = data;
    state[address] = UNKNOWN;
    if (!history.exists(address))
      history[address] = {4{data}};
  endfunction

  function automatic bit byte_matches(int unsigned address, logic [7:0] data);
    logic [7:0] expected;
    logic [7:0] other;
    logic [1:0] kind;
    peek(address, expected, other, kind);
    return kind == UNKNOWN || data == expected || (kind == EITHER && data == other);
  endfunction

  function automatic logic [15:0] expected_word(logic [25:0] ha);
    logic [7:0] low;
    logic [7:0] high;
    logic [7:0] other;
    logic [1:0] kind;
    peek({ha, 1'b0}, low, other, kind);
    peek({ha, 1'b1}, high, other, kind);
    return {high, low};
  endfunction

  function automatic bit word_matches(logic [25:0] ha, logic [15:0] data);
    return byte_matches({ha, 1'b0}, data[7:0]) && byte_matches({ha, 1'b1}, data[15:8]);
  endfunction

  // mask bit 1 = byte not written
  function automatic void write_word(logic [25:0] ha, logic [15:0] data, logic [1:0] mask);
    if (!mask[0])
      write_byte({ha, 1'b0}, data[7:0]);
    if (!mask[1])
      write_byte({ha, 1'b1}, data[15:8]);
  endfunction

  // A DRAM write may only carry a value that the host wrote to that byte lately
  function automatic bit dram_write_allowed(int unsigned address, logic [7:0] data);
    if (!history.exists(address))
      return 0;
    for (int i = 0; i < 4; i++)
      if (history[address][8*i +: 8] == data)
        return 1;
    return 0;
  endfunction

  // registers
  localparam logic [31:0] RA_ID0 = 32'h0000_0000;
  localparam logic [31:0] RA_ID1 = 32'h0000_0001;
  localparam logic [31:0] RA_CR0 = 32'h0000_0800;
  localparam logic [31:0] RA_CR1 = 32'h0000_0801;

  logic [1:0] burst_code = 2'b00;
  logic [15:0] cr1_value = 16'h0000;
  logic [15:0] cr1_care = 16'hFFF0;

  function automatic void host_reset();
    burst_code = 2'b00;
  endfunction

  function automatic void register_write(logic [31:0] ra, logic [15:0] data);
    if (ra == RA_CR0)
      burst_code = data[1:0];
  endfunction

  function automatic void register_read(logic [31:0] ra, output logic [15:0] data, output logic [15:0] care);
    care = 16'hFFFF;
    case (ra)
      RA_ID0: data = 16'h1080;
      RA_ID1: data = 16'h0100;
      RA_CR0: data = {14'b1000_1111_1110_11, burst_code};
      RA_CR1: begin
        data = cr1_value;
        care = cr1_care;
      end
      default: data = 16'h0000;
    endcase
  endfunction

  // CR1 and the ring status share one expectation: rate slow, change busy, overflow, DRAM ready
  function automatic void expect_status(logic [3:0] bits, logic [3:0] care);
    cr1_value = {12'h000, bits};
    cr1_care = {12'hFFF, care};
  endfunction

  // burst order
  function automatic int burst_words(logic [1:0] code);
    case (code)
      2'b00: return 64;
      2'b01: return 32;
      2'b10: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic logic [25:0] burst_address(logic [25:0] start, int index, bit linear, logic [1:0] code);
    logic [25:0] span;
    if (linear)
      return start + 26'(index);
    span = 26'(burst_words(code) - 1);
    return (start & ~span) | ((start + 26'(index)) & span);
  endfunction

  function automatic logic [47:0] command_address(bit read, bit register, bit linear, logic [31:0] address,
                                                  logic [15:0] filler);
    logic [47:0] ca;
    ca = {read, register, linear, 45'd0};
    ca[15:3] = filler[12:0];
    if (register) begin
      ca[44:16] = address[31:3];
    end else begin
      ca[44:39] = filler[15:10];
      ca[38:16] = address[25:3];
    end
    ca[2:0] = address[2:0];
    return ca;
  endfunction

endpackage
