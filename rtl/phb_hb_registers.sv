// HyperBus ID and configuration registers, with the status synchronizers behind CR1
module phb_hb_registers (
  input  logic        clk_fe,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic [1:0]  select,
  input  logic        select_valid,
  input  logic        write_enable,
  input  logic [1:0]  write_data,
  output logic [15:0] read_data,
  output logic [1:0]  burst_length,
  input  logic        rate_slow,
  input  logic        rate_busy,
  input  logic        dram_ready,
  input  logic        clear_overflow,
  input  logic        overflow_event,
  output logic        write_overflow
);

  localparam logic [1:0] SELECT_ID0 = 2'd0;
  localparam logic [1:0] SELECT_ID1 = 2'd1;
  localparam logic [1:0] SELECT_CR0 = 2'd2;

  // 8 column bits, 16 row bits, HyperRAM-compatible device of revision 1
  localparam logic [15:0] ID0_VALUE = 16'h1080;
  localparam logic [15:0] ID1_VALUE = 16'h0100;

  // normal operation, latency 14 fixed, legacy wrapped bursts
  localparam logic [13:0] CR0_FIXED = 14'b1000_1111_1110_11;

  logic        rate_slow_sync;
  logic        rate_busy_sync;
  logic        dram_ready_sync;
  logic        clear_overflow_sync;
  logic [15:0] cr0;
  logic [15:0] cr1;

  // status from the core
  phb_sync2 u_rate_slow_sync (
    .clk(clk_free),
    .rst_n(rst_n),
    .d(rate_slow),
    .q(rate_slow_sync)
  );

  phb_sync2 u_rate_busy_sync (
    .clk(clk_free),
    .rst_n(rst_n),
    .d(rate_busy),
    .q(rate_busy_sync)
  );

  phb_sync2 u_dram_ready_sync (
    .clk(clk_free),
    .rst_n(rst_n),
    .d(dram_ready),
    .q(dram_ready_sync)
  );

  phb_sync2 u_clear_overflow_sync (
    .clk(clk_free),
    .rst_n(rst_n),
    .d(clear_overflow),
    .q(clear_overflow_sync)
  );

  // Sticky overflow stays on the free clock so that the ring can clear it between transactions
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      write_overflow <= 1'b0;
    end else if (clear_overflow_sync) begin
      write_overflow <= 1'b0;
    end else if (overflow_event) begin
      write_overflow <= 1'b1;
    end
  end

  // CR0 burst length
  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) begin
      burst_length <= 2'b00;
    end else if (write_enable && select_valid && select == SELECT_CR0) begin
      burst_length <= write_data;
    end
  end

  assign cr0 = {CR0_FIXED, burst_length};
  assign cr1 = {12'h000, dram_ready_sync, write_overflow, rate_busy_sync, rate_slow_sync};

  // read mux
  always_comb begin
    if (!select_valid) begin
      read_data = 16'h0000;
    end else if (select == SELECT_ID0) begin
      read_data = ID0_VALUE;
    end else if (select == SELECT_ID1) begin
      read_data = ID1_VALUE;
    end else if (select == SELECT_CR0) begin
      read_data = cr0;
    end else begin
      read_data = cr1;
    end
  end

endmodule
