// Asynchronous FIFO with storage in flops. Each side keeps a binary pointer and a Gray copy
// in its own flops, and only the Gray copy crosses, through two-flop synchronizers.
// The head entry is read from storage, either straight or through a reader-side register
// that costs no cycle (REGISTERED_HEAD). A side in reset reads full (writer) or empty (reader).
module phb_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,
  parameter bit REGISTERED_HEAD = 1'b0
) (
  input  logic             wclk,
  input  logic             wsync_clk,
  input  logic             wrst_n,
  input  logic             w_push,
  input  logic [WIDTH-1:0] w_data,
  output logic             w_full,
  output logic [$clog2(DEPTH):0] w_count,
  input  logic             rclk,
  input  logic             rsync_clk,
  input  logic             rrst_n,
  input  logic             r_pop,
  output logic [WIDTH-1:0] r_data,
  output logic             r_empty
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  // Gray code of a full FIFO: the two top bits inverted
  localparam logic [PTR_W-1:0] FULL_FLIP = PTR_W'(3) << (ADDR_W - 1);

  logic [WIDTH-1:0] storage [DEPTH];

  logic             w_ready;
  logic [PTR_W-1:0] wptr_bin;
  logic [PTR_W-1:0] wptr_gray;
  logic [PTR_W-1:0] wptr_bin_next;
  logic [PTR_W-1:0] rptr_gray_sync;
  logic [PTR_W-1:0] rptr_bin_sync;
  logic             w_accept;

  logic             r_ready;
  logic [PTR_W-1:0] rptr_bin;
  logic [PTR_W-1:0] rptr_gray;
  logic [PTR_W-1:0] rptr_bin_next;
  logic [PTR_W-1:0] rptr_bin_step;
  logic [PTR_W-1:0] wptr_gray_sync;
  logic             r_accept;

  // write side
  assign w_full = !w_ready || (wptr_gray == (rptr_gray_sync ^ FULL_FLIP));
  assign w_accept = w_push && !w_full;
  assign wptr_bin_next = wptr_bin + PTR_W'(w_accept);

  // occupancy seen by the writer, which may overstate it until a pop crosses
  always_comb begin
    rptr_bin_sync[PTR_W-1] = rptr_gray_sync[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      rptr_bin_sync[i] = rptr_bin_sync[i+1] ^ rptr_gray_sync[i];
    end
  end

  assign w_count = w_ready ? (wptr_bin - rptr_bin_sync) : PTR_W'(DEPTH);

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      w_ready <= 1'b0;
      wptr_bin <= '0;
      wptr_gray <= '0;
    end else begin
      w_ready <= 1'b1;
      wptr_bin <= wptr_bin_next;
      wptr_gray <= wptr_bin_next ^ (wptr_bin_next >> 1);
    end
  end

  always_ff @(posedge wclk) begin
    if (w_accept) begin
      storage[wptr_bin[ADDR_W-1:0]] <= w_data;
    end
  end

  for (genvar i = 0; i < PTR_W; i++) begin : gen_rptr_sync
    phb_sync2 u_rptr_sync (
      .clk(wsync_clk),
      .rst_n(wrst_n),
      .d(rptr_gray[i]),
      .q(rptr_gray_sync[i])
    );
  end

  // read side
  assign r_empty = !r_ready || (rptr_gray == wptr_gray_sync);
  assign r_accept = r_pop && !r_empty;
  assign rptr_bin_step = rptr_bin + PTR_W'(1);
  assign rptr_bin_next = r_accept ? rptr_bin_step : rptr_bin;

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      r_ready <= 1'b0;
      rptr_bin <= '0;
      rptr_gray <= '0;
    end else begin
      r_ready <= 1'b1;
      rptr_bin <= rptr_bin_next;
      rptr_gray <= rptr_bin_next ^ (rptr_bin_next >> 1);
    end
  end

  // head entry
  if (REGISTERED_HEAD) begin : gen_head_register
    logic [WIDTH-1:0] head;

    // Loaded at every edge with the entry after this edge's pop, so a word's crossing path
    // ends here. A word is written no later than the reader edge whose first synchronizer
    // stage takes its pointer, and it is visible one edge after that, when this register has
    // already loaded it. This holds only while rsync_clk is rclk itself. While the FIFO
    // reads empty the register may catch a word being written, and it loads again in time.
    always_ff @(posedge rclk) begin
      if (r_accept) begin
        head <= storage[rptr_bin_step[ADDR_W-1:0]];
      end else begin
        head <= storage[rptr_bin[ADDR_W-1:0]];
      end
    end

    assign r_data = head;
  end else begin : gen_head_direct
    assign r_data = storage[rptr_bin[ADDR_W-1:0]];
  end

  for (genvar i = 0; i < PTR_W; i++) begin : gen_wptr_sync
    phb_sync2 u_wptr_sync (
      .clk(rsync_clk),
      .rst_n(rrst_n),
      .d(wptr_gray[i]),
      .q(wptr_gray_sync[i])
    );
  end

endmodule
