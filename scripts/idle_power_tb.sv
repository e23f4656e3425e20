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

  // DRAM commands at the netlist's DFI outputs, sampled mid-cycle as the PHY does in fast mode
  int refreshes = 0;
  int precharges = 0;
  int other_commands = 0;
  int power_down_entries = 0;
  int power_down_exits = 0;
  int model_refreshes = 0;
  bit cke_last = 1'b0;

  always @(negedge bench.dfi_fast) begin
    if (window) begin
      if (bench.dfi_cke_p0 !== cke_last) begin
        if (bench.dfi_cke_p0 === 1'b1) begin
          power_down_exits++;
          $display("idle-power: event power_down_exit %0.1f ns", $realtime);
        end else begin
          power_down_entries++;
          $display("idle-power: event power_down_entry %0.1f ns", $realtime);
        end
      end
      if (bench.dfi_cs_n_p0 === 1'b0) begin
        case ({bench.dfi_ras_n_p0, bench.dfi_cas_n_p0, bench.dfi_we_n_p0, bench.dfi_cke_p0})
          4'b0011: begin
            refreshes++;
            $display("idle-power: event refresh %0.1f ns", $realtime);
          end
          4'b0101: begin
            precharges++;
            $display("idle-power: event precharge %0.1f ns", $realtime);
          end
          default: begin
            other_commands++;
            $display("idle-power: event command %b %0.1f ns",
                     {bench.dfi_ras_n_p0, bench.dfi_cas_n_p0, bench.dfi_we_n_p0, bench.dfi_cke_p0}, $realtime);
          end
        endcase
      end
    end
    cke_last = bench.dfi_cke_p0;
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
    model_refreshes = bench.u_phy.refreshes;
    window = 1;
    #(to_ns - from_ns);
    window = 0;
    model_refreshes = bench.u_phy.refreshes - model_refreshes;
    $dumpoff;
    $dumpflush;
    $display("idle-power: window %0.1f %0.1f ns samples %0d chip_selected %0d read_words %0d power_down %0d slow %0d %s",
             from_ns, to_ns, samples, chip_selected, read_words, power_down, slow,
             $sformatf("errors %0d", phb_ref_model::errors));
    $display("idle-power: dram refreshes %0d model_refreshes %0d precharges %0d other_commands %0d power_down_exits %0d power_down_entries %0d",
             refreshes, model_refreshes, precharges, other_commands, power_down_exits, power_down_entries);
    $finish;
  end

endmodule
