// Register ring driver: shifts a configuration in and the status out
`timescale 1ns/1ps
module phb_tb_ring (
  input  logic ring_ck,
  input  logic ring_rst_n,
  output logic ring_in,
  output logic ring_shift,
  output logic ring_update,
  input  logic ring_out
);
  import phb_ref_model::*;

  event cycle_end;
  bit checking = 0;
  logic [3:0] config_bits = 4'b1100;
  bit echo_known = 0;

  initial begin
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
  end

  realtime last_cycle_end = -1.0;

  always @(negedge ring_ck) begin
    if (checking && ring_rst_n && $isunknown(ring_out))
      fail("ring_out unknown after reset");
    last_cycle_end = $realtime;
    -> cycle_end;
  end

  always @(negedge ring_rst_n) begin
    echo_known = 0;
    config_bits = 4'b1100;
  end

  task automatic cycles(int count);
    repeat (count) @(cycle_end);
  endtask

  // Eight shifts then one update. The bits shifted out are the last update's capture:
  // the configuration in [3:0] and the status in [7:4].
  task automatic access(logic [3:0] bits, output logic [7:0] captured);
    logic [7:0] word;
    word = {4'($urandom), bits};
    if ($realtime != last_cycle_end)
      @(cycle_end);
    for (int i = 0; i < 8; i++) begin
      captured[i] = ring_out;
      ring_shift = 1'b1;
      ring_in = word[i];
      @(cycle_end);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(cycle_end);
    ring_update = 1'b0;
    @(cycle_end);
    if (echo_known && captured[3:0] != config_bits)
      fail($sformatf("ring shifted out configuration %b, expected %b", captured[3:0], config_bits));
    config_bits = bits;
    echo_known = ring_rst_n;
  endtask

  task automatic write_config(logic [3:0] bits);
    logic [7:0] captured;
    access(bits, captured);
  endtask

  // status bits: [0] rate slow, [1] change in progress, [2] write overflow, [3] DRAM ready
  task automatic read_status(output logic [3:0] status);
    logic [7:0] captured;
    access(config_bits, captured);
    access(config_bits, captured);
    status = captured[7:4];
  endtask

  task automatic check_status(logic [3:0] expected, logic [3:0] care);
    logic [3:0] status;
    read_status(status);
    if ((status & care) != (expected & care))
      fail($sformatf("ring status %b, expected %b (care %b)", status, expected, care));
  endtask

endmodule
