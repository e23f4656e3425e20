// Top-level testbench run on the netlist, with a VCD of the design over one window
`timescale 1ns/1ps
module phb_idle_power_tb;

  pollucite_hbb_tb bench ();

  // The bench expects scan_out low outside scan mode, as in the RTL, where it is tied low. In the
  // stitched netlist each scan_out follows the last flop of its chain, so the bench sees it forced low.
  initial
    force bench.scan_out = 8'h00;

  // state over the window, sampled at every hb_ck edge
  bit window = 0;
  int samples = 0;
  int chip_selected = 0;
  int read_words = 0;
  int power_down = 0;
  int slow = 0;

  always @(posedge bench.hb_ck)
    if (window) begin
      samples++;
      chip_selected += int'(!bench.hb_cs_n);
      read_words += int'(bench.hb_rwds_out == 2'b10);
      power_down += int'(bench.u_phy.in_power_down);
      slow += int'(bench.u_phy.slow);
    end

  initial begin
    string dump_file;
    real from_ns;
    real to_ns;
    if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("dump_from_ns=%f", from_ns) ||
        !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("idle-power: bench needs +dump_file=FILE +dump_from_ns=T +dump_to_ns=T");
      $finish;
    end
    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    window = 1;
    #(to_ns - from_ns);
    window = 0;
    $dumpoff;
    $dumpflush;
    $display("idle-power: window %0.1f %0.1f ns samples %0d chip_selected %0d read_words %0d power_down %0d slow %0d %s",
             from_ns, to_ns, samples, chip_selected, read_words, power_down, slow,
             $sformatf("errors %0d", phb_ref_model::errors));
    $finish;
  end

endmodule
