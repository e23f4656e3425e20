// Register ring segment of eight bits: four configuration bits and four status bits.
// An update loads the configuration from the shift register and captures status into it.
// The core fetches the configuration with a four-phase handshake: the ring holds a copy of it
// stable while config_put is high, and config_pending asks the core for a fetch after each update.
module phb_register_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in,
  input  logic       ring_shift,
  input  logic       ring_update,
  output logic       ring_out,
  input  logic       status_rate_slow,
  input  logic       status_rate_busy,
  input  logic       status_write_overflow,
  input  logic       status_dram_ready,
  output logic       ring_rate_slow,
  output logic       clear_overflow,
  input  logic       config_get,
  output logic       config_put,
  output logic       config_pending,
  output logic [2:0] config_hold
);

  logic [7:0] shift_q;
  logic [3:0] config_q;
  logic [3:0] status;
  logic       update;
  logic       get_sync;
  logic       hand_over;

  // status synchronisers
  phb_sync2 u_rate_slow_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(status_rate_slow),
    .q(status[0])
  );

  phb_sync2 u_rate_busy_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(status_rate_busy),
    .q(status[1])
  );

  phb_sync2 u_overflow_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(status_write_overflow),
    .q(status[2])
  );

  phb_sync2 u_dram_ready_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(status_dram_ready),
    .q(status[3])
  );

  // shift, update and capture
  assign update = ring_update && !ring_shift;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_q <= 8'h0;
      config_q <= 4'b1100;
    end else if (ring_shift) begin
      shift_q <= {ring_in, shift_q[7:1]};
    end else if (update) begin
      shift_q[7:4] <= status;
      config_q <= shift_q[3:0];
    end
  end

  assign ring_out = shift_q[0];
  assign ring_rate_slow = config_q[0];
  assign clear_overflow = config_q[1];

  // handover to the core
  phb_sync2 u_get_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(config_get),
    .q(get_sync)
  );

  assign hand_over = get_sync && !config_put;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_put <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      config_pending <= update || (config_pending && !hand_over);
      if (hand_over) begin
        config_put <= 1'b1;
      end else if (!get_sync) begin
        config_put <= 1'b0;
      end
    end
  end

  // The copy has no reset, so that a ring reset during a handover cannot change it
  // while the core is sampling it.
  always_ff @(posedge ring_clk) begin
    if (hand_over) begin
      config_hold <= {config_q[3:2], config_q[0]};
    end
  end

endmodule
